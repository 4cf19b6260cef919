Revision A closure: flat setup, top hold, port registers and the run of record
==============================================================================

Revision A had passed sign-off at every level (runs 28 and 29) with two thin margins: flat timing across
the hierarchy left +0.6 ps of setup at SS, and the top's sign-off left +2.7 ps of hold at FF. This record
traces both to their causes, records a trial of port registers at the pins for revision B that was
withdrawn, a last slew miss and its scripted fix on the routed top, and ends with the clean run of record
(runs 33 and 34).

Flat setup margin
-----------------

The worst flat paths in ``func`` at SS (run 29's finals, hand-off SPEF from the router's extraction) all
lie inside the fetch partition. They end at the queue configuration's read-back register and start at
the row select of the pointer table or at a pointer SRAM::

  u_fetch/u_ptr_table.b_onehot[1]$_DFFE_PP_ -> u_fetch/u_queue_cfg.cfg_rdata[6]$_DFFE_PP_      +0.6 ps
  u_fetch/u_ptr_table.g_macro[3].u_pointer_ram.u_ram -> u_fetch/u_queue_cfg.cfg_rdata[18]$_DFFE_PP_  +0.8 ps
  u_fetch/u_ptr_table.g_macro[2].u_pointer_ram.u_ram -> u_fetch/u_queue_cfg.cfg_rdata[1]$_DFFE_PP_   +1.4 ps

The first has 15 stages: the row-select flop, four fan-out buffers (11, 17, 24 and 14 loads), and the
AO/OA read multiplexer into the register. It crosses no level, so no port budget, view arc or partition
clock pin is on it, and no SRAM either. ``shift`` at SS has no path near its limit (+5,282 ps, at
``scan_out[27]``).

Timed alone with the partition's own constraints and sign-off's parasitics, the same path has +19.1 ps.
Stage by stage, every cell on the flat path is 1 to 2 ps slower, and every net's capacitance about 4%
higher:

================================  ==========================  ======================
Path part                         Fetch alone, sign-off RC    Flat, router's RC
================================  ==========================  ======================
Data path, CLK to D               901.6 ps                    918.8 ps
Capture clock earlier by          40.6 ps                     67.9 ps
Clock reconvergence credit        14.2 ps                     40.2 ps
Setup time                        22.8 ps                     22.9 ps
Slack                             +19.1 ps                    +0.6 ps
================================  ==========================  ======================

The clock parts net out within 1.3 ps, so the 17.2 ps of data path is the difference. The hand-off SPEF
was the router's own extraction, and on the same final layouts it reads more capacitance than the
extraction that sign-off runs (total capacitance of all nets):

=========  ===============  ===================  ==========
Level      Router (pF)      Sign-off (pF)        Difference
=========  ===============  ===================  ==========
wqe_bank   23.52            21.65                +8.6%
wqe_fetch  111.55           103.70               +7.6%
wqe_cache  215.50           203.67               +5.8%
=========  ===============  ===================  ==========

The cause lies in the flow's parasitics hand-off, not in a level's timing. The final SPEF of each level
now comes from the open extractor with the kit's rules and its cut resistances
(``flow/scripts/spef_open.tcl``), and equals sign-off's extraction of the same DEF line for line apart
from the header. Flat timing on run 29's finals with it (run 30):

=======================  ==========  ==========
Figure                   Run 29      Run 30
=======================  ==========  ==========
func setup, SS           +0.6 ps     +11.7 ps
func hold, FF            +11.2 ps    +5.0 ps
shift setup, SS          +5,282 ps   +5,294 ps
shift hold, FF           +11.2 ps    +5.0 ps
``clk`` skew, SS         71.6 ps     80.3 ps
``clk`` skew, FF         76.8 ps     82.1 ps
=======================  ==========  ==========

The worst flat setup path is then the top's own worst sign-off path (completion FIFO head to
``u_bank3`` fill data), and the fetch read-back paths follow at +14.6 ps. Flat hold falls to 5.0 ps on
``u_west.cpl_port_data`` to the completion FIFO's entry 1, whose gated clock branch is late, and skew
rises, since the lighter wires move the clock arrivals apart. The hold of the top is taken up below.

The partitions' timing views, which the top's stages and sign-off read, are still written on the router's
extraction, so they read the partitions' arcs a little slow. Flat timing, on the sign-off extraction
throughout, is the check that does not depend on them.

Top hold margin
---------------

Sign-off read +2.7 ps of hold at FF from ``scan_in[20]`` to ``u_cpl_fifo.g_entry[1].stored_data[45]``
(the scan input of a completion FIFO entry) in both modes, where the top's final stage read its worst
hold at 11.3 ps. The path is one input buffer and two repeaters, and its capture clock comes through the
gate of FIFO entry 1, about 80 ps after the mean register arrival. We timed it at FF in the router's
timer on the final top:

