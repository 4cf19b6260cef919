Revisions A1 and B1: the host read pause as a functional ECO
============================================================

Revisions A1 and B1 add the host read pause (``doc/interface.rst``) to revisions A and B as a
functional ECO on each released final top, with the clock tree frozen but for the new registers' clock
pins and at most 300 cells added or moved. The RTL, bench and model are revision A's with
``eco/pause.patch``; the partitions do not change (``eco/README.rst``). Runs 40 and 41 are on the build of
release 1.0, whose revision A and B finals the ECO runs left byte for byte as run 39 built them.

What the change needed
----------------------

The patched synthesis differs from revision A's top in six registers: ``rdreq_valid``,
``fetch_rdreq_ready``, ``done_rdata[0]`` and ``done_rdata[1]`` change their next state, and
``pause_rd`` and ``rdreq_held`` are new. A metal-only change was ruled out first from the final layouts
(``make metal-only-legs``, PR-5 in ``doc/design_review.rst``): the spares of the ECO region are 412 to
444 um of wire from the register block.

Trials
------

Each trial ran the ECO stages of revision A1 (B1 where named) on revision A's final top. The patch and
stage scripts changed between them as the last column says; each fix came from the failing paths or
reports of the trial before it.

===  ===========================================  ==========================================================
Run  Result                                       Cause and fix that followed
===  ===========================================  ==========================================================
40a  route -70.0 ps at SS (``rdreq_held``)        Both new registers in spare flops. The patch took each
                                                  base net of the right value nearest the spare, and the
                                                  reset came through a 12-stage buffer chain (800 ps). The
                                                  patch now takes the earliest net by logic depth and
                                                  distance.
40b  route -50.3 ps (``rdreq_ready`` to           The spare flop is 98 um from the port registers, and the
     ``rdreq_held``)                              ``rdreq_ready`` path had 35 ps. ``rdreq_held`` joins the
                                                  clock leaf and scan chain of ``rdreq_valid`` beside it.
40c  route -21.8 ps (``fetch_rdreq_ready``)       The base inverter on ``rdreq_ready`` (INVx1) was held
                                                  and took the new loads, 98 ps where it had 25. The base
                                                  gates that drive the patch's nets may now be resized.
40d  routed +29.6 ps; check: clock arrival        ``pause_rd`` in a spare flop took 400 um of wire each way
     moved 8.7 ps (completion buffer register)    through the center column, and the router moved 42 clock
                                                  nets. ``pause_rd`` joins the leaf of ``done_rdata[0]``.
40e  routed +24.5 ps; clock 4.6 ps (A1), 8.6 ps   Sign-off's equivalence found ``done_rdata[0]`` and
     (B1)                                         ``pause_rd`` differing from the synthesis: a base net of
                                                  wide logic had matched a new net on every pattern. The
                                                  patch then took only register, port and partition nets.
40f  route -196 ps (A1); clock 20 ps (B1)         Without the base's ``rdreq_ready`` tree the copy tapped
                                                  the pin's net 200 um away, and 43 new nets on M6 and M7
                                                  moved the clock trunk. Base nets of at most six
                                                  variables are taken again, ports last, and only nets over
                                                  150 um go on M6 and M7.
40g  routed +29.5 ps (A1), +27.4 ps (B1); clock   Sign-off's equivalence still found ``pause_rd`` different:
     3.3 ps                                       its next state, a wide function, had matched the narrower
                                                  reset net on every pattern. A base net now stands for a
                                                  new one only with the same variables.
40h  A1 ``rdreq_ready`` margin -8.9 ps; B1 clock  A buffer on each base net that the new logic reads, beside
     6.7 ps                                       its driver. Legalization put some of them 30 um away, and
                                                  A1 lost margin it had kept; the buffers were taken out.
