Release 1.0
===========

Release 1.0 is commit 33efa97. Run 38 is ``make signoff`` on a clean clone of that commit with an empty
build folder, at six threads a tool and four jobs a sign-off run. It rebuilt every level of revision A
and revision B's ECO to GDS, signed off each level and revision B with the release bars, ran the
project's own checks of both revisions and built the hand-off. The last line of the run::

  sign-off: 18 passed, 0 failed

What ran
--------

The partitions were built side by side, and their sign-off runs went on in the background while the top
and revision B were built. The top's and revision B's sign-off runs then went side by side, with the
own checks and the hand-off beside them, and the target checks last. The run took 2 hours 18 minutes.

Every final GDS, DEF and netlist of the run, of both revisions and both partitions, is byte for byte the
one built for runs 33 to 37, and the top's final SPEF differs from that build's in its date line only.
The figures of those records therefore stand for this commit as well, and each figure below equals
theirs.

Results
-------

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
     - 67.49 mW, record 26 of 26 in range
   * - ``wqe_fetch``
     - SIGNOFF PASS, 28 checks
     - +11.7 ps
     - +10.5 ps
     - 55.0 mW, record 26 of 26 in range
   * - ``wqe_cache`` (revision A)
     - SIGNOFF PASS, 30 checks
     - +24.1 ps
     - +16.4 ps
     - 333.62 mW, levels 2 of 2, goals 4 of 4 (die 118,359 um2), record 27 of 27 in range
   * - ``wqe_cache_rev_b``
     - SIGNOFF PASS, 31 checks
     - +24.1 ps
     - +13.8 ps
     - frozen 5 of 5, goals 5 of 5 (409 of 1,500 added or moved), record 28 of 28 in range

The project's own checks passed, each with its failing case:

=====================================  ============================================================
Check                                  Result
=====================================  ============================================================
Flat timing, revision A                func +14.6 ps setup at SS, +10.1 ps hold at FF; shift +5,296.2 ps, +10.1 ps
Flat timing, revision B                func +14.6 ps, +10.1 ps; shift +5,296.2 ps, +10.1 ps
``clk`` skew, A / B                    64.0 / 69.7 ps and 63.6 / 70.6 ps at SS / FF
Scan shift                             all chains of each level, 28 at the top, both revisions
Four-state                             RTL, gates of both revisions, the bench's twelve runs
Floorplan, targets                     every target of both revisions (utilization, channels, aspect, SLVT share, bench, skew, revision B pins and instances)
Interface margins                      as in ``doc/margins.rst``
Hand-off                               both revisions; the written SDC times 100 of 100 endpoints as the project's, in each mode
Chip-top timing                        both corners pass, differences as in ``doc/integration.rst``
=====================================  ============================================================

Repeat on the landed commit
---------------------------

Run 39 is the same ``make signoff`` on a clean clone of e01f182, whose commits after 33efa97 change only
documents, records and messages, with sign-off version 1.6d. It ended with ``sign-off: 18 passed, 0
failed`` in 80 minutes. Every level and revision B gave SIGNOFF PASS with the release bars and the same
figures as recorded for run 38 (setup and hold to 0.1 ps, power, areas, placed cells and revision B's 409 added or
moved), each record in range.

Not checked
-----------

* Sign-off's DRC deck ran on the windows that it draws, 248 of the top's 1,240, as in every run.
* The kit has no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins and extracted no
  device, and the SRAMs' timing views are typical only. Sign-off's notes in each report list these and
  the other estimates.