=============================================================  ==============
Session                                                        Hold slack
=============================================================  ==============
Constraints read on estimated wires, router's extraction       +19.5 ps
Constraints read on estimated wires, sign-off's extraction     +11.2 ps
Constraints read after the router's extraction                 +6.8 ps
Constraints read after sign-off's extraction, SS and FF        +3.0 ps
Constraints read after sign-off's extraction, FF alone         +3.3 ps
Sign-off                                                       +2.7 ps
=============================================================  ==============

Two causes add up. The port delays count from the mean clock arrival at the registers, which the
constraints take when they are read. The routed stage read them on the estimated wires, where the
chosen reference pin arrives at 289.2 ps; on extracted wires the mean pin arrives at 280.9 ps, so every
input's minimum delay sat 8.3 ps late and hold from the ports read 8 ps better. The router's extraction
then reads the path another 3.8 ps better than sign-off's, through its higher capacitance on the
repeater chain. The corners loaded make 0.3 ps.

The routed repair and the final report of the top now read the constraints again once the wires are
extracted (``routed_constraints_extracted``), and the routed hold margin goes from 12 to 20 ps, which
covers the extraction difference with about 8 ps to spare, as the 35 ps setup margin covers the 23 to
27 ps setup gap. Run 31 rebuilt the top on the same partitions: the routed repair ended at ``hold slack
20.046`` and setup WNS +36.0 ps with no router or antenna violation, and the final stage reads +33.2 ps
of setup at SS and +20.1 ps of hold at FF, with 54,251 cells against 53,089.

Port registers at the pins (run 32, withdrawn)
----------------------------------------------

The plan closes revision A with margin against revision B's 550 ps by registers at the pins of the
completion inputs and host read outputs. In run 29 those registers stood about 100 um inside the west
edge, near the completion FIFO, and a trial ECO on it found revision A's final 41 ps short of 550 ps on
the completion inputs and 118 ps on the host read outputs at SS. Run 32 moved the 521 completion input
and 59 host read output registers to their pins after global placement (``pin_registers``, which then
followed an input through buffers to its one register too). Detailed placement read +39.2 ps, but the
registers filled the 6 um west strip, and legalization pushed the completion FIFO's own cells away from
it:

=====================  ==========  ==========
Stage (setup at SS)    Run 31      Run 32
=====================  ==========  ==========
Detailed placement     n/a         +39.2 ps
Clock tree             n/a         +17.7 ps
Global route           n/a         -250.8 ps
Routed, after repair   +36.0 ps    -43.0 ps
=====================  ==========  ==========

Every failing path ran from ``u_cpl_fifo.head_data`` to ``u_bank3`` fill data over chains of BUFx2, and
4,876 pins stood at or over a limit. The change was taken out again (cdbd482). Revision A keeps the
placement of run 31, the plan's estimate that its port registers would sit at the pins is corrected in
``doc/plan.rst``, and revision B's ECO gives each moved host read output a chain of its own and sizes
the completion inputs' paths (``eco/README.rst``).

Slew on a scan enable net (runs 33 and 34)
------------------------------------------

Run 33 is the clean run: a clone of 12b56a8 with an empty build folder, every level rebuilt to GDS, and
``make signoff`` with the release bars on the same build at cdbd482, whose changes to 12b56a8 are new
files and the Makefile's sign-off flags. Both partitions passed (``SIGNOFF PASS``, record 26 of 26 in
range). The top's run failed one check::

  FAIL  electrical   11 of 13 items passed, 1058 s
          fail slew/func/SS: 26 pins over; worst load_slew67891/A 0.3597 ns (at most 0.32),
            u_merge.beat_cancel[1]$_DFF_P_/SE 0.3568 ns (at most 0.32)

It is a scan enable net of the merge registers, a BUFx2 (``rebuffer208``) driving 95 um and 26 loads.
The routed repair times the functional mode, whose case analysis holds ``scan_en`` constant and gives
the net no slew. The top now ends with a scripted ECO stage on its routed database (``route_eco``), which
sizes up the driver of every net over the slew limit with the test controls switching and the clock
network held, legalizes the sized cells alone and routes their nets again. On run 33's database it
resized one cell and rerouted two nets, with no router or antenna violation (run 34). Run 33's top
sign-off was stopped after its LVS, and the top's sign-off ran again on run 34's database.

Run of record
-------------

Every level was rebuilt from an empty build folder (run 33) and the top took the routed ECO stage (run
34). Sign-off with the release bars, one level at a time, gave (``signoff_wqe_bank.txt``,
``signoff_wqe_fetch.txt``, ``signoff_wqe_cache.txt``):

