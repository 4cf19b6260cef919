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

Release 1.2 is commit 1b92c3d (run 50, [runs/18_release.rst](runs/18_release.rst), `sign-off: 28 passed,
0 failed`). Main has moved on from it: a bank's set hold now stands while its queue's consumer finds the
queue empty with its next line in the held set, however seldom the issue reaches the queue (rows VR-14 to
VR-16 of [doc/design_review.rst](doc/design_review.rst)). That change added the port `lkup_empty` to both
partitions, so every level, revision B's ECO and the pause ECO of A1 and B1 were built again (run 51,
[runs/19_slow_holder.rst](runs/19_slow_holder.rst)), and each level was signed off once with `--record`
on that work build. No clean clone of main has run `make signoff` yet, so main is not released, and it is
not signed off: `signoff/pending` holds two rows.

- The bank, the fetch partition, revision A and revision B end in SIGNOFF PASS
  ([runs/signoff_wqe_bank.txt](runs/signoff_wqe_bank.txt),
  [runs/signoff_wqe_fetch.txt](runs/signoff_wqe_fetch.txt),
  [runs/signoff_wqe_cache.txt](runs/signoff_wqe_cache.txt),
  [runs/signoff_wqe_cache_rev_b.txt](runs/signoff_wqe_cache_rev_b.txt)). Revision A1 passes every check
  but one pin 8 ps over the slew limit ([runs/signoff_wqe_cache_rev_a1.txt](runs/signoff_wqe_cache_rev_a1.txt)),
  and revision B1 ends in SIGNOFF PASS ([runs/signoff_wqe_cache_rev_b1.txt](runs/signoff_wqe_cache_rev_b1.txt)).
  Those runs wrote the records of `runs/signoff.csv`. The die is 301.374 x 391.770 um, 118,069 um2, under
  the locked 118,400. Revisions B, A1 and B1 keep their frozen clock tree, pins and outline, and their ECO
  sizes are within their goals.
- The ECO netlists of revisions B, A1 and B1 are proved equal to their RTL, and the bench passes on the
  patched copy with the pause runs ([eco/README.rst](eco/README.rst)).
- The project's own checks pass for revisions A, B and A1: flat timing and `clk` skew across the
  hierarchy, the scan shift through every chain, the four-state runs, the floorplan check, revision B's
  pin locations and instance counts, the interface margins, the flat setup floor of 10 ps of A1 (+12.6 ps),
  the hand-off with its checks and the chip-top timing on the hand-off views. Revision B1 passes them all
  but the interface bound of 5 ps: `rdreq_ready` keeps 6.1 ps and the scan inputs 5.6 ps less setup than
  on revision B.

Open:

- The hand-off Liberty carries no OCV, so the chip top derates the block's cell itself
  ([doc/integration.rst](doc/integration.rst)).
- The port delays of the hand-off SDC name a register's clock pin inside the block as their reference,
  which serves a chip top that reads the block's netlist; one that reads the Liberty uses the `.clocks`
  files instead.
- The listed mutant survivors of the partitions have no test that reaches them from the top's ports
  ([runs/07_mutants.rst](runs/07_mutants.rst)); the top's runs leave survivors 30 and 97.
- A consumer that asks for a waiting queue less often than once in 512 cycles counts as one that stopped,
  so its set hold still lapses (row VR-16 of [doc/design_review.rst](doc/design_review.rst)).
- The bank's three scan chains hold 1,206 and 1,207 flops, over the 1,200 planned for every chain; the
  bank's limit is 1,250, since a fourth chain would change every bank's ports.

Timing views of the SRAMs are typical only, so every path through an SRAM is an estimate, and the LVS
of the kit traces metal to pins without extracting devices. Sign-off's own notes list these and the
other estimates in each report.

## Targets and measured figures

The figures come from run 51 ([runs/19_slow_holder.rst](runs/19_slow_holder.rst)): the sign-off run of
each level, the project's own checks and the bench. No clean clone has repeated them yet.
Release 1.2's figures are in [runs/18_release.rst](runs/18_release.rst).