40i  A1 clock 5.5 ps; B1 clock 13.1 ps            The repairs' setup margin raised from 30 to 60 ps, so that
                                                  they work on the ``rdreq_ready`` paths, which the router
                                                  reads 24 ps better than flat timing on revision B. The
                                                  repairs changed more and moved the clock trunk; not kept.
40j  A1 passes; B1 route -2.1 ps                  No base gate resized. A1 kept its margins, B1 missed.
41   A1 passes every check; B1 misses its         Sign-off equivalence passes on both revisions; the state
     margins (below)                              of run 40g, with the same-variables rule.
===  ===========================================  ==========================================================

Runs 40h to 40j ran the ECO stages in a scratch folder with the changed script or setting, and were not
kept.

Trials on revision B1's misses
------------------------------

Run 42 is ``make signoff`` on a clean clone of 3ab1263, the state of run 41 (``runs/14_release.rst``).
Trials 43a to 43h ran the ECO stages of both revisions and their own checks on run 42's build of
revisions A and B, one change at a time, each from the paths of the trial before it. Only 43f was kept.

===  =============================================  ========================================================
Run  Result                                         Cause and change that followed
===  =============================================  ========================================================
43a  A1 passes; B1 flat setup 7.2 ps, router view   Each ECO stage also timed the ports from the top
     14.5 ps                                        register nearest the base's flat mean clock arrival,
                                                    the worse of the two references holding. The router's
                                                    view came 17 ps nearer flat timing, but 7 ps stayed:
                                                    flat timing's reference register lies inside a
                                                    partition, and its clock path shares a different part
                                                    of the trunk with the capturing register.
43b  B1 flat setup 14.6 ps; margins lost: 10.5 ps   With 43a, each base net routed again that spans more
     ``rdreq_ready``, 10.1 ps completion inputs,    than 40 um kept to M5 to M7. The ready net ahead of
     7.7 ps ``cons_ready``, 14.4 and 6.8 ps of      ``rebuffer7655`` (64 um) had come back in jogs on M5,
     ``rdreq_ready`` and ``db_ready`` hold; A1      13.1 to 21.7 fF. A1 lost the margins it had kept.
     loses 7.5 ps setup and 10.2 ps hold on
     ``rdreq_ready``
43c  A1 route -0.6 ps at SS on a base path          With 43b, every net routed again at twice the spacing,
                                                    against the coupling onto the completion inputs' nets
                                                    (0.5 to 1.3 fF each). A base path outside the ECO's
                                                    nets fell to -0.6 ps; not examined further.
43d  B1 clock arrival moved 5.1 ps (check fails)    With 43b, each port's second delays tightened so that
                                                    the repairs keep its base slack within 4 ps. The
                                                    routed repair added 46 buffers and moved 31 clock
                                                    nets' wires.
43e  pause_rd route -58 ps                          On the state of run 42, the patch took each base
                                                    signal where the changed registers' base cones tapped
                                                    it, nearest a register's data pin. The pause
                                                    register's cone, new, took late nets of the read data
                                                    cone. Each changed register now prefers its own cone,
                                                    and a new register takes the earliest copy.
43f  A1 passes every check; B1 flat setup 11.2      ``fetch_rdreq_ready``'s new logic taps the buffered
     ps, loses 25.9 ps on ``rdreq_ready`` and 5.6   ready net beside the port registers, where its base
     ps of ``db_ready`` hold                        logic did. B1's repair sized ``rebuffer7655`` up
                                                    (BUFx6f to BUFx12f) for the new loads, so the net ahead
                                                    of it was routed again in jogs on M5 (13.1 to 20.1 fF).
                                                    Kept (75494d3).
43g  B1 clock arrival moved 10.3 ps                 With 43f, the base nets routed again on M5 to M7 as in
                                                    43b: 38 clock nets' wires moved.
43h  B1 router view 9.6 ps, clock 5.0 ps; A1 loses  With 43f, a base gate with an input net over 40 um kept
     13.1 ps setup on ``rdreq_ready``               its size. The repair buffered the new loads instead,
                                                    further from the port registers.
