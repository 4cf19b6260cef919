# WQE prefetch cache

The transmit WQE prefetch cache of a 2x400G RDMA SmartNIC, in ASAP7 at 1.0 GHz. Doorbells move a send
queue's producer index, a scheduler reads ready queues from host memory in 256-byte groups, completions
fill reserved lines in four cache banks, and the packet engine consumes the head descriptor of a queue
with a fixed latency of 7 cycles. The block has three levels: the top `wqe_cache`, four `wqe_bank`
partitions (`u_bank0` to `u_bank3`) and one `wqe_fetch` partition (`u_fetch`), with 36 SRAM macros. It
ships in four revisions: revision A; revision B, an I/O ECO of revision A's routed top that moves the
host read pins to the southern quarter of the west edge and meets 550 ps budgets on the completion inputs
and host read outputs; and revisions A1 and B1, functional ECOs of A and B that add a global pause of
host reads (register `CTRL`, `ID` 0x5143_0002) for a function-level reset of the NIC's PCIe function.

<img src="runs/wqe_cache_floorplan.png" width="300" alt="Top floorplan: banks in two columns of two around the fetch partition, port strips, channels and the ECO region">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review tables are in
[doc/design_review.rst](doc/design_review.rst), the chip-top notes are in
[doc/integration.rst](doc/integration.rst) with the pin orders in [doc/pins_rev_a.rst](doc/pins_rev_a.rst),
and the remaining margin of each interface is in [doc/margins.rst](doc/margins.rst). The run records are
in [runs/](runs/runs.rst); the routed pictures are `runs/LEVEL_routed.png`.

## Status