=========  ========  ======================  =========  ========  ============  ========
Level      Commit    Verdict                 Setup, SS  Hold, FF  Mutants       Lines
=========  ========  ======================  =========  ========  ============  ========
wqe_bank   cdbd482   SIGNOFF PASS            +43.7 ps   +8.5 ps   27/30, 16/20  98.4%
wqe_fetch  cdbd482   SIGNOFF PASS            +11.7 ps   +10.5 ps  27/30, 18/20  99.7%
wqe_cache  5742a8b   FAIL: levels, record    +24.1 ps   +16.4 ps  30/30, 20/20  99.4%
=========  ========  ======================  =========  ========  ============  ========

The top passed 28 checks, DRC, LVS, IR drop (0.46%) and its goals among them, the die area of 118,359
um2 within 118,400. Its levels check failed on both partitions, "no run of its own has judged this
GDS", and its record on ``power_mw`` (8.68 mW against 333.59), which holds the partitions' power only when
levels links their runs. The cause is in the flow, not the layout: the final stage of the partitions ran
again at 89e1c8d on unchanged content, since its script had changed, and the GDS merge wrote the time into
the new files' headers, so their hashes no longer matched the files that run 33's partition runs had
judged. The merge now streams without timestamps (e8dc294), and two merges of the bank give identical
files. The partitions' runs, then the top's, must be repeated on the rebuilt GDS; until then the two
items stand in ``signoff/pending``.

The project's own checks pass on the same build (commit 5742a8b): flat timing (+14.6 ps of setup at SS,
+10.1 ps of hold at FF, shift +5,296 ps and +10.1 ps), ``clk`` skew 64.0 ps at SS and 69.7 ps at FF over
26,411 clock pins, the scan shift through all 28 chains, the four-state runs on the RTL and the gates,
the bench's twelve runs in four states and the floorplan check, each with its failing case.

=======================  ===========  ===========  ===========
Flat timing              Run 29       Run 30       Run 34
=======================  ===========  ===========  ===========
func setup, SS           +0.6 ps      +11.7 ps     +14.6 ps
func hold, FF            +11.2 ps     +5.0 ps      +10.1 ps
``clk`` skew, SS / FF    71.6 / 76.8  80.3 / 82.1  64.0 / 69.7
Top sign-off hold, FF    +2.7 ps      n/a          +16.4 ps
=======================  ===========  ===========  ===========

Worst setup paths of the routed top
-----------------------------------

Sign-off's worst setup path of the top at SS is now the output merge, ``u_merge.beat_select[0]`` to
``u_merge.desc_data[439]`` (+24.1 ps): the beat select fans out to the 512 descriptor bits over 8
BUFx6f and BUFx12f repeaters. The bank outputs into the merge follow at +26.1 and +26.8 ps.

The completion fan-out to the far bank, named a risk in the plan, is next at +24.5 ps
(``u_cpl_fifo.head_data[257]`` to ``u_bank3`` fill data; +12.9 ps in run 29). Its register stands in the
top's north region above the fetch partition (85.1, 388.3 um). The net runs west along the north strip
on M4 and M6 to the branch for ``u_bank0`` (52.5 um), down the west strip on M7 in two hops of about 100
um with repeaters in the channel between ``u_bank0`` and ``u_bank2`` (37.0, 199.5 um), and east along the
south strip to ``u_bank3``'s fill pins on its south edge, on M4 and M6 over about 210 um. It passes 14
buffers, two BUFx16f and two BUFx12f on the long M7 hops, the rest BUFx2 to BUFx4 on the strips. If this
margin is lost, the next step is a second copy of the completion FIFO's head register for the southern
banks, placed in the south-west corner, which halves the wire to ``u_bank2`` and ``u_bank3``; before that,
the BUFx2 stages of the south strip can be sized up and its M4 runs moved to M6.

Top sign-off on the rebuilt GDS
-------------------------------

Run 36 streamed the partitions' GDS again without timestamps on the same build (e8dc294) and signed
both partitions off once more with the release bars: ``SIGNOFF PASS`` for ``wqe_bank`` and
``wqe_fetch``, record 26 of 26 in range, with the same figures as run 33. Run 37 signed the top off on
that build, with the empty pending list, and wrote its figures to the record (``signoff_wqe_cache.txt``)::

  PASS  levels       2 of 2 items passed, 0 s
          wqe_bank: build/signoff/wqe_bank/report.json says PASS
          wqe_fetch: build/signoff/wqe_fetch/report.json says PASS
  PASS  power        4 of 4 items passed, 1700 s
          note: each wqe_bank counts with the 67.48 mW of its own run
          note: each wqe_fetch counts with the 55 mW of its own run
  SIGNOFF PASS wqe_cache: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal run 34's (setup +24.1 ps, hold +16.4 ps, DRC and LVS clean), and power is 333.62 mW
with the partitions' runs counted. The two rows of ``signoff/pending`` are gone with it.

Release run
-----------

Run 38 (``12_release.rst``) is ``make signoff`` on a clean clone of 33efa97 with an empty build folder.
Every level ended in ``SIGNOFF PASS`` with the release bars, with byte-identical GDS and the figures
above.