===  =============================================  ========================================================

Of ``db_ready``'s hold loss on revision B1, 4.2 ps is the reconvergence credit of the reference register:
the constraints count the port delays from the register nearest the mean clock arrival
(``at_mean_arrival``), and the ECO's few picoseconds of clock change made that a register of another
bank, whose clock path leaves the launching register's two trunk stages earlier. ``cons_ready``'s loss in
43b is the same: 6.5 of its 7.7 ps. No ECO can hold those figures still; they move with any change of the
clock arrivals.

Trials on the routing and the margins
-------------------------------------

Trials 45a to 45h ran the ECO stages of both revisions and their own checks on the build of release run
44, one change at a time, each from the paths or reports of the trial before it. 45a and 45e were kept
(e61caca), with the margins counted from the base's reference registers (6f34596); run 45 is the release
run on them (``runs/14_release.rst``). The losses are against the base's margins, counted from the
base's reference registers from 45e on.

===  =============================================  ========================================================
Run  Result                                         Cause and change that followed
===  =============================================  ========================================================
45a  B1 router view ``rdreq_ready`` 49.5 ps (30.6   The routed repair sizes only the new cells and the base
     in run 44); B1 check: a clock arrival moved    gates that the placement repair sized, so
     5.6 ps                                         ``rebuffer7655`` keeps BUFx6f and the 64 um net ahead of
                                                    it keeps its base route. The router laid the wire from
                                                    the root buffer of the completion FIFO's gated tree
                                                    again, longer (+6.0 ps in that stage). Kept.
45b  2 clock nets rewired, but arrivals moved by    With 45a, each clock net that keeps its connections is
     up to 39 ps                                    held while the router runs: its wire stands as special
                                                    wires and is attached again after. The router keeps
                                                    only the layer's spacing from a special wire, not the
                                                    tree's double spacing: 148 um of moved signal nets ran
                                                    beside two trunks at the least spacing (17 um on
                                                    revision B), ``clknet_2_0_0_clk`` 20.4 to 28.3 fF.
45c  740 (B1) and 804 (A1) router violations        The held segments widened by the rule's extra spacing:
                                                    the widened shapes break the width table, rectangles
                                                    only and minimum width rules.
45d  120 router violations (B1); the router         Every net that keeps its wire held, so that only the
     stopped without pin access (A1)                taken-up nets are routed: no room for them.
45e  0 router violations, 2 clock nets rewired,     The held clock wires of 45b, with a routing blockage
     arrivals within 1.9 (B1) and 2.2 ps (A1);      beside each segment on M4 and above of a net under the
     B1 ``rdreq_ready`` setup 31.5 ps, own          double-spacing rule, one spacing off the wire and as
     reference registers: ``cons_ready`` setup      wide as the rule's extra spacing. Kept. Counted from
     loses 6.7 ps, ``db_ready`` hold 4.9 ps         the registers that the base's run took, ``cons_ready``
                                                    loses 0.0 ps and ``db_ready`` 0.1 ps: the rest is the
                                                    reference registers' reconvergence credit (PR-12). The
                                                    margins of A1 and B1 are now counted so: A1 loses 5.5
                                                    ps of ``rdreq_ready`` hold at FF, B1 5.8 ps of its
                                                    setup at SS.
45f  A1 loses 13.7 ps of ``rdreq_ready`` hold, B1   The gate that drives a changed register's data pin in
     9.2 ps; B1 setup loss 5.8 ps                   place of a base gate took that gate's place, beside the
                                                    port registers: the hold path shortened. Not kept.
45g  B1 loses 11.9 ps of ``rdreq_ready`` setup, A1  Both repairs kept each cell's threshold voltage, so that
     16.3 ps, and 7.2 ps of the completion inputs   the new gate after ``rebuffer7655`` kept synthesis's RVT
                                                    (the repair makes it SLVT): the repairs then sized and
                                                    buffered more. Not kept.
