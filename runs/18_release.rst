Release 1.2
===========

Release 1.2 carries the set hold rule of run 48 (row VR-13 of ``doc/design_review.rst``), the bank and die
of that run, and the floor stage of revisions A1 and B1 of run 49. Run 50 is ``make signoff`` on a clean
clone of 1b92c3d with an empty build folder, at six threads a tool and four jobs a sign-off run: it
rebuilt every level of revision A, revision B's ECO and the A1 and B1 ECOs to GDS, proved each ECO netlist
equal to its RTL, signed off the partitions and the four top revisions with the release bars and without
``--record``, ran the project's own checks of every revision and built the hand-off. ``signoff/pending``
was empty. It took 97 minutes and ended with::

  sign-off: 28 passed, 0 failed

.. list-table::
   :header-rows: 1
   :widths: 22 16 12 12 38

   * - Level
     - Verdict
     - Setup, SS
     - Hold, FF
     - Other figures
   * - ``wqe_bank``
     - SIGNOFF PASS, 28 checks
     - +20.1 ps
     - +5.4 ps
     - mutants 27 of 30, 15 of 20; record 26 of 26 in range
   * - ``wqe_fetch``
     - SIGNOFF PASS, 28 checks
     - +9.1 ps
     - +10.8 ps
     - mutants 26 of 30, 16 of 20; record 26 of 26 in range
   * - ``wqe_cache`` (revision A)
     - SIGNOFF PASS, 30 checks
     - +12.8 ps
     - +10.6 ps
     - die 118,027 um2; mutants 29 of 30, 19 of 20; levels 2 of 2, goals 4 of 4, record 27 of 27
   * - ``wqe_cache_rev_b``
     - SIGNOFF PASS, 31 checks
     - +4.4 ps
     - +4.1 ps
     - mutants 29 of 30, 19 of 20; goals 5 of 5, record 28 of 28
   * - ``wqe_cache_rev_a1``
     - SIGNOFF PASS, 31 checks
     - +10.9 ps
     - +10.6 ps
     - mutants 29 of 30, 19 of 20; goals 5 of 5, record 28 of 28
   * - ``wqe_cache_rev_b1``
     - SIGNOFF PASS, 31 checks
     - +9.6 ps
     - +3.1 ps
     - mutants 29 of 30, 19 of 20; goals 6 of 6, record 29 of 29

Every one of the 22 own checks passed (flat timing, scan shift, four states and interface margins of each
revision, the bench in four states, the floorplan check, the hand-off with its checks and the chip-top
timing), and so did the target checks of all four revisions. Flat timing at SS and FF:

=========  ===============  ============  ==========
Revision   Setup, SS        Hold, FF      Skew, SS
=========  ===============  ============  ==========
A          +13.9 ps         +10.1 ps      67.3 ps
B          +6.4 ps          +7.7 ps       67.9 ps
A1         +12.5 ps         +10.1 ps      67.7 ps
B1         +12.1 ps         +7.0 ps       68.1 ps
=========  ===============  ============  ==========

The final DEF of every level and revision equals, byte for byte, that of the work build on which runs 48
and 49 were recorded. The top's and revision B's mutant runs now catch 19 of 20 in control (18 in run
48), since ``stale_hold`` runs in bank 0 as well; survivors 30 and 97 are left.

Not run: the model check (``make model``, outside the release run) and the metal-only legs and pause
paths, which are review figures of earlier runs.
