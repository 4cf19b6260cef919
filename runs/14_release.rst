Release 1.1
===========

Release 1.1 adds revisions A1 and B1, the host read pause as functional ECOs of revisions A and B
(``runs/13_pause.rst``). Each release run is ``make signoff`` on a clean clone with an empty build
folder, at six threads a tool and four jobs a sign-off run: it rebuilds every level of revision A,
revision B's ECO and the A1 and B1 ECOs to GDS, proves each ECO netlist equal to its RTL, signs off the
partitions and the four top revisions with the release bars and without ``--record``, runs the project's
own checks of every revision and builds the hand-off.

Run 42: the state of run 41
---------------------------

Run 42 is that run on a clean clone of 3ab1263, whose A1 and B1 scripts are those of run 41. It took 2
hours 20 minutes and ended with::

  sign-off: 27 passed, 1 failed

Every level and the four top revisions ended in SIGNOFF PASS with the release bars, each record in
range, and every own check passed but revision B1's targets, which missed as in run 41: 7.2 ps of flat
setup at SS against the 10 ps that A1 and B1 keep, and revision B's margins lost on ``rdreq_ready`` (29.9
ps), the completion inputs (7.4 ps), ``cons_ready`` (7.3 ps) and ``db_ready`` hold (6.0 ps). Revisions A
and B and every sign-off figure of A and B equal those of release 1.0 (run 38), and revisions A1 and B1
equal run 41. Trials 43a to 43h then ran on this build (``runs/13_pause.rst``).

Run 44: the first release run
-----------------------------

Run 44 is the same run on a clean clone of a915e59, whose A1 and B1 patch taps each base signal where the
replaced logic did (75494d3) and whose records of A1 and B1 were renewed for it (1aad13b). It took
2 hours 32 minutes and ended with::

  sign-off: 27 passed, 1 failed

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 12 40

   * - Level
     - Verdict
     - Setup, SS
     - Hold, FF
     - Other figures
   * - ``wqe_bank``
     - SIGNOFF PASS, 28 checks
     - +43.7 ps
     - +8.5 ps
     - record 26 of 26 in range
   * - ``wqe_fetch``
     - SIGNOFF PASS, 28 checks
     - +11.7 ps
     - +10.5 ps
     - record 26 of 26 in range
   * - ``wqe_cache`` (revision A)
     - SIGNOFF PASS, 30 checks
     - +24.1 ps
     - +16.4 ps
     - levels 2 of 2, goals 4 of 4, record 27 of 27 in range
   * - ``wqe_cache_rev_b``
     - SIGNOFF PASS, 31 checks
     - +24.1 ps
     - +13.8 ps
     - frozen 5 of 5, goals 5 of 5 (409 of 1,500 added or moved), record 28 of 28 in range
   * - ``wqe_cache_rev_a1``
     - SIGNOFF PASS, 31 checks
     - +22.2 ps
     - +16.2 ps
     - frozen 6 of 6, goals 5 of 5 (92 of 300 added or moved), record 28 of 28 in range
   * - ``wqe_cache_rev_b1``
     - SIGNOFF PASS, 31 checks
     - +24.1 ps
     - +11.7 ps
     - frozen 6 of 6, goals 6 of 6 (92 of 300 added or moved), record 29 of 29 in range

The own checks of every revision passed, each with its failing case, but revision B1's targets:

=====================================  ============================================================
Check                                  Result
=====================================  ============================================================
Flat timing, A / B                     func +14.6 ps setup at SS, +10.1 ps hold at FF, both
Flat timing, A1 / B1                   +14.6 / +10.1 ps and +11.2 / +10.1 ps
``clk`` skew                           A 64.0 / 69.7, B 63.6 / 70.6, A1 63.4 / 68.6, B1 64.9 / 71.5 ps at SS / FF
Equivalence                            revision B, A1 and B1 EQUIVALENT
Scan shift, four-state                 all 28 chains of each top revision; no control output unknown
Targets, A / B / A1                    every target passes
Targets, B1                            flat setup 11.2 ps passes; interface margins: ``rdreq_ready`` setup loses 25.9 ps and ``db_ready`` hold 5.6 ps of revision B's, where 5 ps may go (``signoff/pending``)
Hand-off                               four revisions; LEF abstracts of A1 and B1 equal those of A and B
Chip-top timing                        both corners pass
=====================================  ============================================================

The GDS, DEF and netlist of revisions A and B and of both partitions are byte for byte those of run 42,
and so are revision A1's and B1's those of trial 43f. Trials 45a to 45h then ran on this build
(``runs/13_pause.rst``).

Run 45: the second release run
------------------------------

Run 45 is the same run on a clean clone of 6f34596, whose A1 and B1 routing holds every clock wire but
the joined leaves' and whose routed repair keeps the base gates' sizes (e61caca), and whose margins of A1
and B1 count from their bases' reference registers (6f34596). It took 1 hour 48 minutes and ended with::

  sign-off: 26 passed, 2 failed

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 12 40

   * - Level
     - Verdict
     - Setup, SS
     - Hold, FF
     - Other figures
   * - ``wqe_bank``
     - SIGNOFF PASS, 28 checks
     - +43.7 ps
     - +8.5 ps
     - record 26 of 26 in range
   * - ``wqe_fetch``
     - SIGNOFF PASS, 28 checks
     - +11.7 ps
     - +10.5 ps
     - record 26 of 26 in range
   * - ``wqe_cache`` (revision A)
     - SIGNOFF PASS, 30 checks
     - +24.1 ps
     - +16.4 ps
     - levels 2 of 2, goals 4 of 4, record in range
   * - ``wqe_cache_rev_b``
     - SIGNOFF PASS, 31 checks
     - +24.1 ps
     - +13.8 ps
     - frozen, goals (409 of 1,500 added or moved), record in range
   * - ``wqe_cache_rev_a1``
     - SIGNOFF PASS, 31 checks
     - +21.0 ps
     - +16.7 ps
     - frozen 6 of 6, goals (93 of 300 added or moved), record in range
   * - ``wqe_cache_rev_b1``
     - SIGNOFF PASS, 31 checks
     - +20.0 ps
     - +14.5 ps
     - frozen 6 of 6, goals (93 of 300 added or moved), record in range

