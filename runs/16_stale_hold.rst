Set hold of a queue that no longer waits, die area and the pause margins
=========================================================================

A bank that had named a victim kept its set hold for as long as the holding queue stayed ready, since
every reservation of that queue in the set started the hold's idle count again, marked or not. A queue
whose consumer had stopped asking therefore held its set for good, and a waiting queue of another set of
the same bank, full of unconsumed lines, was denied without a victim for ever (row VR-13 of
``doc/design_review.rst``). Run 48 is the RTL mend, the layouts that it and the die area asked for, and the
pause ECO on them: the bench on the new RTL, the trials below on the work build, and one sign-off run of
each level with ``--record`` on the final layouts, with the project's own checks of every revision beside
them.

Bench
-----

The new run ``stale_hold`` (``+test=starve,split_denies,larger_than_cache,shared_set,stale_hold``) fails on
the RTL of run 47: queue 1010 is flushed 150 cycles after queue 34's doorbell, and queue 277 then has no
host read in 1,396 cycles, with 127 denies and no flush. On the new RTL, where only a marked request of the
holding queue starts the idle count again, queue 277 has its host read 550 cycles after its doorbell
(bound 1,124: the hold's 512 idle cycles and one victim round), after 55 denies and one flush, and is
delivered. The twelve bench runs of revision A and those of the pause revision pass in four states on the
RTL, and the sign-off bench figures of the partitions' runs are those of run 47 (``fetch_bytes_per_cycle``
13.099).

Layout trials
-------------

Each trial ran on the work build, and the figures are the flow's own on extracted wires unless named.

.. list-table::
   :header-rows: 1
   :widths: 8 16 42 34

   * - Trial
     - Level
     - Change and cause
     - Result
   * - 48a
     - ``wqe_bank``, top
     - The bank of the new RTL at 676 rows instead of 668, as wide as release 1.1's (89.370 x 184.680 um),
       to bring the die under its goal.
     - Die 118,027 um2, but the taller banks took 6.7 um from the top's channels: placement repair
       -78.9 ps, routed -26.8 ps; a slack and electrical sign-off run of the top failed setup (-32.9 ps,
       completion FIFO to ``u_bank3/fill_data``), hold, slew and a scan port buffer.
   * - 48b
     - ``wqe_bank``, top
     - 668 rows at a utilization target of 0.526.
     - Bank 89.424 x 182.520 um, die 118,069 um2, top +16.4 ps setup and +8.5 ps hold at sign-off; but the
       bank ended at 54.07%, outside two points of its 52%.
   * - 48c
     - revisions A1, B1
     - Pause ECO on 48b; a new register's cone takes the copy of a signal that a changed register's
       cone carries, so the ready path carries one tap instead of two.
     - ``rdreq_ready`` setup at SS lost 9.4 ps (A1) and 16.4 ps (B1): a new gate inside the box of the
       ready net's pins after ``rebuffer7731`` was joined to it directly with its own wire (4.3 fF).
   * - 48d
     - revisions A1, B1
     - Every new load that does not sit at one of a base net's pins on the tap beside its driver.
     - 8.8 ps and 6.6 ps lost. The net ``_13738_``, which ran beside the ready net to ``rdreq_valid``, is
       cut back when that register's data moves to the new logic, and its farther neighbours then couple.
   * - 48e
     - revisions A1, B1
     - The wires of the ready paths' nets and of their neighbours within 0.1 um (1,555 nets) held while
       routing.
     - 9.5 ps and 6.7 ps lost; not kept.
   * - 48f
     - revisions A1, B1
     - On the routed database, a port more than 2 ps under its base's setup takes the gates on its worst
       path to the next faster threshold voltage, where their hold keeps 15 ps at FF.
     - ``rdreq_ready`` within 0.2 ps (A1) and 3.0 ps (B1); B1's scan outputs lost 9.5 ps to new wires
       beside the path from ``count_deny[31]`` to ``scan_out[24]``, so outputs were added; A1's worst
       loss then 5.0 ps, B1's 4.2 ps (scan inputs).
   * - 48g
     - ``wqe_bank``
     - Core margin 0.54 um instead of 1.08, at 0.52, so the core keeps its area and the die narrows.
     - The east band reached 6 um into both macro rows, and beside a macro the margin left no way to a
       pin: the scan ports went 170 um round and the bank missed setup by 61.5 ps.
   * - 48h
     - ``wqe_bank``, top, B
     - The band ends at the macro rows, its 140 pins on every M4 track (129 slots at every second).
     - Bank 89.370 x 181.440 um at 53.30%, +20.1 ps setup and +5.4 ps hold at sign-off; die 301.266 x
       391.770 um, 118,027 um2; top +34.6 ps routed.
   * - 48i
     - revisions A1, B1
     - The top's repair had buffered the spare flops' tie net, and the patch found one free spare for two
       new registers; a spare now counts as free when its data pin reaches the tie net through buffers.
     - Patch as before.
   * - 48j
     - revisions A1, B1
     - ECO of 48f on 48h.
     - Scan inputs lost 11.3 ps (A1) and 4.0 ps (B1): the router laid the ``scan_in[18]`` route into the
       fetch partition 2 to 3 um longer and two buffered pause nets beside it (1.7 and 1.3 fF), all on
       SLVT buffers.
   * - 48k
     - revisions A1, B1
     - New nets over 30 um at twice the spacing of every layer.
     - 16.5 ps and 13.5 ps lost: the router moved the base's routes further.
   * - 48l
     - revisions A1, B1
     - The base nets on the paths from or to any port with less than 60 ps of setup at SS keep their wires
       while routing; with their neighbours within 0.1 um (7,587 nets) a new gate's pins had no access
       point, so the nets of the paths alone (261 and 179).
     - 7.2 ps and 5.5 ps lost.
   * - 48m
     - revisions A1, B1
     - 48k and 48l together.
     - 4.6 ps (A1, scan inputs) and 4.0 ps (B1, scan inputs) lost at most; ``rdreq_ready`` 2.8 ps (A1)
       and 1.8 ps (B1) above its base.