45h  A1 keeps its ``rdreq_ready`` hold, but flat    A new cell reads a base signal with under 50 ps of setup
     setup at SS is 8.9 ps                          at SS on the base through a BUFx2 of its own at the
                                                    signal's driver. Only A1's ready net qualified (39.5 ps;
                                                    B1's has more); the buffer's delay took the
                                                    ``rdreq_ready`` path to ``fetch_rdreq_ready`` under
                                                    10 ps. Not kept.
===  =============================================  ========================================================

After these trials, in run 45, both remaining losses were on the ``rdreq_ready`` paths that the new logic
joins. On A1 the hold path to ``fetch_rdreq_ready`` ran through the new AO32x1 after ``rebuffer7655``,
23.3 ps at FF where the base's OA211x2 took 31.2 ps, and the data pin's slower slew lowered the register's
hold time by 1.0 ps; its setup at SS kept 21.4 of revision A's 24.7 ps, so the new gate traded 3.3 ps of
setup for 5.5 ps of hold on the same input (45g, 45h). On B1 the ready net after ``rebuffer7655`` gained
the new gate 30 um from its other loads and was routed again: the AND2x4 after it took 2.6 ps more, and
the clocks of the reference and capturing registers arrived 2.1 and 1.2 ps later than on revision B,
through the trunk's new neighbours.

Trials on the base nets and port hold
-------------------------------------

Trials 46a to 46i ran the ECO stages of both revisions and their own checks on the build of release run
45, each from the paths of the trial before it. 46i was kept (30a235e), and run 46 is the release run on
it (``runs/14_release.rst``). Losses are against the base's margins, counted from the base's reference
registers.

===  =============================================  ========================================================
Run  Result                                         Cause and change that followed
===  =============================================  ========================================================
46a  A1 loses 5.0 ps of ``rdreq_ready`` hold; B1    Power recovery after the setup repair, and each base
     12.7 ps of ``rdreq_ready`` setup and 12.8 ps   net routed again kept on M6 and M7 where its base wire
     of the completion inputs'                      ran mostly there. The ready net after ``rebuffer7655``
                                                    came back as a staircase of M7 and M6 (56 um, 16.9 fF
                                                    with ``_18497_`` sized to INVx4), and the completion
                                                    inputs' nets gained neighbours. Power recovery left the
                                                    AO32x1 SLVT. Not kept.
46b  B1 ``rdreq_ready`` setup 2.6 ps                The placement repair held every base gate, and the
                                                    routing kept the wire of each base net that only gains
                                                    loads or loses those of removed cells. The inverter
                                                    ``_18497_``, held at INVx1, then drove the 77 um new
                                                    wire to the pause logic (120 ps). Not kept as it was.
46c  B1 loses 6.6 ps of ``rdreq_ready`` setup, A1   With 46b, new loads more than 10 um beyond a base
     9.0 ps of its hold                             net's pins hang on a tap buffer beside its driver (13
                                                    taps). The ready net keeps its wire; the tap net of
                                                    ``_11188_`` runs beside the AO33x2 output on the
                                                    ``rdreq_tag`` path (+0.5 fF). On A1 the routed repair
                                                    buffered the ready net again (``rebuffer76932`` took
                                                    four base loads), so the AO32x1 saw a lighter net.
46d  B1 loses 5.1 ps of setup, A1 6.7 ps of hold    With 46c, no base net is buffered again, and each new
                                                    cell whose own worst hold path at FF starts at a port
                                                    steps back towards synthesis's threshold voltage while
                                                    its paths keep 30 ps at SS. The AO32x1's worst hold
                                                    path starts at a register, so it was not taken.
46e  B1 loses 5.4 ps of setup, A1 6.7 ps of hold    Any hold path from an input port qualifies. The routed
                                                    repair sized the AO32x1 (x2), so the ready net was
                                                    routed again (M5, 29 um); the step back was refused,
                                                    its paths short of 30 ps on the wires before the last
                                                    routing.
