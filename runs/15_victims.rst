Victim rule, issue start and crossing reset
============================================

Five faults of release 1.1 changed the RTL of all three levels (rows VR-1 to VR-12 of
``doc/design_review.rst``): the victim rule of the banks and the fetch partition, the fetch issue, which
now starts while every tracker is busy, and the core side of the register crossing in reset. The bank
and fetch partitions gained a port (``resv_evict``), so every level was built again, revision B's ECO ran
on the new revision A and the pause ECO on the new A and B. Run 47 is that work: the bench on the new RTL,
the trials below on the work build, and one sign-off run of each level with ``--record`` on the final
layouts, with the project's own checks of every revision beside them.

Bench
-----

The new runs fail on the RTL of release 1.1 and pass on the new RTL: ``split_denies`` (no read of
queues 425 and 486 in 2,697 cycles, 240 denies, no flush), ``larger_than_cache`` (887 reads and 4 flushes
after the cache held all of queue 511 that fits), ``shared_set`` (60 reads and 60 flushes in 10,000
cycles) and ``ack_reset`` (14 assertion failures in the bridge). The workload run now takes the figure
as the plan defines it.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16

   * - Figure
     - Release 1.1 RTL
     - New RTL, four states
     - New RTL, sign-off bench
   * - ``fetch_bytes_per_cycle``
     - 12.875 (12.80 to 12.88, six seeds)
     - 13.152 (13.08 to 13.16)
     - 13.099
   * - Cycles from a tracker's last beat to its next read
     - 32.0
     - 18.8
     - 20.8
   * - ``one_line_bytes_per_cycle``
     - 6.118
     - 6.144
     - 6.144

A first version of the rule had no fill guard and no guard against a grant in the consume's read cycle.
With it, ``test=random`` seeds 1 and 2 ended with three consumed queues that named each other in turn
(33 victims against 11 with the issue of release 1.1) and did not drain within the bench's bound. With
both guards seeds 1 to 60 pass in four states, with no victim named. The bank's first mutant run on the
new RTL caught 23 of 30 and 12 of 20, under both bars; ``tag_offsets``, ``set_guards`` and
``flush_beside_hits`` (``test=full,bank_corners``) brought it to 27 of 30 and 15 of 20. ``set_guards``
asks for a waiting queue 40 cycles after its set fills, which a marked request reaches 42 to 51 cycles
after the fill; an issue that takes longer per deny would fail it on good RTL. Survivors 3, 4, 25, 90,
91, 95, 97 and 106 stay, reasoned unreachable from the ports or visible only to a bench of the bank alone.

Layout trials
-------------

Each trial ran on the work build, and the figures are the flow's own on extracted wires unless named.

.. list-table::
   :header-rows: 1
   :widths: 8 22 40 30

   * - Trial
     - Level
     - Change and cause
     - Result
   * - 47a
     - ``wqe_bank``
     - First layout of the new RTL, sign-off with ``--record``.
     - SIGNOFF FAIL: 11 pins at 332 ps against the slew limit of 320 behind an INVx1 with ten loads;
       two M4.AUX.3 markers at a tag macro's VSS bar; mutants 23 of 30, 12 of 20.
   * - 47b
     - ``wqe_bank``
     - Tag cluster between two strap pairs, since a strap crossed the end of the tag macros' M4
       bars and its via landed 6 nm past them; the routed ECO stage of the top added to the bank.
     - Slack, electrical and DRC pass (+6.2 ps setup, +10.7 ps hold).
   * - 47c
     - revision B
     - ECO on the new A as before.
     - 65 clock nets rewired beside the completion FIFO, an arrival moved 9.9 ps (bound 5).
   * - 47d
     - revision B
     - Clock wires held while routing, as the pause ECO did.
     - 0 clock nets rewired, arrivals within 2.3 ps.
   * - 47e
     - revision A1
     - Pause ECO on the new A.
     - Route at -133 ps into ``rdreq_held``: the new NOR2 ahead of it sat 300 um north, beside the pause
       register.
   * - 47f
     - revision A1
     - A new gate that alone feeds a register's data placed beside it.
     - +35.6 ps at ``rdreq_ready``; flat, ``rdreq_ready`` setup 41.2 to 30.1 ps against revision A
       (11.1 ps lost), B1 84.8 to 74.6 ps.
   * - 47g
     - revisions A1, B1
     - Every new load of a base net outside its pins on a tap buffer that keeps its BUFx2 size.
     - With the bank of 47b: A1 loses 13.9 ps of ``rdreq_ready`` setup and 34.8 ps of its hold, B1 9.6
       and 24.3 ps.
   * - 47h
     - revisions B, A1
     - On the bank of 47b both ECOs moved 39 clock arrivals of the merge and east registers by 8.7 and
       8.8 ps; a trunk of the merge's registers lost 3.8 fF. Every signal wire held as well.
     - A1: 253 router violations.
   * - 47i
     - revisions B, A1
     - Signal wires within 0.3 um of the M6 and M7 trunks held as well (5,200 nets).
     - A1: 87 violations with every clock wire's neighbours; with the trunks' alone, revision B at 20.3
       ps of setup on ``cpl_beat``, under its floor of 27.
   * - 47j
     - revisions B, A1, B1
     - No double-spacing blockage where a kept signal wire already runs: the base's router leaves
       neighbours at the layer's spacing beside the trunks, and the blockages evicted them.
     - Arrivals within 4.6 ps (B), 1.8 ps (A1) and 1.5 ps (B1); the bound back at 5 ps.

   * - 47k
     - ``wqe_fetch``, revision B
     - The top's sign-off of the layouts of 47j failed the period check on the fetch's SS view (minimum
       period 1,000.3 ps, the fetch at +6.4 ps of setup) and revision B's hold at ``cpl_data[504]``
       (-0.6 ps). The fetch's routed repair keeps 15 ps of setup in hand, and revision B's routed repair
       pads every ECO port's paths under 6 ps of hold.
     - Minimum period 992.7 ps, fetch +9.1 ps; revision B +12.1 ps of hold.

