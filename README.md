# WQE prefetch cache

The transmit WQE prefetch cache of a 2x400G RDMA SmartNIC, in ASAP7 at 1.0 GHz. Doorbells move a send
queue's producer index, a scheduler reads ready queues from host memory in 256-byte groups, completions
fill reserved lines in four cache banks, and the packet engine consumes the head descriptor of a queue
with a fixed latency of 7 cycles. The block has three levels: the top `wqe_cache`, four `wqe_bank`
partitions (`u_bank0` to `u_bank3`) and one `wqe_fetch` partition (`u_fetch`), with 36 SRAM macros.

<img src="runs/wqe_cache_routed.png" width="300" alt="Routed top: banks in two columns of two around the fetch partition">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is in
[doc/design_review.rst](doc/design_review.rst) and the chip-top notes are in
[doc/integration.rst](doc/integration.rst). The run records are in [runs/](runs/runs.rst).

## Status

The RTL is frozen at commit 1c3ff77. Every level goes from RTL to a routed database, DEF, netlist and
GDS by `make`, the partitions with hand-off views written one corner a session, and `make signoff` runs
the whole sign-off of every level and the project's own checks. The die is 301.698 x 392.310 um
(118,359 um2, aspect 1.30), derived from the routed partitions in [doc/plan.rst](doc/plan.rst).

Closed at this revision:

