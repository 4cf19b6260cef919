Partitions: clock tree, routing, final layout and views
=======================================================

Both partitions now go on from detailed placement to a clock tree (``cts``), global and detailed
routing, fill and the final database, DEF, netlist and GDS, and a LEF abstract with a Liberty view for
each of SS, TT and FF. From the tree on, every stage times SS and FF in one session, with the SRAMs'
typical view at both, and the constraints are read again with the tree built, so the port budgets count
from the registers' mean arrival.

Clock tree and the SRAM clock pins
----------------------------------

The SRAM clock pins come off the clock net before the tree is built, so they do not get a macro tree of
their own. The bank's first tree then took the nearest register leaf for each SRAM. The 25 fF of an SRAM
clock pin on a BUFx8 leaf that already drove 28 flops slowed that leaf to a 77 ps slew, so its registers
came 50 ps late, and hold repair stopped at its buffer limit::

  [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 3143 buffers
  hold_wns_ps_ss -24.8

Each SRAM now has a BUFx6f of its own beside its clock pin. Fed from the net above the leaf it is clocked
with the registers, and the fakeram's 50 ps of hold then needs a buffer on almost every SRAM input. Fed
one level higher, it is clocked one leaf stage (20 to 35 ps) ahead of the registers around it, which
covers most of that hold. Tying the SRAM pins straight to that higher net loaded it with four SRAMs and
put every register below it late (hold -78 ps before repair). A buffer feeds only from a tree net that
descends from the SRAM's own clock net through buffers alone, since the first fetch run hung two SRAMs
on leaves behind a clock gate.

The hold margin decides the cell count. At 25 ps the margin alone asked for buffers on 2,800 register
paths that met hold; at 10 ps the repair behind the tree stops at 1,630 buffers, and a routed repair to
8 ps on extracted wires takes the rest.

====  ===============  ======  ===========  ===========  ===========  ======
Run   SRAM clock from  Margin  Hold cells   Hold FF      Setup SS     Cells
====  ===============  ======  ===========  ===========  ===========  ======
12    register leaf    15 ps   3,143 (cap)  stopped      stopped      n/a
13    own buffer, A    15 ps   3,370        +5.0 ps      +19.0 ps     19,352
14    own buffer, A    25 ps   6,290        +10.1 ps     +11.4 ps     22,068
15    net above leaf   25 ps   over cap     stopped      stopped      n/a
16    own buffer, B    25 ps   5,089        +10.7 ps     +21.8 ps     21,161
17    own buffer, B    10 ps   1,773        +0.7 ps      +18.6 ps     17,845
18    own buffer, B    10 ps   1,773        +11.7 ps     +18.4 ps     18,457
19    own buffer, B    10 ps   1,630        +10.8 ps     +6.7 ps      19,331
====  ===============  ======  ===========  ===========  ===========  ======

Hold cells are those of the repair behind the tree; hold and setup are routed and extracted. A is a
buffer fed from the leaf's input net, B one fed from the net above that. Runs 18 and 19 add the routed
repair to 8 ps, and run 19 adds a buffer on every port and a 15% slew margin (below). Run 19's tree
differs from run 18's, since the port buffers moved the placement.

Routing
-------

Signals route on M2 to M5 and the clock on M4 and M5, with the pins and straps of the partition on M5 at
most. Both partitions route in one pass with no router marker and no global-route overflow. The kit's
technology LEF has no antenna rules, so ``check_antennas`` finds nothing after global and detailed
routing and no antenna repair is made. The stage scripts count the markers of the router's own check
(``detailed_route -check_only``); on a copy of the routed bank with five flops moved by two sites it
counted 156.

The final stage fills every row with the fillers and decaps of all three thresholds, since a filler of
one threshold cannot stand beside cells of another::

  [ERROR DPL-0050] No fillers found for SLVTN.

The router's check runs again on the filled rows and finds nothing.

GDS
---

``scripts/merge_gds.py`` reads the final DEF with the kit's technology file, replaces every cell with
the kit's layout (LVT, SLVT and RVT cell GDS) and keeps the LEF view (pins and outline) of the SRAMs,
which have no layout in the kit. The technology file's LEF paths count from the DEF's folder, so the
script gives all LEF files by full path.

The SRAM LEFs end their M4 supply bars 24 nm short of the macro edge, in line with the signal pins
there, and the signal pins are 24 to 36 nm wide. Each version of the SRAM view in the GDS met the deck or
LVS differently:

==========================================  ==========================================================
SRAM view in the GDS                        Sign-off
==========================================  ==========================================================
LEF pins as they are (run 18)               DRC: 44 M4.S.2 from wires into the pins against the bars,
                                            16 M4.W.5 at two unused tag outputs (``rd_out[1:0]``)
Supply bars left out                        LVS: supplies of ``u_data.g_data[0]`` open, no pin shape
Bars 50 nm shorter at each end              DRC: 70 M4.AUX.3 where supply vias now overhang the bar
                                            ends, and the 16 M4.W.5
Bars 20 nm shorter, signal pins left out    LVS: 1,292 nets open at SRAM signal pins with no shape
Bars 20 nm shorter, narrow signal pins      see the sign-off of run 19 below
widened inward to 44 nm where the bars
leave 40 nm
==========================================  ==========================================================

This is a workaround for an abstract that has no layout; a real SRAM view has to be checked at its own
edge. It fails when a placed cell has no layout or when the GDS holds
fewer via instances than the DEF places. Both were seen on bad inputs: without the SLVT cell GDS it
named every SLVT cell, and without the technology LEF it found 55,937 via instances for 220,951 vias.
Pins go to datatype 251 of the kit's layer map, where sign-off reads them.

Hand-off views
--------------

Each view is written in a session with one corner loaded and the constraints read with
``TIMING_VIEWS=1``, so no driving cell enters the arcs. The bank's clock to ``lres_hit`` reads 305.6 ps
at SS, 219.7 at TT and 174.8 at FF. The LEF abstract has 1,165 pins on M3, M4 and M5.

Figures by stage
----------------

Slack at each corner in ps, on estimated wires behind the tree and extracted after routing (bank run
19, fetch run 20). Stage times are wall times on two threads.

=====================  ==========  ==========  ==========  ==========
Figure                 Bank tree   Bank route  Fetch tree  Fetch route
=====================  ==========  ==========  ==========  ==========
Setup SS               +10.6       +6.7        -56.8       -38.0
Setup FF               +88.8       +84.1       +23.6       +41.4
Hold SS                +27.4       +31.4       +17.9       +15.6
Hold FF                +10.2       +10.8       +3.2        +2.9
Router markers         n/a         0           n/a         0
Cells                  18,699      19,331      57,258      57,384
Stage time             21 s        6 s + 36 s  92 s        17 s + 218 s
=====================  ==========  ==========  ==========  ==========

The routed repair of the fetch stops short of its 8 ps hold margin at FF, since the ends that need
hold delay are port paths that already miss setup at SS.

Sign-off of the bank (run 18)
-----------------------------

The first whole sign-off ran on run 18. See ``signoff_wqe_bank.txt`` for its lines. Slack passed at
every mode and corner, and LVS, routing, equivalence and power passed. It failed on:

- ``electrical``: 13 pins over the 320 ps slew limit at SS, the worst 357.8 ps at ``rebuffer123/A``,
  13 inverters on one net of a setup repair that the placement estimate had passed. The routed repair
  now also mends limits, and the repairs behind the tree keep 15% of the slew limit in hand.
- ``electrical``: 35 ports met logic with no buffer (``fill_valid``, ``resv_count[*]``,
  ``resv_index[*]`` and more). The repair stage now puts a buffer on every port first.
- ``drc``: 44 markers of M4.S.2 and 16 of M4.W.5 on the 36 windows checked, all at SRAM pins, from
  the supply bars of the SRAM views (see GDS above).
- ``structure``: ``bank_id[0]`` and ``bank_id[1]`` are inputs that the bank never reads. This is not
  the flow's to mend. Either the RTL reads them or the configuration lists them under ``[[allow]]``.
- ``bench``: ``test=random +seed=1`` stops with queue 64 stuck at CI b524 (RTL).
- ``mutants``: the workload fails on the RTL as Yosys reads it (queue 65, hit data unlike the line at
  CI), so no mutant could run.
- ``gatesim``: with the bank's synthesized netlist every test stops in its first cycle on the merge's
  assertion "lookup slot out of step with the request pipeline", at every start state. With the routed
  netlist only seed 3 and the all-ones start fail, on the flush's assertion. The RTL passes these tests
  and equivalence passes, so the start state of the bank's registers (its reset pipeline flop among them)
  is the first thing to look at. This was not diagnosed further here.
- ``record``: ``runs/signoff.csv`` has no row yet; a whole run with ``--record`` writes it.

Fetch
-----

The fetch tree is deep (latency 347 to 357 ps at SS, against 210 to 250 in the bank), and its port paths
lose about 45 ps against the mean arrival to the 5% derates on that latency, which the placement with
ideal clocks did not see. Setup at SS goes from +26.5 ps after placement to -56.8 ps behind the tree and
-38.0 ps routed. The repair does not close it, and a try at high effort got worse (-72 ps) and was
stopped. The failing ends are port paths:

- inputs ``cons_queue`` into the pointer cache (143 ends) and ``cmt_*`` into the pointer table
- outputs ``rdreq_addr`` (49), ``cfg_rdata`` (31), ``resv_*``, ``trk_*`` and ``lkup_*``

``lkup_counted`` is one case. Its flop stands at (27.6, 159.6) um with the consume front in the east
band, and its pin is on the south edge at (60.5, 0), 190 um of wire away. The lookup outputs
(``lkup_req``, ``lkup_count``, ``lkup_counted``) would need to leave through the east band, or be
registered again near the south edge, and that is for the pin order and the RTL to decide.

Sign-off of the bank (run 19)
-----------------------------

Run 19 was checked again with ``--only`` in folders of its own (lines in ``signoff_wqe_bank.txt``).
Electrical, slack, clocks, routing, LVS and DRC pass. Sign-off reads setup +25.3 ps and hold +10.4 ps,
and the worst slew 315 ps against the 320 ps limit (``rebuffer114/A``), so the margin the flow keeps
in hand there is thin on sign-off's extraction. The DRC covers 36 of the 171 windows, as sign-off draws
them. Structure, bench, mutants, gatesim and record were not run again; their failures above are not
the layout's. A whole run with ``--record`` is still to come, once the RTL is stable.

The placed netlist of run 19, with the port buffers, is equivalent to the RTL by the flow's own check
(``make equivalence-wqe_bank``). Its routed netlist was not checked again, and sign-off's equivalence
passed on run 18. The fetch had no whole sign-off, only the checks below.

Sign-off of the fetch (run 20)
------------------------------

The fetch was checked with ``--only slack,electrical,drc,lvs,routing`` (lines in
``signoff_wqe_fetch.txt``). Electrical, routing, LVS and DRC (54 of 270 windows) pass. Slack fails at
SS, setup -24.8 ps (95 of 16,349 endpoints, -0.60 ns in all) and one output, ``lkup_counted``, by
-10.3 ps. Hold passes, +18.3 ps at SS and +3.0 ps at FF, and setup at FF is
+53.0 ps.

- The worst 25 ends are the pointer SRAM inputs from ``cons_queue`` (``ce_in``, ``we_in``,
  ``addr_in``). The SRAM tap one leaf stage ahead of the registers takes those 20 to 35 ps from them.
  In the fetch, a tap from the leaf's input net (A above) would trade them for hold buffers on the
  SRAM inputs; we have not run it.
- The other ends are port paths into the pointer cache (``cons_queue``, ``cmt_*``) and the doorbell
  queue (``db_*``), and ``lkup_counted`` (above).
