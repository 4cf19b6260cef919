# WQE prefetch cache

The transmit WQE prefetch cache of a 2x400G RDMA SmartNIC, in ASAP7 at 1.0 GHz. Doorbells move a send
queue's producer index, a scheduler reads ready queues from host memory in 256-byte groups, completions
fill reserved lines in four cache banks, and the packet engine consumes the head descriptor of a queue
with a fixed latency of 7 cycles. The block has three levels: the top `wqe_cache`, four `wqe_bank`
partitions (`u_bank0` to `u_bank3`) and one `wqe_fetch` partition (`u_fetch`), with 36 SRAM macros.

<img src="runs/wqe_cache_place.png" width="300" alt="Top-level placement: banks in two columns of two around the fetch partition">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is in
[doc/design_review.rst](doc/design_review.rst) and the chip-top notes are in
[doc/integration.rst](doc/integration.rst). The run records are in [runs/](runs/runs.rst).

## Status

The trial netlist is complete at full size: the specification, the review table, two Murphi models,
the RTL of every level, a self-checking testbench whose twelve runs pass, constraints by mode, and
every level placed on its designed floorplan at 1.0 GHz within 50 ps at the slow corner (run 21). Both
partitions also go through clock tree, routing, fill, GDS and hand-off views; the bank's routed layout
passes sign-off's timing, electrical, routing, DRC and LVS checks (run 19), and the fetch partition
misses setup by 25 ps (run 20). The top is placed and globally routed only. Nothing is signed off.

Open items are in `signoff/pending` and in the review table (DR-17, victim thrash under set contention, is
open). Mutant testing runs for the first time at this revision, and gate-level simulation from random
start states fails on assertions that act before reset has reached them. Timing figures before routing
are at the slow corner with ideal clocks and estimated wires, and the SRAMs have typical-only timing
views, so they are estimates.

## Targets and measured figures

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS with OCV, placed | 1.0 GHz, WNS within about 50 ps | bank +46 ps, fetch +1 ps, top +96 ps (-49 ps at global route) | run 21 |
| Core clock at SS, routed and extracted | 1.0 GHz, no negative slack | bank +25 ps setup, +10 ps hold; fetch -25 ps setup | runs 19 and 20 (sign-off) |
| Fixed consume latency | at most 8 cycles | 7 on every request of every run | bench, `consume_latency_max` |
| Descriptor fetch, full groups | 13.0 bytes per cycle (13.6 GB/s planned) | 13.04 bytes per cycle, 13.01 in four states | bench `test=workload` on 2704b01 |
| Hits on resident lines | 0.99 lines per cycle | 1.00 | bench `test=workload` on 2704b01 |
| One line per doorbell | reported beside the full-group figure | 6.12 bytes per cycle | bench `test=one_line` on 2704b01 |
| Utilization | bank 52%, fetch 54% | bank 52.8%, fetch 55.5% | run 21 |
| Outline | rectangle about 1.3 tall to wide | 300.4 x 390.4 um, 1.30 | run 21 |
| Channels between partitions | at most 12 um | 12 um | run 21 |
| SLVT share of cells | at most 32% | bank 11.5%, fetch 5.8%, top 6.2% | run 21 |
| Top-level congestion | no overflow | 0 at global route | run 21 |
| Cells | about 106,000 placed (estimate) | 109,747 synthesized, 164,161 placed | run 21 |
| Trackers | 24 to 48 | 32 | `rtl/wqe_fetch.sv` |
| Hold at the top, clock skew across the hierarchy, IR drop | per the specification | not run yet | |

The placed count is about 1.5 times the estimate: taps in the top's channel rows and buffers on the
512-bit buses that cross the die come on top of the synthesized cells, and the fetch partition holds
three 1,024-bit flag arrays and a 16-entry pointer cache of full rows, which do not fit its estimate of
18,000 cells. [doc/plan.rst](doc/plan.rst) carries the corrected sizes. 32 trackers is the smallest
count that meets the fetch goal; 24 would come nearest the planned size but gives about 10 bytes per
cycle. The locked planned sizes in `signoff/*.limits.toml` are twice the requirement's estimates, which
`signoff/pending` records.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: bench and mutants through sign-off, the bank through placement with its checks, equivalence of the placed bank, early sign-off of every level, the floorplan check |
| `make place-wqe_bank` | One level through detailed placement (also `wqe_fetch`, `wqe_cache`) |
| `make route-wqe_bank` | A partition through clock tree and detailed routing (`final-` and `views-` give the final database, GDS and hand-off views) |
| `make route-wqe_cache` | The top through global route and its congestion picture |
| `make bench-four-state` | The bench's twelve runs in the simulator's four states from X, and a run with a flipped bit that must fail |
| `make model` | The Murphi models (Debian package `rumur`), outside CI |
| `make pictures` | Placement pictures of every level |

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