Trials 48a, 48b and 48e are undone, and 48g is mended by 48h; the changes of 48c, 48d, 48f, 48h, 48i
and 48m are in the flow. No ECO script or patch became unneeded, so none moved out of the build.

Sign-off and checks
-------------------

Each level was signed off once with ``--record`` on the work build of e8e1996 (``runs/signoff_*.txt``);
the fetch partition's layout is that of run 47, since neither its RTL nor its flow changed. A first set of
the tops' runs was stopped: the top's levels check had read a partial run of the bank's (a quick run of
``--only`` checks under ``build/signoff``, since removed), and revision B's database was written again
under its running sign-off when the shared ECO script changed.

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
     - +20.1 ps
     - +5.4 ps
     - 89.370 x 181.440 um, mutants 27 of 30, 15 of 20
   * - ``wqe_fetch``
     - SIGNOFF PASS, 27 checks
     - +9.1 ps
     - +10.8 ps
     - mutants 26 of 30, 16 of 20
   * - ``wqe_cache``
     - SIGNOFF PASS, 29 checks
     - +12.8 ps
     - +10.6 ps
     - die 118,027 um2; mutants 29 of 30, 18 of 20
   * - revision B
     - SIGNOFF PASS, 30 checks
     - +4.4 ps
     - +4.1 ps
     - 411 added or moved of 1,500
   * - revision A1
     - SIGNOFF PASS, 30 checks
     - +8.0 ps
     - +10.6 ps
     - 122 added or moved of 300
   * - revision B1
     - SIGNOFF PASS, 30 checks
     - +4.2 ps
     - +3.1 ps
     - 122 added or moved of 300

The project's own checks ran on the same layouts: flat timing (A +13.9 ps setup at SS and +10.1 ps hold
at FF, B +6.4 and +7.7, A1 +8.6 and +10.1, B1 +6.1 and +7.3), ``clk`` skew of 67.3 to 68.1 ps at SS, the
scan shift through every chain, the four-state runs, the bench in four states, the floorplan check (run by
its script on the placed bank, 52.7%), the interface margins, the hand-off with its checks and the
chip-top timing all pass, as do the target checks of A and B, revision B's pins and counts among them,
and the equivalence proofs of B, A1 and B1. The target checks of A1 and B1 fail on one figure each, their
own floor of 10 ps of flat setup: A1 +8.6 ps and B1 +6.1 ps, on the path from the completion FIFO into
``u_bank3``'s fill line that is the base's own (revision B has +6.4 ps there). Both stand in
``signoff/pending``.

The top's mutant run leaves survivor 100 in the new code: with ``decide_valid && held_own`` stuck at 1,
any marked request in the bank renews the hold. The mutant lies in ``u_bank0``, and ``stale_hold`` ran in
bank 3 only. After the runs, ``stale_hold`` runs its case in bank 0 as well (queues 100 to 104): it passes
on the RTL and fails on that mutant made by hand (queue 104 not fetched in 1,395 cycles, 127 denies and
no flush). The mutant run of ``make ci`` on a clean clone of c210b42 (sign-off ``--only
lock,design,bench,coverage,mutants`` of the top, the same draw) then catches 29 of 30 and 19 of 20, with
survivors 30 and 97 left. No whole sign-off run has followed, so the table above predates it; the bench's
recorded figures are those of the workload run, which it does not touch.

Not run: ``make signoff`` on a clean clone, and the release bars, which compare each run with the record
that run 48 wrote.
