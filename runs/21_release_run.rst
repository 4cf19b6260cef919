Release run on the set hold of run 52
=====================================

Run 53 is ``make signoff`` on a clean clone of 9eed564 with an empty build folder and an empty
``signoff/pending``, at six threads a tool and four jobs a sign-off run, started at 22:10 on 2026-12-25.
It rebuilds every level of revision A, revision B's ECO and the A1 and B1 ECOs to GDS, proves each ECO
netlist equal to its RTL, signs off the partitions and the four top revisions with the release bars and
without ``--record``, two tops at a time, runs the project's own checks of every revision and builds the
hand-off. The later commits of main change only documents and records.

This record was written while the run went on, at 00:05 on 2026-12-26, 115 minutes in: the builds,
proofs, partition sign-offs and own checks had ended, the sign-off of revisions A and B was in its last
checks (design rule check and mutants), and that of A1 and B1 and the target checks had not started. The
run gives no tally yet, so it does not sign main off.

.. list-table::
   :header-rows: 1
   :widths: 22 26 12 12 28

   * - Level
     - Verdict
     - Setup, SS
     - Hold, FF
     - Other figures
   * - ``wqe_bank``
     - SIGNOFF PASS, 28 checks
     - +15.9 ps
     - +10.2 ps
     - record 26 of 26 in range
   * - ``wqe_fetch``
     - SIGNOFF PASS, 28 checks
     - +11.5 ps
     - +9.8 ps
     - record 26 of 26 in range
   * - ``wqe_cache`` (revision A)
     - running: 25 checks passed, none failed
     -
     -
     -
   * - ``wqe_cache_rev_b``
     - running: 26 checks passed, none failed
     -
     -
     -
   * - ``wqe_cache_rev_a1``, ``wqe_cache_rev_b1``
     - not started
     -
     -
     - 

The final DEF of every level and revision equals, byte for byte, that of run 52's work build, and the
equivalence proofs of revisions B, A1 and B1 passed. Every one of the 22 own checks passed: flat timing,
scan shift, four states and interface margins of each revision, the bench in four states, the floorplan
check, the hand-off with its checks and the chip-top timing. Flat timing at SS and FF:

=========  ===============  ============  ==========
Revision   Setup, SS        Hold, FF      Skew, SS
=========  ===============  ============  ==========
A          +11.3 ps         +7.4 ps       55.2 ps
B          +6.2 ps          +5.3 ps       56.3 ps
A1         +11.3 ps         +7.4 ps       55.1 ps
B1         +11.3 ps         +5.3 ps       56.0 ps
=========  ===============  ============  ==========

Not run: the model check (``make model``, outside the release run; the message model's rules did not
change), and the metal-only legs and pause paths, which ran on run 52's work build
(``eco/README.rst``, ``doc/design_review.rst``, PR-5).
