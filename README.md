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

Release 1.2 is commit 1b92c3d (run 50, [runs/18_release.rst](runs/18_release.rst)), the last release.
Since then a bank's set hold stands until its holder is granted, however seldom the holder's consumer
asks, and a consume that marks a waiting queue is no longer lost behind a deny in flight (rows VR-16 and
VR-17 of [doc/design_review.rst](doc/design_review.rst)). Every level, revision B's ECO and the pause ECO
of A1 and B1 were built again for it (run 52, [runs/20_rare_consumer.rst](runs/20_rare_consumer.rst)),
each level was signed off once with `--record` on that work build, and `signoff/pending` is empty. A clean
clone of 9eed564 then ran `make signoff` with the release bars (run 53,
[runs/21_release_run.rst](runs/21_release_run.rst)). When this was written it had rebuilt every level and
revision with final DEFs byte for byte equal to run 52's, proved B, A1 and B1 equal to their RTL, signed
off the bank and the fetch partition (SIGNOFF PASS), passed all 22 own checks, and was in the last checks
of revision A's and B's sign-off (25 and 26 passed, none failed); the sign-off of A1 and B1 and the target
checks had not started. So main is not released, and it is not signed off until one such run ends in
`sign-off: N passed, 0 failed`. The last finished and released layout is that of release 1.2.

- Run 52: the bank, the fetch partition and the four top revisions end in SIGNOFF PASS
  ([runs/signoff_wqe_bank.txt](runs/signoff_wqe_bank.txt),
  [runs/signoff_wqe_fetch.txt](runs/signoff_wqe_fetch.txt),
  [runs/signoff_wqe_cache.txt](runs/signoff_wqe_cache.txt),
  [runs/signoff_wqe_cache_rev_b.txt](runs/signoff_wqe_cache_rev_b.txt),
  [runs/signoff_wqe_cache_rev_a1.txt](runs/signoff_wqe_cache_rev_a1.txt),
  [runs/signoff_wqe_cache_rev_b1.txt](runs/signoff_wqe_cache_rev_b1.txt)). The die is 301.698 x
  392.310 um, 118,359 um2, under the locked 118,400. Revisions B, A1 and B1 keep their frozen clock tree,
  pins and outline, and their ECO sizes are within their goals.
- The ECO netlists of revisions B, A1 and B1 are proved equal to their RTL, and the bench passes on the
  patched copy with the pause runs ([eco/README.rst](eco/README.rst)).
- The project's own checks pass for every revision in run 53 (22 of 22): flat timing and `clk` skew
  across the hierarchy, the scan shift through every chain, the four-state runs, the floorplan check,
  the interface margins, the hand-off with its checks and the chip-top timing on the hand-off views. The
  target checks of every revision, with revision B's pin locations and instance counts, the 5 ps bound of
  A1 and B1 and their flat setup floor of 10 ps, pass on run 52's work build.

Open:

- The hand-off Liberty carries no OCV, so the chip top derates the block's cell itself
  ([doc/integration.rst](doc/integration.rst)).
- The port delays of the hand-off SDC name a register's clock pin inside the block as their reference,
  which serves a chip top that reads the block's netlist; one that reads the Liberty uses the `.clocks`
  files instead.
- The listed mutant survivors of the partitions have no test that reaches them from the top's ports, and
  four survivors in the set hold's new logic have no test yet ([runs/07_mutants.rst](runs/07_mutants.rst)).
- A holder whose partial group is held back for want of free trackers on several laps of the round robin
  can lose its set hold to the bank's counts of other queues' requests (row VR-18 of
  [doc/design_review.rst](doc/design_review.rst), found by reasoning, no case run).
- The bank's three scan chains hold 1,213 and 1,214 flops, over the 1,200 planned for every chain; the
  bank's limit is 1,250, since a fourth chain would change every bank's ports.

Timing views of the SRAMs are typical only, so every path through an SRAM is an estimate, and the LVS
of the kit traces metal to pins without extracting devices. Sign-off's own notes list these and the
other estimates in each report.

## Targets and measured figures

The figures come from run 52 ([runs/20_rare_consumer.rst](runs/20_rare_consumer.rst)): the sign-off run of
each level, the project's own checks and the bench. Run 53 ([runs/21_release_run.rst](runs/21_release_run.rst))
rebuilt the same layouts from a clean clone and repeated the own checks and the partitions' sign-off.