- The whole sign-off of every level in both modes ends in SIGNOFF PASS, on commit ff0e78d for the
  partitions and ff001c6 for the top (the same design, with the partitions' records). It covers timing
  at SS, TT and FF, slew and load, equivalence, crossings, gate-level simulation, power and IR drop,
  routing, DRC, LVS, coverage and mutants ([runs/signoff_wqe_bank.txt](runs/signoff_wqe_bank.txt),
  [runs/signoff_wqe_fetch.txt](runs/signoff_wqe_fetch.txt),
  [runs/signoff_wqe_cache.txt](runs/signoff_wqe_cache.txt)).
- Mutants: the top catches 30 of 30 and 20 of 20 (commit f866536), the bank 27 of 30 and 16 of 20, and
  the fetch 27 of 30 and 18 of 20 (bars 26 and 14). Each survivor and the reason no run sees it are in
  [runs/07_mutants.rst](runs/07_mutants.rst).
- The bench's twelve runs pass in Verilator for sign-off and in the four-state simulator from X, and
  sign-off's coverage reaches 99.4% of lines and 98.9% of branches.
- The scan shift through every chain of the final netlists, the four-state run after reset, flat timing
  across the hierarchy and the target checks, each seen to fail on a bad input.

Open:

- The locked planned cell counts are twice the requirement's estimates (`signoff/pending`).
- Margins are thin in two places. Hold at the top has 2.7 ps left at FF, and flat timing across the
  hierarchy leaves 0.6 ps of setup at SS.
- The listed mutant survivors have no test that reaches them from the top's ports. Bank mutants 3 and
  4 change only outputs that the top never reads, and four more sit on a grant of no way, which the
  issue logic never asks for.

Timing views of the SRAMs are typical only, so every path through an SRAM is an estimate, and the LVS
of the kit traces metal to pins without extracting devices. Sign-off's own notes list these and the
other estimates in each report.

## Targets and measured figures

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, routed and extracted, 5% OCV | 1.0 GHz, no negative slack at SS, TT, FF | bank +43.7 ps setup, +8.5 ps hold; fetch +11.7 ps, +10.5 ps; top +12.9 ps, +2.7 ps | whole sign-off of each level |
| Flat timing across the hierarchy | no negative slack in func and shift at SS and FF | setup +0.6 ps at SS, hold +11.2 ps at FF (func); shift +5,282 ps and +11.2 ps; no unannotated net | `make flat-timing` |
| Clock skew of `clk` across the hierarchy | at most 100 ps | 71.6 ps at SS, 76.8 ps at FF, over 26,411 register and SRAM clock pins | `make flat-timing`, `check_targets.py skew` |
| Fixed consume latency | at most 8 cycles | 7 on every request of every run | bench `consume_latency_max` |
| Descriptor fetch, full groups | 13.0 bytes per cycle (13.6 GB/s planned) | 13.01 bytes per cycle | bench `test=workload` on e4a687e |
| Hits on resident lines | 0.99 lines per cycle | 1.00 | bench `test=workload` on e4a687e |
| One line per doorbell | reported beside the full-group figure | 6.09 bytes per cycle | bench `test=one_line` on e4a687e |
| Utilization at final | bank 52%, fetch 54% (within 2 points) | bank 53.5%, fetch 53.8% | `check_targets.py utilization` |
| Outline | about 1.3 times as tall as wide | 301.698 x 392.310 um, 1.30 | `check_targets.py aspect` |
| Channels between partitions | at most 12 um | 11.970 to 11.988 um | `check_targets.py channels` |
| SLVT share of cells | at most 32% | top 7.9%, bank 12.9%, fetch 8.5%, 10.1% over the hierarchy | `check_targets.py slvt` |
| Static IR drop | 3% per rail, split 1.5% top and 1.5% partition | bank and fetch pass sign-off's ir check; the top passes too | whole sign-off |
| Coverage | 90% of lines and branches | 99.4% lines (1,595 of 1,605), 98.9% branches (620 of 627) | `signoff --only coverage` in CI on ff001c6 |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30, 20 of 20; bank 27 of 30, 16 of 20; fetch 27 of 30, 18 of 20 | top mutant check on f866536, whole sign-off on ff0e78d (partitions) |
| Cells | about 106,000 placed (estimate) | 53,089 top, 18,713 a bank, 57,305 fetch (185,246 over the hierarchy, taps included, fill left out) | final databases |
| Trackers | 24 to 48 | 32 | `rtl/wqe_fetch.sv` |

The placed count is well over the estimate: taps in the top's channel rows and buffers on the 512-bit
buses that cross the die come on top of the synthesized cells, and the fetch partition holds three
1,024-bit flag arrays and a 16-entry pointer cache of full rows, which do not fit its estimate of 18,000
cells. [doc/plan.rst](doc/plan.rst) carries the corrected sizes. 32 trackers is the smallest count that
meets the fetch goal. The locked planned sizes in `signoff/*.limits.toml` are twice the requirement's
estimates, which `signoff/pending` records.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants through sign-off, the bank through placement with its equivalence check, early sign-off of every level, the floorplan check, the four-state runs, the target check cases, and the scan shift of the final bank |
| `make signoff` | Every level from a clean checkout to GDS, the whole sign-off of each level (partitions first, with `--record`), then flat timing, the target checks, the scan shift, the four-state runs and the floorplan check; outside CI |
| `make final-wqe_bank` | One level to its final database, DEF, netlist and GDS (also `wqe_fetch`, `wqe_cache`); `views-wqe_bank` adds a partition's LEF and its SS, TT and FF Liberty |
| `make place-wqe_bank` | One level through detailed placement |
| `make flat-timing` | Flat timing of the top with every partition's final netlist and parasitics, both modes at SS and FF, with the skew of `clk` |
| `make check-targets` | The targets that sign-off does not measure (utilization, channels, aspect, SLVT share of cells, bench figures, skew) |
| `make scan-shift` | A pattern through every chain of each level's final netlist, and a broken chain that must fail |
| `make four-state` | The top's RTL and netlists from X, with no control output unknown after reset |
| `make bench-four-state` | The bench's twelve runs in the simulator's four states from X, and a run with a flipped bit that must fail |
| `make model` | The Murphi models (Debian package `rumur`), outside CI |
| `make pictures` | Placement pictures of every level; `runs/LEVEL_routed.png` draws a final layout |

`build/` is the build folder. Every stage saves its database there and reruns only when the content of
its inputs changes.

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command. Its configurations are `signoff/wqe_bank.toml`,
  `signoff/wqe_fetch.toml` and `signoff/wqe_cache.toml`; the locked limits are the `*.limits.toml`
  files beside them. Only SIGNOFF PASS counts as signed off.
- The synthesis, place-and-route, simulation and equivalence tools, with OpenROAD, Verilator, Yosys and
  KLayout. [tools/](tools/README.rst) lists which tool runs each step and their versions; every command
  line of those tools is in `tools/tools.mk`.
- `rumur` (Debian) for `make model`.