46f  A1 passes (hold 80.1 ps, 4.0 lost); B1 loses   New cells on base nets keep their size in the routed
     5.4 ps on a new path                           repair; the step back keeps 20 ps. B1's worst
                                                    ``rdreq_ready`` path is now the pause's, through the
                                                    tap buffer and two LVT gates into ``rdreq_valid``,
                                                    which the routed repair could no longer change.
46g  A1 flat setup 3.6 ps, hold 6.5 ps lost; B1     A pass of threshold voltage swaps alone on the new
     hold 5.7 ps lost                               cells on base nets, and the step back only for a port
                                                    that lost more than 2 ps of hold against the base. The
                                                    step back still ran before the last routing: on its
                                                    wires it refused the AO32x1, and the routing differed
                                                    (a base net on a ``cpl_fifo`` to bank path, 57 to
                                                    86 um).
46h  A1 passes; B1 loses 3.8 ps of setup and 5.7    The step back runs on the routed database, on
     ps of hold                                     extracted wires, along the port's worst hold path, one
                                                    cell and one flavor at a time; a swap between flavors
                                                    changes no pin. B1's AO32x1 stayed SLVT: LVT left its
                                                    paths 19.7 ps, under the 20 ps kept.
46i  A1 and B1 pass every own check: at most 4.0    The step back keeps 15 ps: the 10 ps of the flat check
     and 3.8 ps lost                                and 5 ps for the difference between the stage's timing,
                                                    with the partitions' views, and flat timing. Kept.
===  =============================================  ========================================================

What the ECO changed
--------------------

The patch of both revisions changes the next state of ``rdreq_valid``, ``fetch_rdreq_ready``,
``done_rdata[0]`` and ``done_rdata[1]`` and adds ``pause_rd`` and ``rdreq_held``. Since 75494d3 it copies
61 cells from the synthesis (46 in run 41), two of them the new scan flops: ``rdreq_held`` beside
``rdreq_valid`` on ``clknet_leaf_11_clk``, ahead of it in chain 22, and ``pause_rd`` beside
``done_rdata[0]`` on ``clknet_leaf_37_clk``, ahead of it in chain 25. The hand-off scan chain map lists
both. A changed register's cone taps each base signal where its base logic did, so a signal that two
cones read at different places is copied once for each. Since 30a235e the repairs add buffers on the new
nets only: no base gate is sized or moved and no base net buffered again, new loads far from a base net
take a tap buffer beside its driver, and a base net that only gains or loses loads keeps its wire. Until
then the repairs resized the base gates that drive the new nets.