| Target | Specification | Revision A | Revision B | Revisions A1 / B1 | Source |
|---|---|---|---| --- |---|
| Core clock, routed and extracted, 5% OCV | 1.0 GHz, no negative slack at SS, TT, FF in both modes | bank +15.9 ps setup, +10.2 ps hold; fetch +11.5 ps, +9.8 ps; top +17.5 ps, +7.4 ps | top +6.6 ps, +5.3 ps (partitions as A) | A1 +11.5 ps setup, +7.4 ps hold; B1 +6.1 ps, +5.3 ps (partitions as A) | sign-off of each level |
| Flat timing across the hierarchy | no negative slack in func and shift at SS and FF; A1 and B1 at least 10 ps of setup at SS (own floor) | +11.3 ps setup at SS, +7.4 ps hold at FF; shift +5,298 ps, +7.4 ps | +6.2 ps, +5.3 ps; shift +5,297 ps, +5.3 ps | A1 +11.3 ps, +7.4 ps; B1 +11.3 ps, +5.3 ps | `make flat-timing`, `flat-timing-rev_b`, `flat-timing-rev_a1` |
| Clock skew of `clk` across the hierarchy | at most 100 ps | 55.2 ps at SS, 47.0 ps at FF | 56.3 ps, 48.3 ps | A1 55.1 ps, 47.0 ps; B1 56.0 ps, 48.8 ps | flat timing |
| I/O budgets | 400, 400, 450, 400, 450 ps and 1.0 ns; revision B 550 ps on completion inputs and host read outputs | every interface met, worst +14.5 ps setup (descriptor outputs) and +17.0 ps hold (completion inputs) | completion inputs +38.4 ps, host read outputs +47.9 ps at 550 ps; worst hold +11.7 ps | every interface met, each within 5 ps of its base (at most 1.1 ps lost on A1, 1.2 ps on B1) | [doc/margins.rst](doc/margins.rst) |
| Host read pins (revision B) | southern quarter of the west edge, every other pin unchanged | 180.5 to 186.2 um | 80.6 to 86.2 um (quarter ends at 98.1 um), order kept, 0 other pins changed | A1 as A, B1 as B | `make check-targets-rev_b` |
| ECO size | revision B at most 1,500 added or moved, none in a bank, no clock cell changed; revisions A1 and B1 at most 300 each | | 270 added, 133 moved (403); 555 resized, 228 removed; 0 clock cells, 0 partition cells | A1 129 added, none moved (129 of 300); B1 170 and 2 (172); 26 and 94 resized, 13 removed; 0 clock cells, 2 new registers on existing leaves | sign-off frozen and goals, `check-targets-rev_b` |
| Fixed consume latency | at most 8 cycles | 7 on every request of every run | same RTL | 7 on every request | bench `consume_latency_max` |
| Descriptor fetch, full groups | 13.0 bytes per cycle (13.6 GB/s planned), as reads taken x 256 B over at least 20,000 cycles of steady load, with the first beat of each read at the pins 600 cycles after the DMA engine takes it and the other three in the next cycles | 13.10 bytes per cycle (13.15 in four states) | same RTL | 13.10 bytes per cycle | bench `test=workload` ([doc/plan.rst](doc/plan.rst), Fetch throughput) |
| Hits on resident lines | 0.99 lines per cycle | 1.00 | same RTL | 1.00 | bench `test=workload` |
| One line per doorbell | reported beside the full-group figure | 6.14 bytes per cycle | same RTL | 6.14 bytes per cycle | bench `test=one_line` |
| Utilization at final | bank 52%, fetch 54% (within 2 points) | bank 53.4%, fetch 53.8% | partitions as A | partitions as A | sign-off placement, `check_targets.py` |
| Outline | about 1.3 times as tall as wide; die at most 118,400 um2 | 301.698 x 392.310 um, 1.30, 118,359 um2 | unchanged (frozen) | unchanged (frozen) | sign-off goals, `check_targets.py aspect` |
| Channels between partitions | at most 12 um | 11.970 to 11.988 um | same | same | `check_targets.py channels` |
| SLVT share of cells | at most 32% | top 5.4%, bank 11.6%, fetch 6.8%, 8.5% over the hierarchy | top 5.8%, 8.6% over the hierarchy | A1 5.6%, B1 6.1%; 8.5% and 8.7% over the hierarchy | `check_targets.py slvt` |
| Static IR drop | 3% per rail, 1.5% top and 1.5% each partition | top 1.20%, sign-off `ir` passes on each level | top 1.20% | top 1.20% on both | sign-off `ir` |
| Coverage | 90% of lines and branches | 99.4% lines (1,643 of 1,653), 99.1% branches (646 of 652) | same | 99.4% lines (1,649 of 1,659), 99.1% branches (650 of 656) | sign-off `coverage` of the top |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30, 17 of 20; bank 27 of 30, 15 of 20; fetch 26 of 30, 16 of 20 | top 29 of 30, 17 of 20 | top 29 of 30, 17 of 20 | sign-off `mutants` |
| Trackers | 24 to 48 | 32 | same | 32 | `rtl/wqe_fetch.sv` |

## Sizes

The requirement estimates about 106,000 cells: 19,000 for each bank, 18,000 for the fetch partition and
12,000 for the top. Synthesis gives 13,724 for a bank, 47,116 for the fetch partition and 12,009 for the
top, 114,021 over the hierarchy, 7.6% above the estimate. The fetch partition is 2.6 times its estimate,
because its three 1,024-bit queue flag arrays and its 16-entry pointer cache of full rows take about
32,000 cells, which its estimate left out; its corrected estimate is its synthesized count. The locked
planned counts in `signoff/*.limits.toml` (38,000, 36,000 and 24,000) are the size check's ceilings,
set at twice each estimate, and every level passes the size check (the fetch partition's 47,116 against
1.5 x 36,000). Placed and routed, without taps and fill, the levels hold 17,071 cells a bank, 55,175 in
the fetch partition and 39,498 in the top, about 163,000 over the hierarchy (run 52): scan, clock trees
and repair buffers, and at the top the buffers of the 512-bit buses that cross the die.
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
