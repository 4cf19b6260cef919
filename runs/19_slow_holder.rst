Set hold of a queue that the round robin reaches seldom
=======================================================

A bank's set hold ended 512 cycles after the holding queue's last marked reservation, and a waiting queue's
reservation is marked only on every eighth deny. With seven ready queues denied in turn in another bank,
the round robin reached the holder every 88 cycles, so each hold lapsed between two marked requests while
the holder's consumer still asked. The victim, ready again since its flush, then took the two free ways,
and the holder was never fetched (row VR-14 of ``doc/design_review.rst``). Run 51 is the RTL mend, the new
layouts of every level and revision that it asks for, and one sign-off run of each level with
``--record`` on the work build of a67e747, with the project's own checks of every revision beside them.

RTL and bench
-------------

The fetch partition now sends ``lkup_empty`` with the lookup registers of C2, for a consume that found its
queue enabled, not flushing and with ``FI = CI``, whose slot no flush lookup took. ``lkup_queue``,
``lkup_index`` and ``lkup_set`` name the queue and its next line, and every bank reads them. A bank
registers them and restarts the hold's count of 512 cycles only when the queue is the holder and the line
lies in the held set of that bank. Marked requests no longer restart it.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Case
     - Release 1.2's RTL
     - Run 51's RTL
   * - ``slow_holder``: queue 66 asked for in every cycle
     - no host read in 2,773 cycles, 250 denies, 2 flushes, each victim read again once (fails, both
       simulators)
     - read 1,372 cycles after its doorbell (bound 2,504), 131 denies, 2 flushes
   * - ``stale_hold``, third case: holder disabled and enabled at an index in another bank, still asked
     - passes
     - waiter read 368 cycles after its doorbell (bound 1,124); with the consumes keyed on the queue
       alone it fails (no read in 1,393 cycles, 126 denies)
   * - ``stale_hold`` in bank 3 and bank 0
     - 550 cycles (bound 1,124)
     - 571 and 560 cycles

Before the layout ran, the change was read by a reader who had no part in it, who ran the cases as
directed simulations. That reading found the moved holder (VR-15), which the first version kept for good
(no read of a waiting queue in 30,000 cycles), and that a consumer asking less often than once in 512
cycles still loses its hold (VR-16, listed, no fix). Every bench run passes in Verilator and in the
simulator's four states, on revision A's RTL and on the patched copy of A1 and B1. The pause patch was
rebased on the new ``design.json`` and bench names.

Layout trials
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 16 42 34

   * - Trial
     - Level
     - Change and cause
     - Result
   * - 51a
     - ``wqe_fetch``
     - The new RTL on release 1.2's flow. The partition placed differently, and the ``trk_hit`` register
       sat 146 um from its south pin, with three inverters and a port buffer after it.
     - Flow's final -24.6 ps over 60 endpoints (release 1.2's RTL: -2.4 ps, which sign-off read at
       +9.1): the tracker answers -21.6 ps, and the lookup and doorbell registers.
   * - 51b
     - ``wqe_fetch``
     - ``trk_hit``, ``trk_bank``, ``trk_set`` and ``trk_way`` join the registers that stand at their pins.
     - Flow's final +7.9 ps; sign-off +12.9 ps setup, +10.9 ps hold.
   * - 51c
     - ``wqe_cache``
     - The top on 51b.
     - The routed repair left one short on M3 between ``_06376_`` and ``net19384``, and the stage failed.
   * - 51d
     - ``wqe_cache``
     - The nets that the router's markers name after the routed repair lose their wires and are routed
       again, up to three times.
     - Two nets routed clean in 4 s; top +36.9 ps setup and +20.1 ps hold at the flow's final.

   * - 51e
     - revisions A1, B1
     - The pause ECO of release 1.2 on the new A and B.
     - Sign-off passed, but the interface check failed: A1's scan outputs lost 14.7 ps of setup (the
       router laid three base nets of ``scan_out[16]``'s chain 1 to 1.6 fF longer) and B1's
       ``rdreq_ready`` 28.1 ps (its path to ``rdreq_valid`` runs through the new logic). The ECO's timing
       on the partitions' views read neither.
   * - 51f
     - revisions A1, B1
     - The base nets of every port path under 100 ps, and then under 70 ps, held while routing (193 and
       84 nets).
     - The route stage missed setup in the ECO's timing, -1.6 and -8.4 ps on A1; undone.
   * - 51g
     - revisions A1, B1
     - The worst path of each bus held while routing.
     - A1 routed at +2.5 ps; B1 missed by 5.2 ps on the reset path of ``pause_rd``; undone.
   * - 51h
     - revisions A1, B1
     - The floor stage times the base flat once and gives each bus whose worst port lost more than 4 ps
       the floor's steps on that port's path; a fast buffer steps to the next fast one; those nets are
       routed again at twice the spacing.
     - The long scan nets routed at twice the spacing took 16 ps from A1's ``scan_in[16]`` and 38 ps from
       B1's ``scan_out[17]``.
   * - 51i
     - revisions A1, B1
     - As 51h, with the nets of port changes routed at the layers' own spacing.
     - Every interface within 5 ps (at most 3.3 ps on A1 and 3.8 ps on B1); sign-off failed the slew
       limit on 5 and 8 pins (B1 up to 495 ps behind a BUFx2 tap of the ECO).
   * - 51j
     - revisions A1, B1
     - Each floor round that applies changes also sizes up the drivers of nets over the slew limit.
     - A1: every interface within 5 ps, one pin 8 ps over the slew limit. B1: ``rdreq_ready`` 6.1 ps
       and the scan inputs 5.6 ps under revision B's, over the bound of 5.