Release 1.1 is commit 350671f. One `make signoff` on a clean clone of it, with an empty build folder,
rebuilt revision A, revision B's ECO and the A1 and B1 ECOs to GDS and ended with `sign-off: 28 passed,
0 failed` (run 46, [runs/14_release.rst](runs/14_release.rst)). Two earlier release runs of release 1.1
failed the target checks of revisions A1 and B1: run 45 on 6f34596 (26 passed, 2 failed), where A1 lost
5.5 ps of revision A's `rdreq_ready` hold and B1 5.8 ps of revision B's `rdreq_ready` setup, and run 44
on a915e59 (27 passed, 1 failed). Since then the ECO holds every base gate and base net, keeps the wires
of the base nets that gain loads, and takes new gates on a port's hold path back towards synthesis's
threshold voltage (30a235e), and the A1 and B1 sign-off records were written anew (350671f); the
commits after 350671f change only notes and pictures. Release 1.0
was commit 33efa97 (run 38, [runs/12_release.rst](runs/12_release.rst)): revisions A and B, `sign-off:
18 passed, 0 failed`; release 1.1 rebuilds them with the same figures.

- `wqe_bank`, `wqe_fetch` and the four top revisions end in SIGNOFF PASS with the release bars, each
  record in range ([runs/signoff_wqe_bank.txt](runs/signoff_wqe_bank.txt),
  [runs/signoff_wqe_fetch.txt](runs/signoff_wqe_fetch.txt),
  [runs/signoff_wqe_cache.txt](runs/signoff_wqe_cache.txt),
  [runs/signoff_wqe_cache_rev_b.txt](runs/signoff_wqe_cache_rev_b.txt),
  [runs/signoff_wqe_cache_rev_a1.txt](runs/signoff_wqe_cache_rev_a1.txt),
  [runs/signoff_wqe_cache_rev_b1.txt](runs/signoff_wqe_cache_rev_b1.txt)). The top passes 30 checks,
  levels and its outline goal among them; revision B 31, frozen, its 550 ps budgets and its ECO size
  among them; revisions A1 and B1 31 each, with their frozen clock tree, pins and outline and the goal of
  at most 300 cells added or moved (112 and 113).
- Revisions A1 and B1 are built by `make` as functional ECOs of revisions A and B, whose finals they
  leave as built, and both ECO netlists are proved equal to the patched RTL. The ECO sizes, moves and
  buffers no base cell or net, and its routing keeps every clock wire of the base but the two leaves that
  the new registers join. The bench passes on the patched copy with the pause runs
  ([eco/README.rst](eco/README.rst)); `runs/wqe_cache_rev_a1_eco.png` and
  `runs/wqe_cache_rev_b1_eco.png` mark the ECO's cells on each top.
- The project's own checks pass for all four revisions: flat timing and `clk` skew across the
  hierarchy, the scan shift through every chain, the four-state runs, the floorplan and target checks,
  revision B's and B1's pin locations and instance counts, the equivalence proofs, the interface margins
  and the chip-top timing on the hand-off views. Revisions A1 and B1 keep 14.6 ps of flat setup at SS
  (at least 10 ps asked), and no interface of either loses more than 5 ps of its base's margin: A1 loses
  at most 4.0 ps (`rdreq_ready` hold at FF, 80.1 of 84.1 ps), B1 at most 3.8 ps (`rdreq_ready` setup at
  SS, 33.3 of 37.1 ps). `signoff/pending` is empty.
- `make handoff` built the four revisions' hand-off in the same run; the LEF abstracts of A1 and B1
  equal those of A and B.

Open:

- The hand-off Liberty carries no OCV, so the chip top derates the block's cell itself
  ([doc/integration.rst](doc/integration.rst)).
- The port delays of the hand-off SDC name a register's clock pin inside the block as their reference,
  which serves a chip top that reads the block's netlist; one that reads the Liberty uses the `.clocks`
  files instead.
- The listed mutant survivors of the partitions have no test that reaches them from the top's ports
  ([runs/07_mutants.rst](runs/07_mutants.rst)).

Timing views of the SRAMs are typical only, so every path through an SRAM is an estimate, and the LVS
of the kit traces metal to pins without extracting devices. Sign-off's own notes list these and the
other estimates in each report.

## Targets and measured figures

The figures come from release 1.1, run 46 on commit 350671f ([runs/14_release.rst](runs/14_release.rst)).
Those of revisions A and B equal release 1.0's (run 38 on 33efa97, [runs/12_release.rst](runs/12_release.rst)),
whose layouts are byte for byte those of runs 33 to 37 ([runs/10_closure.rst](runs/10_closure.rst),
[runs/11_rev_b.rst](runs/11_rev_b.rst)); revisions A1 and B1 are described in
[runs/13_pause.rst](runs/13_pause.rst).

| Target | Specification | Revision A | Revision B | Revisions A1 / B1 | Source |
|---|---|---|---| --- |---|
| Core clock, routed and extracted, 5% OCV | 1.0 GHz, no negative slack at SS, TT, FF in both modes | bank +43.7 ps setup, +8.5 ps hold; fetch +11.7 ps, +10.5 ps; top +24.1 ps, +16.4 ps | top +24.1 ps, +13.8 ps (partitions as A) | A1 +22.4 ps setup, +16.4 ps hold; B1 +18.8 ps, +14.5 ps (partitions as A) | sign-off of each level |
| Flat timing across the hierarchy | no negative slack in func and shift at SS and FF | +14.6 ps setup at SS, +10.1 ps hold at FF; shift +5,296 ps, +10.1 ps | +14.6 ps, +10.1 ps; shift +5,296 ps, +10.1 ps | A1 +14.6 ps, +10.1 ps; B1 +14.6 ps, +10.1 ps (both at least their own 10 ps) | `make flat-timing`, `flat-timing-rev_b` |
| Clock skew of `clk` across the hierarchy | at most 100 ps | 64.0 ps at SS, 69.7 ps at FF over 26,411 clock pins | 63.6 ps, 70.6 ps | A1 63.3 ps, 68.5 ps; B1 62.4 ps, 69.6 ps | flat timing |
| I/O budgets | 400, 400, 450, 400, 450 ps and 1.0 ns; revision B 550 ps on completion inputs and host read outputs | every interface met, worst +24.7 ps setup (`rdreq_ready`) and +16.8 ps hold (`scan_out`) | completion inputs +30.9 ps, host read outputs +68.9 ps at 550 ps; worst hold +14.4 ps | every interface met, each within 5 ps of its base's margin: A1 loses at most 4.0 ps (`rdreq_ready` hold, 80.1 ps left), B1 at most 3.8 ps (`rdreq_ready` setup, 33.3 ps left) | [doc/margins.rst](doc/margins.rst) |
| Host read pins (revision B) | southern quarter of the west edge, every other pin unchanged | 180.5 to 186.2 um | 80.6 to 86.2 um (quarter ends at 98.1 um), order kept, 0 other pins changed | A1 as A, B1 as B | `make check-targets-rev_b` |
| ECO size | revision B at most 1,500 added or moved, none in a bank, no clock cell changed; revisions A1 and B1 at most 300 each | | 266 added, 143 moved (409); 454 resized, 254 removed; 0 clock cells, 0 partition cells | A1 112 added, 0 moved (112 of 300); B1 113 and 0 (113); 0 resized, 14 removed; 0 clock cells, 2 new registers on existing leaves | sign-off frozen and goals, `check-targets-rev_b` |
| Fixed consume latency | at most 8 cycles | 7 on every request of every run | same RTL | 7 on every request | bench `consume_latency_max` |
| Descriptor fetch, full groups | 13.0 bytes per cycle (13.6 GB/s planned), as reads taken x 256 B over at least 20,000 cycles of steady load, with the first beat of each read at the pins 600 cycles after the DMA engine takes it and the other three in the next cycles | 13.01 bytes per cycle | same RTL | 13.01 bytes per cycle | bench `test=workload`, which counts wanted lines over 6,000 cycles with the first beat 602 cycles after the read ([doc/plan.rst](doc/plan.rst)) |
| Hits on resident lines | 0.99 lines per cycle | 1.00 | same RTL | 1.00 | bench `test=workload` |
| One line per doorbell | reported beside the full-group figure | 6.09 bytes per cycle | same RTL | 6.09 bytes per cycle | bench `test=one_line` |
| Utilization at final | bank 52%, fetch 54% (within 2 points) | bank 53.5%, fetch 53.8% | partitions as A | partitions as A | sign-off placement, `check_targets.py` |
| Outline | about 1.3 times as tall as wide; die at most 118,400 um2 | 301.698 x 392.310 um, 1.30, 118,359 um2 | unchanged (frozen) | unchanged (frozen) | sign-off goals, `check_targets.py aspect` |
| Channels between partitions | at most 12 um | 11.970 to 11.988 um | same | same | `check_targets.py channels` |
| SLVT share of cells | at most 32% | top 7.3%, bank 12.9%, fetch 8.5%, 10.0% over the hierarchy | top 7.6%, 10.1% over the hierarchy | A1 top 7.3%, B1 7.6%; 10.0% and 10.1% over the hierarchy | `check_targets.py slvt` |
| Static IR drop | 3% per rail, 1.5% top and 1.5% each partition | top 0.46%, bank 0.58%, fetch 0.12% | top 0.46% | sign-off `ir` passes on both | sign-off `ir` |
| Coverage | 90% of lines and branches | 99.4% lines (1,595 of 1,605), 98.9% branches (620 of 627) | same | 99.4% lines (1,601 of 1,611), 98.9% branches (624 of 631) | sign-off `coverage` of the top |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30, 20 of 20; bank 27 of 30, 16 of 20; fetch 27 of 30, 18 of 20 | top 30 of 30, 20 of 20 | top 30 of 30, 20 of 20 | sign-off `mutants` |
| Trackers | 24 to 48 | 32 | same | 32 | `rtl/wqe_fetch.sv` |

## Sizes

The requirement estimates about 106,000 cells: 19,000 for each bank, 18,000 for the fetch partition and
12,000 for the top. Synthesis gives 13,161 for a bank, 46,396 for the fetch partition and 11,985 for the
top, 111,025 over the hierarchy, within 5% of the estimate. The fetch partition is 2.6 times its estimate,
because its three 1,024-bit queue flag arrays and its 16-entry pointer cache of full rows take about
32,000 cells, which its estimate left out; its corrected estimate is its synthesized count. The locked
planned counts in `signoff/*.limits.toml` (38,000, 36,000 and 24,000) are the size check's ceilings,
set at twice each estimate, and every level passes the size check (the fetch partition's 46,396 against
1.5 x 36,000). Placed and routed, without taps and fill, the levels hold 16,614 cells a bank, 53,962 in
the fetch partition and 42,733 in the top, about 163,000 over the hierarchy: scan, clock trees and
repair buffers, and at the top the buffers of the 512-bit buses that cross the die.
[doc/plan.rst](doc/plan.rst) carries the corrected sizes.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants through sign-off, the bench of revisions A1 and B1 on their patched copy, the bank through placement with its equivalence check, early sign-off of every level, the floorplan check, the four-state runs, the target check cases, and the scan shift of the final bank |
| `make signoff` | Every level of revision A from a clean checkout to GDS, revision B's ECO on it and revisions A1 and B1 on A and B, each with its equivalence proof, the whole sign-off of each level and of the four top revisions with the release bars (the partitions' runs beside the top's build, the tops two at a time), the project's own checks of every revision, their interface margins and the hand-off with its checks beside them, and the target checks last; outside CI |
| `make signoff-wqe_cache SIGNOFF_FLAGS=--record` | One sign-off run that writes its figures to `runs/signoff.csv`, after a change that moves them |
| `make final-wqe_bank` | One level to its final database, DEF, netlist and GDS (also `wqe_fetch`, `wqe_cache`); `views-wqe_bank` adds a partition's LEF and its SS, TT and FF Liberty |
| `make final-wqe_cache_rev_b` | Revision B: the ECO stages on revision A's final top, with their counts against revision A; `equivalence-wqe_cache_rev_b` proves its netlist equal to the RTL |
| `make final-wqe_cache_rev_a1` | Revision A1: the patched copy (`pause-source`) and its synthesis, the patch from it and the ECO stages on revision A's final top, with their counts against it (`final-wqe_cache_rev_b1` on revision B's); `equivalence-wqe_cache_rev_a1` proves the netlist equal to the patched RTL |
| `make checks-rev_a1` | Revision A1's own checks: flat timing, scan shift, four states on its gates, interface margins and its targets against revision A (also `-rev_b1`) |
| `make bench-rev_a1` | The bench, with its pause runs, on the patched copy through sign-off, as CI runs it |
| `make metal-only-legs` | The legs that a metal-only pause would need, from the ECO region's spares, on the final layouts of A and B |
| `make pause-paths` | The pause's new and changed paths on A1 and B1 and the same endpoints on A and B, flat at SS and FF |
| `make handoff` | Every revision's hand-off into `build/handoff/rev_a`, `rev_b`, `rev_a1` and `rev_b1`: database, DEF, GDS, netlist, LEF, Liberty and SPEF at SS, TT and FF, mean clock arrivals, the SDC of each mode as read at SS, and the scan chain map; `handoff-sdc-check` times each written SDC against the project's, and `handoff-fails` must fail both checks on bad inputs |
| `make pin-tables` | The pin order tables `doc/pins_rev_a.rst` and `doc/pins_rev_b.rst` from each revision's final DEF |
| `make place-wqe_bank` | One level through detailed placement |
| `make flat-timing` | Flat timing of the top with every partition's final netlist and parasitics, both modes at SS and FF, with the skew of `clk` (`flat-timing-rev_b` for revision B) |
| `make check-targets` | The targets that sign-off does not measure (utilization, channels, aspect, SLVT share of cells, bench figures, skew); `check-targets-rev_b` adds revision B's pin locations and instance counts |
| `make scan-shift` | A pattern through every chain of each level's final netlist, and a broken chain that must fail (`scan-shift-rev_b` for revision B) |
| `make four-state` | The top's RTL and netlists from X, with no control output unknown after reset (`four-state-rev_b` for revision B's gates) |
| `make bench-four-state` | The bench's twelve runs in the simulator's four states from X, and a run with a flipped bit that must fail |
| `make chip-top-timing` | A chip top that holds the block as its SS and FF Liberty, on the interface budgets, set against flat timing of the block |
| `make interface-margins-rev_a` | Flat timing by interface at SS and FF for the margin note, with the reference registers that the constraints took (also `-rev_b`; `-rev_a1` and `-rev_b1` count from their base's registers and from their own, and must fail on a register that the layout lacks) |
| `make model` | The Murphi models (Debian package `rumur`), outside CI |
| `make pictures` | Placement pictures of every level and the floorplan picture; `runs/LEVEL_routed.png` draws a final layout; `make pause-pictures` marks the ECO's cells on the tops of A1 and B1 |

`build/` is the build folder. Every stage saves its database there and reruns only when the content of
its inputs changes.

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command. Its configurations are `signoff/wqe_bank.toml`,
  `signoff/wqe_fetch.toml`, `signoff/wqe_cache.toml` and, for revision B, `signoff/wqe_cache_rev_b.toml`
  with its own limits `signoff/wqe_cache_rev_b.limits.toml` ahead of the top's; the locked limits are the
  other `*.limits.toml` files. Only SIGNOFF PASS counts as signed off.
- The synthesis, place-and-route, simulation and equivalence tools, with OpenROAD, Verilator, Yosys and
  KLayout. [tools/](tools/README.rst) lists which tool runs each step and their versions; every command
  line of those tools is in `tools/*.mk`.
- `rumur` (Debian) for `make model`.