Trial 47h and the bound of 10 ps that went with it (d87d555) are undone by 47j (05f1480). Trial 47k
built every level but the bank again, and run 47 signed off its layouts.

Sign-off and checks
-------------------

Each level was signed off once with ``--record`` on the work build of 70a2909 (``runs/signoff_*.txt``).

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
     - +6.2 ps
     - +10.7 ps
     - mutants 27 of 30, 15 of 20
   * - ``wqe_fetch``
     - SIGNOFF PASS, 27 checks
     - +9.1 ps
     - +10.8 ps
     - mutants 26 of 30, 16 of 20
   * - ``wqe_cache``
     - SIGNOFF FAIL on goals, 28 passed
     - +27.0 ps
     - +13.0 ps
     - die 119,568 um2 against 118,400
   * - revision B
     - SIGNOFF FAIL on goals, 29 passed
     - +21.6 ps
     - +12.1 ps
     - 383 added or moved of 1,500
   * - revision A1
     - SIGNOFF FAIL on goals, 29 passed
     - +26.9 ps
     - +13.3 ps
     - 120 added or moved of 300
   * - revision B1
     - SIGNOFF FAIL on goals, 29 passed
     - +21.5 ps
     - +12.5 ps
     - 120 added or moved of 300

The four tops miss one goal, the die area. The top's outline follows the bank's width at the aspect of
1.3, and the new RTL widened each bank from 89.585 to 90.396 um (13,161 to 13,669 synthesized cells, most
of them the fill guard), so the die grew by 1.0% in each direction: 303.318 x 394.200 um, 119,568 um2,
against the goal of 118,400 that release 1.1's outline met by 41 um2. A bank of 676 rows instead of 668,
as wide as before, would give back about 1,200 um2; that layout has not been built.

The project's own checks pass on the same layouts for all four revisions: flat timing (A +10.3 ps setup at
SS, +10.7 ps hold at FF; B +17.6 and +10.7; A1 +17.7 and +10.7; B1 +10.3 and +10.7), ``clk`` skew of 49.5
to 52.3 ps, the scan shift through all 28 chains, the four-state runs, the bench in four states, the
floorplan check, the hand-off with its checks and the chip-top timing, revision B's pins and counts, and
the equivalence proofs of B, A1 and B1. The target checks of A1 and B1 fail on one interface each: the
setup of ``rdreq_ready`` at SS, A1 28.7 of revision A's 35.6 ps (6.9 ps lost) and B1 65.1 of revision B's
76.6 ps (11.5 ps lost), against a bound of 5 ps. Its worst path is the base's own, into the address and
tag registers, and it slows where the pause's tap buffers join its nets. Trials 47e to 47g placed the
new gates in three ways, and each missed: the tap-less placement of 47f lost 11.1 ps on the layouts before
47b. Both misses and the die area stand in ``signoff/pending``.

Not run: ``make signoff`` on a clean clone, and the release bars, which compare each run with the record
that run 47 wrote. ``make model`` ran once on the changed message model (``model/murphi/README.rst``).