Counts against each base (``reports/eco_final.eco``, and sign-off's frozen check), in release run 46,
in run 45 before the ECO held the base gates and nets, in run 44 before the routing held the clock wires
and the routed repair the base sizes, and in run 41 before the tap change:

========  =====  =====  ===============  =======  =======  ================================  ======
Revision  Added  Moved  Added and moved  Resized  Removed  Clock arrivals against base       Run
========  =====  =====  ===============  =======  =======  ================================  ======
A1        112    0      112 (of 300)     0        14       within 1.6 ps, 2.7 ps on leaves    46
B1        113    0      113 (of 300)     0        14       within 1.7 ps, 2.7 ps on leaves    46
A1        89     4      93 (of 300)      14       14       within 2.2 ps, 3.3 ps on leaves    45
B1        89     4      93 (of 300)      14       14       within 1.9 ps, 2.7 ps on leaves    45
A1        88     4      92 (of 300)      15       14       within 2.6 ps, 3.2 ps on leaves    44
B1        88     4      92 (of 300)      16       14       within 3.3 ps, 2.5 ps on leaves    44
A1        85     4      89 (of 300)      13       19       within 3.9 ps, 4.5 ps on leaves    41
B1        77     3      80 (of 300)      8        19       within 4.1 ps, 3.2 ps on leaves    41
========  =====  =====  ===============  =======  =======  ================================  ======

No clock cell was added, moved or resized, and no partition changed. The two new registers join existing
leaves, which sign-off's frozen check allows by name. In run 45 the router held every clock wire but
those of the two joined leaves; in run 44 it moved the wires of 36 clock nets on A1 and 30 on B1 to make
way. The long new nets run on M6 and M7 over the partitions. The ECOs leave revisions A's and B's finals as
they were built (the same SHA-1 in runs 42, 44 and 45).

Results
-------

Both ECO netlists are equivalent to the patched RTL (``make equivalence-wqe_cache_rev_a1``, ``-rev_b1``,
EQUIVALENT), and revision A's final netlist against the patched RTL is not (NOT-EQUIVALENT), as it must
be. Sign-off gives A1 +22.4 ps of setup at SS and +16.4 ps of hold at FF, B1 +18.8 ps and +14.5 ps (run 45:
+21.0 and +16.7 ps, +20.0 and +14.5 ps). The own checks, in release runs 46 and 45, with the margins
counted from the base's reference registers:

=========================================  ==================  ==================  ==================
Check                                      Revision A1         Revision B1         A1 / B1 in run 45
=========================================  ==================  ==================  ==================
Flat setup at SS, func (at least 10 ps)    +14.6 ps            +14.6 ps            +14.6 / +14.6 ps
Flat hold at FF, func                      +10.1 ps            +10.1 ps            +10.1 / +10.1 ps
``clk`` skew across the hierarchy (SS/FF)  63.3 / 68.5 ps      62.4 / 69.6 ps      63.2 / 68.6, 62.4 / 69.6
Scan shift                                 28 chains pass      28 chains pass      28 chains pass
Four states from X on the gates            no control unknown  no control unknown  no control unknown
Most margin lost against the base          4.0 ps              3.8 ps              5.5 / 5.8 ps
LEF abstract against the base              equal               equal               equal
=========================================  ==================  ==================  ==================

Every own check of both revisions passes in run 46, and ``signoff/pending`` is empty. A1's largest loss
is ``rdreq_ready``'s hold at FF, 80.1 of revision A's 84.1 ps, through the new AO32x1, now LVT, ahead of
``fetch_rdreq_ready``; B1's is ``rdreq_ready``'s setup at SS, 33.3 of revision B's 37.1 ps, where the
ready net after ``rebuffer7655`` keeps its base wire with a branch to the new gate (PR-14 in
``doc/design_review.rst``). The next losses are B1's completion inputs (setup 27.2 of 30.9 ps, 3.7 ps)
and ``rdreq_ready``'s hold on B1 (78.8 of 82.1 ps, 3.3 ps).

Weaknesses that stand, none failing a check:

* What is left under the 5 ps bound is thin: 1.0 ps on A1's ``rdreq_ready`` hold and 1.2 ps on B1's
  ``rdreq_ready`` setup. The router's result moves with any change of its input (trial 46g routed a base
  net of a ``cpl_fifo`` to bank path again, 57 to 86 um, and A1's flat setup fell to 3.6 ps), so a later
  ECO on these tops has to be judged on trial runs of its own.
* The pause's port path into ``fetch_rdreq_ready`` keeps 24.8 ps (A1) and 18.6 ps (B1) of flat setup at
  SS, against about 90 ps on A and B, since its AO32x1 is LVT for the port's hold at FF.
* A kept base wire that led to a removed cell's pin stays as a stub. The router reported no violation and
  sign-off's DRC and LVS pass, but no check of the project looks for such stubs.
* The tap reach of 10 um, the 2 ps of hold loss that starts the step back and the 15 ps that it keeps
  come from trials 46c to 46i (``flow/wqe_cache/eco_pause/settings.tcl``).