Every own check passed, each with its failing case, but the target checks of A1 and B1:

=====================================  ============================================================
Check                                  Result
=====================================  ============================================================
Flat timing, A / B                     func +14.6 ps setup at SS, +10.1 ps hold at FF, both
Flat timing, A1 / B1                   +14.6 / +10.1 ps, both
``clk`` skew                           A 64.0 / 69.7, B 63.6 / 70.6, A1 63.2 / 68.6, B1 62.4 / 69.6 ps at SS / FF
Equivalence                            revision B, A1 and B1 EQUIVALENT
Scan shift, four-state                 all 28 chains of each top revision; no control output unknown
Interface margins                      A, B, A1, B1 and the case with a missing reference register
Targets, A / B                         every target passes
Targets, A1                            every target but one margin: ``rdreq_ready`` hold at FF loses 5.5 ps of revision A's (78.6 ps left), where 5 ps may go
Targets, B1                            every target but one margin: ``rdreq_ready`` setup at SS loses 5.8 ps of revision B's (31.3 ps left)
Hand-off                               four revisions; LEF abstracts of A1 and B1 equal those of A and B
Chip-top timing                        both corners pass
=====================================  ============================================================

The GDS, DEF and netlist of revisions A and B and of both partitions are byte for byte those of runs 42
and 44, and revision A1's and B1's those of trial 45e. The A1 and B1 records of ``runs/signoff.csv``
(1aad13b) stayed in range, so they were not renewed.

Run 46: release 1.1
-------------------

Run 46 is the same run on a clean clone of 350671f, whose A1 and B1 ECO holds every base gate and base
net, keeps the wires of the base nets that only gain or lose loads and takes new gates on a port's hold
path back towards synthesis's threshold voltage (30a235e), and whose A1 and B1 records were renewed for it
(350671f). It took 1 hour 38 minutes and ended with::

  sign-off: 28 passed, 0 failed

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 12 40

   * - Level
     - Verdict
     - Setup, SS
     - Hold, FF
     - Other figures
   * - ``wqe_bank``
     - SIGNOFF PASS, 28 checks
     - +43.7 ps
     - +8.5 ps
     - record 26 of 26 in range
   * - ``wqe_fetch``
     - SIGNOFF PASS, 28 checks
     - +11.7 ps
     - +10.5 ps
     - record 26 of 26 in range
   * - ``wqe_cache`` (revision A)
     - SIGNOFF PASS, 30 checks
     - +24.1 ps
     - +16.4 ps
     - levels 2 of 2, goals 4 of 4, record in range
   * - ``wqe_cache_rev_b``
     - SIGNOFF PASS, 31 checks
     - +24.1 ps
     - +13.8 ps
     - frozen, goals (409 of 1,500 added or moved), record in range
   * - ``wqe_cache_rev_a1``
     - SIGNOFF PASS, 31 checks
     - +22.4 ps
     - +16.4 ps
     - frozen 6 of 6, goals (112 of 300 added or moved), record in range
   * - ``wqe_cache_rev_b1``
     - SIGNOFF PASS, 31 checks
     - +18.8 ps
     - +14.5 ps
     - frozen 6 of 6, goals (113 of 300 added or moved), record in range

Every own check passed, each with its failing case:

=====================================  ============================================================
Check                                  Result
=====================================  ============================================================
Flat timing, A / B                     func +14.6 ps setup at SS, +10.1 ps hold at FF, both
Flat timing, A1 / B1                   +14.6 / +10.1 ps, both
``clk`` skew                           A 64.0 / 69.7, B 63.6 / 70.6, A1 63.3 / 68.5, B1 62.4 / 69.6 ps at SS / FF
Equivalence                            revision B, A1 and B1 EQUIVALENT
Scan shift, four-state                 all 28 chains of each top revision; no control output unknown
Interface margins                      A, B, A1, B1 and the case with a missing reference register
Targets, A / B                         every target passes
Targets, A1                            every target passes; at most 4.0 ps of a margin lost against A (``rdreq_ready`` hold at FF, 80.1 ps left)
Targets, B1                            every target passes; at most 3.8 ps lost against B (``rdreq_ready`` setup at SS, 33.3 ps left)
Hand-off                               four revisions; LEF abstracts of A1 and B1 equal those of A and B
Chip-top timing                        both corners pass
=====================================  ============================================================

The GDS, DEF and netlist of revisions A and B and of both partitions are byte for byte those of runs 42,
44 and 45, and revision A1's and B1's those of trial 46i, whose records 350671f wrote with ``make
signoff-wqe_cache_rev_a1 SIGNOFF_FLAGS=--record`` and ``-rev_b1`` (both SIGNOFF PASS, 30 checks and the
record written). ``runs/signoff_wqe_cache_rev_a1.txt`` and ``-rev_b1.txt`` are this run's excerpts.