| Target | Specification | Revision A | Revision B | Revisions A1 / B1 | Source |
|---|---|---|---| --- |---|
| Core clock, routed and extracted, 5% OCV | 1.0 GHz, no negative slack at SS, TT, FF in both modes | bank +34.4 ps setup, +9.9 ps hold; fetch +12.9 ps, +10.9 ps; top +19.7 ps, +12.8 ps | top +16.9 ps, +9.3 ps (partitions as A) | A1 +10.0 ps setup, +12.7 ps hold, one pin 8 ps over the slew limit; B1 +12.1 ps, +9.6 ps (partitions as A) | sign-off of each level |
| Flat timing across the hierarchy | no negative slack in func and shift at SS and FF; A1 and B1 at least 10 ps of setup at SS (own floor) | +12.7 ps setup at SS, +10.0 ps hold at FF; shift +5,212 ps, +10.0 ps | +12.7 ps, +9.1 ps; shift +5,209 ps, +9.1 ps | A1 +12.6 ps, +10.0 ps; B1 +12.7 ps, +9.7 ps | `make flat-timing`, `flat-timing-rev_b`, `flat-timing-rev_a1` |
| Clock skew of `clk` across the hierarchy | at most 100 ps | 55.8 ps at SS, 51.7 ps at FF | 56.5 ps, 51.8 ps | A1 56.3 ps, 52.1 ps; B1 57.2 ps, 52.1 ps | flat timing |
| I/O budgets | 400, 400, 450, 400, 450 ps and 1.0 ns; revision B 550 ps on completion inputs and host read outputs | every interface met, worst +33.9 ps setup (descriptor outputs) and +18.2 ps hold (consume inputs) | completion inputs +57.7 ps, host read outputs +71.3 ps at 550 ps; worst hold +9.1 ps | every interface met; A1 within 5 ps of revision A on every interface (at most 4.4 ps lost, scan inputs); B1 **not met**: `rdreq_ready` 6.1 ps and the scan inputs 5.6 ps under revision B, against 5 ps | [doc/margins.rst](doc/margins.rst) |
| Host read pins (revision B) | southern quarter of the west edge, every other pin unchanged | 181.4 to 187.0 um | 80.4 to 86.1 um (quarter ends at 97.9 um), order kept, 0 other pins changed | A1 as A, B1 as B | `make check-targets-rev_b` |
| ECO size | revision B at most 1,500 added or moved, none in a bank, no clock cell changed; revisions A1 and B1 at most 300 each | | 277 added, 83 moved (360); 560 resized, 252 removed; 0 clock cells, 0 partition cells | A1 147 added, 10 moved (157 of 300); B1 151 and 19 (170); 47 and 114 resized, 13 removed; 0 clock cells, 2 new registers on existing leaves | sign-off frozen and goals, `check-targets-rev_b` |
| Fixed consume latency | at most 8 cycles | 7 on every request of every run | same RTL | 7 on every request | bench `consume_latency_max` |
| Descriptor fetch, full groups | 13.0 bytes per cycle (13.6 GB/s planned), as reads taken x 256 B over at least 20,000 cycles of steady load, with the first beat of each read at the pins 600 cycles after the DMA engine takes it and the other three in the next cycles | 13.10 bytes per cycle (13.15 in four states) | same RTL | 13.10 bytes per cycle | bench `test=workload` ([doc/plan.rst](doc/plan.rst), Fetch throughput) |
| Hits on resident lines | 0.99 lines per cycle | 1.00 | same RTL | 1.00 | bench `test=workload` |
| One line per doorbell | reported beside the full-group figure | 6.14 bytes per cycle | same RTL | 6.14 bytes per cycle | bench `test=one_line` |
| Utilization at final | bank 52%, fetch 54% (within 2 points) | bank 53.5%, fetch 54.2% | partitions as A | partitions as A | sign-off placement, `check_targets.py` |
| Outline | about 1.3 times as tall as wide; die at most 118,400 um2 | 301.374 x 391.770 um, 1.30, 118,069 um2 | unchanged (frozen) | unchanged (frozen) | sign-off goals, `check_targets.py aspect` |
| Channels between partitions | at most 12 um | 11.970 to 11.988 um | same | same | `check_targets.py channels` |
| SLVT share of cells | at most 32% | top 6.7%, bank 14.2%, fetch 7.7%, 10.2% over the hierarchy | top 7.1%, 10.3% over the hierarchy | A1 7.0%, B1 7.5%; 10.3% and 10.4% over the hierarchy | `check_targets.py slvt` |
| Static IR drop | 3% per rail, 1.5% top and 1.5% each partition | top 1.21%, sign-off `ir` passes on each level | top 1.21% | sign-off `ir` passes on both | sign-off `ir` |
| Coverage | 90% of lines and branches | 99.4% lines (1,628 of 1,638), 99.1% branches (636 of 642) | same | 99.4% lines (1,634 of 1,644), 99.1% branches (640 of 646) | sign-off `coverage` of the top |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30, 19 of 20; bank 27 of 30, 15 of 20; fetch 26 of 30, 16 of 20 | top 29 of 30, 19 of 20 | top 29 of 30, 19 of 20 | sign-off `mutants` |
| Trackers | 24 to 48 | 32 | same | 32 | `rtl/wqe_fetch.sv` |

## Sizes

The requirement estimates about 106,000 cells: 19,000 for each bank, 18,000 for the fetch partition and
12,000 for the top. Synthesis gives 13,601 for a bank, 47,611 for the fetch partition and 12,009 for the
top, 114,024 over the hierarchy, 7.6% above the estimate. The fetch partition is 2.6 times its estimate,
because its three 1,024-bit queue flag arrays and its 16-entry pointer cache of full rows take about
32,000 cells, which its estimate left out; its corrected estimate is its synthesized count. The locked
planned counts in `signoff/*.limits.toml` (38,000, 36,000 and 24,000) are the size check's ceilings,
set at twice each estimate, and every level passes the size check (the fetch partition's 47,611 against
1.5 x 36,000). Placed and routed, without taps and fill, the levels hold 17,063 cells a bank, 56,222 in
the fetch partition and 36,307 in the top, about 161,000 over the hierarchy (run 51): scan, clock trees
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