The changes of 51b, 51d, 51i and 51j are in the flow. The bank is 89.424 x 181.440 um at 53.55% (one site wider,
for 61 more synthesized cells), so the die is 301.374 x 391.770 um, 118,069 um2. No ECO script or patch
became unneeded, so none moved out of the build.

Sign-off and checks
-------------------

Each level was signed off once with ``--record`` on the work build (``runs/signoff_*.txt``): the
partitions, A and B on the layouts of a67e747, A1 and B1 on those of the floor stage of 51j. A first set of
A1's and B1's runs, on the ECO of 51e, was stopped once the interface check had failed.

.. list-table::
   :header-rows: 1
   :widths: 20 24 12 12 32

   * - Level
     - Verdict
     - Setup, SS
     - Hold, FF
     - Other figures
   * - ``wqe_bank``
     - SIGNOFF PASS, 27 checks
     - +34.4 ps
     - +9.9 ps
     - 89.424 x 181.440 um, mutants 27 of 30, 15 of 20
   * - ``wqe_fetch``
     - SIGNOFF PASS, 27 checks
     - +12.9 ps
     - +10.9 ps
     - mutants 26 of 30, 16 of 20
   * - ``wqe_cache``
     - SIGNOFF PASS, 29 checks
     - +19.7 ps
     - +12.8 ps
     - die 118,069 um2; mutants 29 of 30, 19 of 20
   * - revision B
     - SIGNOFF PASS, 30 checks
     - +16.9 ps
     - +9.3 ps
     - 360 added or moved of 1,500
   * - revision A1
     - SIGNOFF FAIL, 29 of 30 checks (electrical: one slew pin, 0.328 ns)
     - +10.0 ps
     - +12.7 ps
     - 157 added or moved of 300
   * - revision B1
     - SIGNOFF PASS, 30 checks
     - +12.1 ps
     - +9.6 ps
     - 170 added or moved of 300

The project's own checks ran on the same layouts. Flat timing: A +12.7 ps setup at SS and +10.0 ps hold at
FF, B +12.7 and +9.1, A1 +12.6 and +10.0, B1 +12.7 and +9.7, with ``clk`` skew of 55.8 to 57.2 ps at SS.
The scan shift through every chain, the four-state runs, the bench in four states, the interface margins
of A and B, the hand-off with its checks, the chip-top timing and the target checks of A, B and A1 pass,
and so do the equivalence proofs of B, A1 and B1. Two own checks failed and were mended in the flow: the
floorplan check, on the bank's chains of 1,206 and 1,207 flops against 1,200 (the bank's limit is now
1,250, since a fourth chain would change every bank's ports), and the hand-off's bad-input case, whose
budget copy 30 ps larger no longer reached the 100 worst endpoints (now 100 ps larger). Neither was run
again as part of a whole ``make signoff``. The target check of B1 fails on the interface bound (6.1 ps on
``rdreq_ready``, 5.6 ps on the scan inputs), and A1's sign-off on one slew pin; both stand in
``signoff/pending``.

Not run: ``make signoff`` on a clean clone with the release bars, ``make pause-paths`` and the metal-only
legs on these layouts, and ``make model`` (the message model's notes changed, not its rules).
