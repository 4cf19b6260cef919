Mutant runs
===========

First run
---------

The first mutant run (``signoff run signoff/wqe_cache.toml --only lock,design,bench,mutants -j 6``) on
commit 988efe8 meets both bars, 26 of 30 mutants caught over all modules and 16 of 20 in control logic.
It took 17.5 minutes, of which the bench's build and runs took 9.

Before that commit no mutant could be judged: with no mutant on, every run failed on the RTL as the
mutation reader reads it, since the head line of a 2-line descriptor carried the next line. A write at a
variable part-select position in the bank's reservation (``line_ways``) and in the fetch issue
(``ways_by_offset``) became a shift by a negative amount in that netlist, which the simulator evaluates
wrongly, so every granted way landed in slot 0. Both lists are now built at fixed positions, and each
module was proved equal to its old version.

Eight mutants survived. The RTL edits since then renumber the draw, and the last column gives each
change's number and verdict in the second run. Mutants 107 and 109 were not drawn again, so their
tests are unchecked.

.. list-table::
   :header-rows: 1
   :widths: 10 24 40 26

   * - Mutant
     - Place
     - Change
     - Second run
   * - 1 (all)
     - ``wqe_bank_reserve.sv:183``
     - bit 3 of ``~need_consume`` inverted in the tag write go
     - mutant 1, caught by ``test=random``
   * - 14 (all)
     - ``wqe_ready_sched.sv:115``
     - flush finder's bit pointer reset value stuck at 1
     - mutant 14, survived
   * - 18 (all)
     - ``wqe_west_ports.sv:127``
     - bit 38 of the host read skid address stuck at 1
     - mutant 18, caught by ``test=full``
   * - 22 (all)
     - ``wqe_reset_sync.sv:26``
     - AHB reset bypass input stuck at 0 (test mode only)
     - mutant 22, caught by ``test=core_reset``
   * - 99 (ctl)
     - ``wqe_regs.sv:186``
     - write flag of a forwarded register access inverted
     - mutant 100, caught by ``test=ahb``
   * - 104 (ctl)
     - ``wqe_ready_sched.sv:115``
     - flush finder's bit pointer reset value stuck at 0
     - mutant 109, survived
   * - 107 (ctl)
     - ``wqe_merge.sv:93``
     - counted flag of the C5 request inverted
     - not drawn
   * - 109 (ctl)
     - ``wqe_flush.sv:70``
     - victim pop condition ``error_count == 0`` stuck at 1
     - not drawn

Second run
----------

The second run (``signoff run signoff/wqe_cache.toml --only lock,design,bench,mutants -j 3``, folder
``build/sb_mutants``) is on commit e51e229, with the set hold, the partial-group bound and the tests
written for the first run's survivors. It caught 29 of 30 over all modules and 17 of 20 in control
logic, and took 14.2 minutes, of which the mutants took 849 s. Mutants 20 and 29 invert an address bit
at a RAM and were set aside and redrawn, and mutant 95 was proved equivalent.

Four survived. Each reset write of the flush finder's bit pointers is a mutant of its own array
element. Mutant 14 clears the pointer of group 9 (queues 288 to 319) in every cycle, and mutant 109
keeps the pointer of group 29 (queues 928 to 959) over a core reset, while the flush order test moved
group 5 alone. Mutant 96 stops the holding queue's denies from naming a victim in bank 0, and the set
hold case ran in bank 2 alone. Mutant 102 ends the partial-group tracking on any enable write, and no
test wrote enable to a held-back queue.

The bench now checks the flush order in three groups, after a core reset and in round robin, runs the
set hold in every bank, and writes enable to the held-back queue of the partial-group case.

.. list-table::
   :header-rows: 1
   :widths: 10 24 18 48

   * - Mutant
     - Place
     - Caught by
     - Test
   * - 14 (all)
     - ``wqe_ready_sched.sv:115``
     - ``test=core_reset``
     - ``flush_order``: after queue 289 is flushed, group 9 takes queue 319 ahead of queue 288
   * - 96 (ctl)
     - ``wqe_bank_reserve.sv:227``
     - ``test=starve``
     - ``set_hold`` in every bank, bank 0 included
   * - 102 (ctl)
     - ``wqe_issue.sv:193``
     - ``test=starve``
     - ``partial_bound``, with enable written to the held-back queue every 300 cycles
   * - 109 (ctl)
     - ``wqe_ready_sched.sv:115``
     - ``test=core_reset``
     - ``flush_order`` after a core reset, in groups 5 and 29

Later runs
----------

The third run (folder ``build/sb_mutants2``) on commit 0438438 caught every mutant, 30 of 30 and 20 of
20, and took 10.9 minutes. The coverage check (``--only lock,design,coverage``, folder
``build/sb_coverage``) then showed two branches of the set hold that no run reached, its end 512 cycles
after the holding queue's last request and its eighth deny in a set with no filled line of another
queue. Commits 60fbcf1 and a2ebaf2 add ``hold_release`` and ``hold_without_victim`` to ``test=starve``
for them. Mutant 21 hung a run in the second to fifth runs, and mutant 17 in the fifth, and each was
counted as caught by the time limit, since the bench's watchdog stood at 2 ms of simulated time, far
beyond that limit. Commit
2704b01 brings it to 200 us, four times the longest run, so that such a mutant fails in about 6 s. The
sixth run (folder ``build/sb_mutants5``) on that commit is the current result. The mutant draw is the
same in every run from the second on, and so are the set-aside and equivalent mutants.

::

   PASS  bench        16 of 16 items passed, 186 s
   PASS  mutants      2 of 2 items passed, 630 s
   all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 2 set aside)
   control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 22 12

   * - Run
     - Commit
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Minutes
   * - First
     - 988efe8
     - 26 of 30
     - 16 of 20
     - 17.5
   * - Second
     - e51e229
     - 29 of 30
     - 17 of 20
     - 14.2
   * - Third
     - 0438438
     - 30 of 30
     - 20 of 20
     - 10.9
   * - Fourth
     - 60fbcf1
     - 30 of 30
     - 20 of 20
     - 10.4
   * - Fifth
     - a2ebaf2
     - 30 of 30
     - 20 of 20
     - 10.5
   * - Sixth
     - 2704b01
     - 30 of 30
     - 20 of 20
     - 10.5

Coverage
--------

The mutant command prints no coverage, so the coverage check ran on its own (``--only
lock,design,coverage``). On commit 2704b01 (folder ``build/sb_coverage4``) the runs reach 99.3% of the
RTL's lines (1,592 of 1,604) and 98.7% of its branches (619 of 627), against a bar of 90% for each.

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 20

   * - Commit
     - Folder
     - Lines
     - Branches
   * - 0438438
     - ``build/sb_coverage``
     - 1,588 of 1,604
     - 617 of 627
   * - 60fbcf1
     - ``build/sb_coverage2``
     - 1,590 of 1,604
     - 618 of 627
   * - a2ebaf2
     - ``build/sb_coverage3``
     - 1,592 of 1,604
     - 619 of 627
   * - 2704b01
     - ``build/sb_coverage4``
     - 1,592 of 1,604
     - 619 of 627

These branches are still not reached:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Place
     - Branch
   * - ``wqe_bank_reserve.sv:363``, ``387``
     - a grant of no way
   * - ``wqe_consume_front.sv:117``
     - a flush lookup that has aged and still waits for its slot
   * - ``wqe_flush.sv:189``
     - the flush engine's request not accepted at once
   * - ``wqe_issue.sv:204``
     - the tracked queue comes up again and no longer fits (enable, posted lines or credit)
   * - ``wqe_ptr_table.sv:259``
     - a request at a pointer macro that has waited 15 cycles
   * - ``wqe_ptr_table.sv:355``
     - an aged auxiliary request at a pointer macro
   * - ``wqe_regs.sv:177``
     - the default arm of the register access state machine, which no state code reaches

The draw of 50 mutants leaves the rest of the RTL's mutants untested, first-run survivors 107 and 109
among them. No other seed of the draw has run.

Bank partition
--------------

The bank partition's own mutant check (``signoff run signoff/wqe_bank.toml --only
lock,design,bench,mutants -j 3``, folder ``build/sb/bank_mut``) on commit e4a687e draws its mutants from
the bank's RTL alone and runs them through the top's twelve bench runs. The mutated bank stands in all
four copies, u_bank0 to u_bank3. It caught 16 of 30 over all modules, against a bar of 26, and 14 of 20
in control logic, which meets the bar of 14. The top's own run draws few mutants in the bank, so these
survivors had not been seen there.

Mutants 3, 9 and 11 were repeated by hand with the mutated bench of that folder, and all twelve runs
passed for each. Mutant 3 holds the bank's beat_valid high in every cycle and keeps the beat register's
clock gate open. The merge reads beat_valid only in an assertion that a selected beat is valid, and
reads beat_data only in the cycle of a selected beat, so no run at the top can see the change. Mutant 4,
which holds the test enable of the same gate high, shows only in beat_data outside that cycle too. These
two can only be caught by a bench of the bank itself.

Mutant 9 turns the consume lookup's tag port need into that of a flush lookup, so a waiting tag write
never defers to a consume lookup and the displacement counter never counts. The existing case expects
no displacement, so it passed. Mutant 2 marks way 3 of set 49 filled as soon as it is reserved. No run
polled a descriptor whose line in that way was still at the host.

.. list-table::
   :header-rows: 1
   :widths: 10 28 36 26

   * - Mutant
     - Place
     - Change
     - Test
   * - 2 (all)
     - ``wqe_bank_state.sv:101``
     - way 3 of set 49 filled once reserved
     - ``held_last_line`` in ``test=full``
   * - 9 (all)
     - ``wqe_bank_lookup.sv:106``
     - consume lookups claim the tag port as flush lookups do
     - ``tag_write_against_lookups``, second part, polled in every cycle

The rerun (folder ``build/sb/bank_mut2``) on commit 666eccf has the same draw. Both mutants fail
``test=full``, and the check still fails.

::

   PASS  bench        15 of 15 items passed, 194 s
   FAIL  mutants      1 of 2 items passed, 634 s
   fail all: 60 % (at least 85), 18 of 30 caught (2 others proved equivalent)
   control 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 22 14

   * - Folder
     - Commit
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Mutant seconds
   * - ``build/sb/bank_mut``
     - e4a687e
     - 16 of 30
     - 14 of 20
     - 721
   * - ``build/sb/bank_mut2``
     - 666eccf
     - 18 of 30
     - 14 of 20
     - 634

Eighteen survivors have no test yet.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Mutants
     - Why no run sees them
   * - 3, 4
     - beat_valid and beat_data outside a selected beat, which the top never reads
   * - 8, 11, 30
     - hit patterns with way 3 or with two matching ways, which no run reaches with an incomplete line
       beside them
   * - 1, 12, 94, 108
     - when the deny and hold counts start again, which changes only how soon a victim is named
   * - 18, 27, 29, 91
     - which line is named victim, while the model takes a flush of any queue in a denied set
   * - 23
     - a victim's tag read that takes the port without waiting, with no lookup polled beside it
   * - 28, 90, 96, 98
     - a grant of no way, a branch that coverage lists as unreached

The top's survivor, bit 3 of ``~need_consume`` inverted in the tag write go at
``wqe_bank_reserve.sv:278``, was repeated by hand in a copy of the RTL on commit e4a687e. ``test=full``
fails at cycle 26856, as ``tag_write_against_lookups`` finds one lookup displaced. Set 1 of bank 1 has
ways 1 to 3 filled and is polled every other cycle, and the write to way 3 arrives in a cycle without a
lookup, which the mutant defers into the next. The top's run has not been repeated on this commit.

The fetch partition's check (``signoff run signoff/wqe_fetch.toml --only lock,design,bench,mutants -j 3``,
folder ``build/sb/fetch_mut``) on commit 666eccf also fails, with 19 of 30 caught over all modules and
14 of 20 in control logic, in 967 s. Its eleven and six survivors are in that folder's
``mutants/mutants.csv`` and have no test yet.

Bank corner tests
-----------------

The third bank run (folder ``build/sb/bank_mut3``) on commit 3669711 had the same draw and the same
result as the second, 18 of 30 and 14 of 20. Commits 76cfaf4 and 942a508 add the test ``bank_corners``
to the run ``+test=full`` (now ``+test=full,bank_corners``), in ``tb/wqe_tb_bank_tests.svh``. Like the
rest of the bench it reads only the top's ports and registers, since a bench may not reach inside the
design.

* ``hold_victims`` parks single lines of three queues in set 3 of bank 0, with a fourth line still at
  the host, and then lets queue 264 need three more ways of that set. The victim of each step is found
  by the fetch index of each parked queue, which stays at CI while the hold refuses its refetch. Queue
  264 owns way 0, has bit 8 set and bit 4 clear, and set 3 has bit 1 set, so a hold compare that drops
  one of these bits names another victim. While the only filled line is the holding queue's, no victim
  may be named. A fill placed late in the hold count must start it again, so the next victim comes no
  earlier than four fifths of a count interval after the fill. A queue of the same bank is polled in
  three cycles of every four while the victims are named, so a victim tag read never displaces a
  lookup. It is then polled in every cycle, so each tag read of the hold displaces one lookup and the
  displacement counter shows how often the hold reads the tags.
* ``alternate_denies`` lets two queues wait on two full sets of bank 3. Their denies alternate, so each
  starts the deny run again and no victim may be named.
* ``way_patterns`` polls a reserved line beside another queue's filled head in way 3, a 2-line
  descriptor in ways 1 and 3, and a 3-line descriptor in ways 0, 1 and 3 whose last line is still at
  the host.

The test adds 16,600 cycles to the run (44,892 against 28,301) and about 0.3 s. The fourth run (folder
``build/sb/bank_mut4``) was started on commit 76cfaf4, but the bench was verilated again while
942a508's change was already in the work tree, so its figures are not counted for either commit. The
fifth run (``signoff run signoff/wqe_bank.toml --only lock,design,bench,mutants -j 3``, folder
``build/sb/bank_mut5``) on commit 942a508 has the same draw and meets both bars. The mutant check still
fails, on its pending row alone, which now excuses nothing.

::

   PASS  bench        15 of 15 items passed, 224 s
   FAIL  mutants      2 of 3 items passed, 498 s
           fail pending/*: nothing fails under the pending row wqe_bank:mutants: remove the row
   all 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   control 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 10 26 36 28

   * - Mutant
     - Place
     - Change
     - Failing check of ``bank_corners``
   * - 1 (all)
     - ``wqe_bank_reserve.sv:251``
     - hold count kept at 8 after a hold victim
     - ``hold_victims``: tag reads of the hold 75 cycles apart, a count interval takes about 150
   * - 8 (all)
     - ``wqe_bank_lookup.sv:144``
     - offset 2 of match pattern 11 seen filled whenever way 0 holds no filled line there
     - ``way_patterns``: hit on a 3-line descriptor whose last line is at the host
   * - 11 (all)
     - ``wqe_bank_lookup.sv:210``
     - hit pattern selected with way 3 always matching
     - ``way_patterns``: hit on a reserved line beside a filled way 3
   * - 12 (all)
     - ``wqe_bank_reserve.sv:234``
     - bit 1 of the fill set lost in the hold's fill compare
     - ``hold_victims``: victim flushed 102 cycles after a fill in the held set, against 275
   * - 18 (all)
     - ``wqe_bank_reserve.sv:355``
     - bit 4 of the holding queue set in way 0's exclusion
     - ``hold_victims``: the second parked queue not flushed as the second victim
   * - 23 (all)
     - ``wqe_bank_reserve.sv:298``
     - victim tag read starts with its wait already at the limit
     - ``hold_victims``: a lookup displaced by a victim tag read
   * - 27 (all)
     - ``wqe_bank_reserve.sv:355``
     - way 3 left out of the victims unless it is the holding queue's
     - ``hold_victims``: no victim after the fill of way 3
   * - 29 (all)
     - ``wqe_bank_reserve.sv:169``
     - bit 8 of the holding queue lost in ``held_own``
     - ``hold_victims``: the second parked queue not flushed as the second victim
   * - 30 (all)
     - ``wqe_bank_lookup.sv:171``
     - offset 2 of match pattern 10 inverted in C4
     - ``way_patterns``: a 2-line descriptor in ways 1 and 3 never hits
   * - 91 (ctl)
     - ``wqe_bank_reserve.sv:386``
     - ``resv_victim`` set by every victim answer
     - ``hold_victims``: victim named while only the holding queue's line is filled
   * - 94 (ctl)
     - ``wqe_bank_reserve.sv:202``
     - ``deny_same`` stuck at 1
     - ``alternate_denies``: victim named after 24 denies in two sets

Seven survive.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Mutants
     - Why no run sees them
   * - 3, 4
     - ``beat_valid`` and ``beat_data`` outside a selected beat, which the top never reads. Only a bench
       of the bank itself can see them.
   * - 28, 90, 96, 98
     - a grant of no way, which needs ``resv_count`` 0. The issue asks for the smaller of the posted
       lines and the lines left in the group, and only for a queue with a posted line, so the count is
       1 to 4 and the branch cannot be reached from the top.
   * - 108
     - the set compare of ``deny_fill``, which matters only for a deny decided in the cycle of a fill.
       No run lines the two up, and the bench cannot place a fill in a given cycle of the bank.

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 22 14

   * - Folder
     - Commit
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Mutant seconds
   * - ``build/sb/bank_mut3``
     - 3669711
     - 18 of 30
     - 14 of 20
     - 747
   * - ``build/sb/bank_mut5``
     - 942a508
     - 27 of 30
     - 16 of 20
     - 498

Fetch partition, second pass
----------------------------

The fetch partition's check on commit 3669711 (folder ``build/sb/fetch_mut3``) caught 19 of 30 over all
modules and 14 of 20 in control logic. Its survivors were repeated by hand on that folder's mutated
bench and traced in the RTL. We added ``test=fetch_corners``
(``tb/wqe_tb_fetch_tests.svh``) to the run ``+test=credit,wrap``, which is now
``+test=credit,wrap,fetch_corners`` in all three design files. The bench gained one knob,
``held_beat_all``, which holds one quarter of every host read at the host. With no mutant the run ends
at cycle 71,139, against 46,406 before.

Mutants 2, 16 and 23 each leave one tracker valid for good (trackers 9, 14 and 19). The done count
feeds only the tracker's release, and the other 31 trackers carried every run, so no run noticed. The
test now holds beat 0 of all 32 reads while beats 3 to 1 arrive and checks that no tracker frees on
three beats. It then releases the last beats in tag order, so tracker 6 frees while tracker 14 still
waits, and requires a second round of 32 reads.

Mutant 5 lets the tracked queue's partial group go at its second pick, and ``partial_bound`` checked
only that it goes within a bound. With 31 reads held and a rival queue taking each freed tracker, the
partial group must now wait for at least seven reads of the rival. Mutant 11 keeps the ready
scheduler's pointers over a core reset, and no run checked the pick order after a reset.

The merge drives ``cmt_error_queue`` with the queue of its stage 5 in every cycle, so mutant 24 sets
the placement error bit of the queue in pointer cache entry 12 at each of its consumes. No run read
``QCTRL`` bit 2 after traffic. Mutant 29 shows only while a queue is enabled and flushing, which needs
``enable = 1`` written during a flush. Mutants 26 and 91 need a doorbell that ages at a pointer macro,
a branch that coverage had listed as unreached, and mutants 99 and 111 need a flush in entry 4 and a
``BASE_HI`` write in entry 11. An operation that misses takes the highest free or clean entry and a
consume that misses takes the lowest, so a middle entry is reached only while the entries on one side
of it are pinned. The test pins them with lookups of queues whose next reads wait at the host.

.. list-table::
   :header-rows: 1
   :widths: 10 26 36 28

   * - Mutant
     - Place
     - Change
     - Check in ``test=fetch_corners``
   * - 2 (all)
     - ``wqe_trackers.sv:94``
     - done count of tracker 9 never counts
     - ``tracker_release``, second round of 32 reads
   * - 5 (all)
     - ``wqe_issue.sv:181``
     - partial-group bound at the first hold-back
     - ``hold_back_count``, seven reads of the rival
   * - 11 (all)
     - ``wqe_fetch.sv:109``
     - ready scheduler never reset
     - ``tracker_release``, queue 161 ahead of 185
   * - 16 (all)
     - ``wqe_trackers.sv``, done count
     - release of tracker 6 clears the count of tracker 14
     - ``tracker_release``, second round of 32 reads
   * - 23 (all)
     - ``wqe_trackers.sv:95``
     - tracker 19 stays valid at its release
     - ``tracker_release``, second round of 32 reads
   * - 24 (all)
     - ``wqe_ptr_table.sv:295``
     - placement error set in entry 12 at every consume
     - ``QCTRL`` bit 2 after ``tracker_release``
   * - 26 (all)
     - ``wqe_ptr_table.sv:356``
     - an aged operation is not granted its macro
     - ``aged_doorbells``, ``CNT_PTR_DISPLACED``
   * - 29 (all)
     - ``wqe_ptr_table.sv:490``
     - consume lookups of a flushing queue
     - ``enable_during_flush``
   * - 91 (ctl)
     - ``wqe_ptr_table.sv:465``
     - displaced consumes not flagged
     - ``aged_doorbells``, ``CNT_PTR_DISPLACED``
   * - 98 (ctl)
     - ``wqe_ready_sched.sv:117``
     - flush engine's group pointer never moves
     - ``flush_order(810, 70)``
   * - 99 (ctl)
     - ``wqe_ptr_table.sv:568``
     - flush end lost in entry 4
     - ``pointer_cache_ends``, ``QPTR`` after the flushes
   * - 111 (ctl)
     - ``wqe_ptr_table.sv:562``
     - ``BASE_HI`` write lost in entry 11
     - ``pointer_cache_ends``, ``BASE_HI`` read back

Each of these was repeated by hand on a mutated bench built from the worktree's bench and the mutated
netlist of ``build/sb/fetch_mut3``, and each fails ``+test=credit,wrap,fetch_corners``. Run alone over
all 150 mutants of that netlist, ``+test=fetch_corners`` fails on 98 and stops first on 22 different
checks, among them the first round of 32 reads after the core reset (13 mutants) and ``QCTRL`` after the
flush with enable set again (6). The checks that no mutant reaches first were seen to fail once each
with a fault put into a scratch copy of the bench, never committed:

* the last beats released early: reads issued while every tracker waits for its fourth beat
* a stray beat for a free tracker: ``CNT_DROP`` moves
* the last beats never released: queues 161 and 185 not fetched
* 30 reads and one rival read held: 31 reads before the hold-back count
* ``rdreq_ready`` held low: the read of queue 700 not issued
* the model told of the enable during the flush, with mutant 29: consumes answered with a line

Both checks on commit 2b79686 (folder ``build/sb/fetch_mut5``) pass, in 686 s for the mutants::

   PASS  bench        15 of 15 items passed, 130 s
   PASS  mutants      2 of 2 items passed, 686 s
   all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

An earlier run (folder ``build/sb/fetch_mut4``) gave 27 of 30 and 15 of 20, but its mutated bench was
built while the test file was being edited, so it records no single commit. The check's pending row is
removed from ``signoff/pending``, since sign-off fails a pending row under which nothing fails. With no
mutant, the top's bench check (``signoff run signoff/wqe_cache.toml --only lock,design,bench -j 3``,
folder ``build/sb/top_bench``) passes on the same commit, 16 of 16 items. The top's own mutant check and
coverage have not been run again.

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 22 14

   * - Folder
     - Commit
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Mutant seconds
   * - ``build/sb/fetch_mut3``
     - 3669711
     - 19 of 30
     - 14 of 20
     - 1047
   * - ``build/sb/fetch_mut5``
     - 2b79686
     - 27 of 30
     - 18 of 20
     - 686

Five survivors are left. The reasons below come from the RTL and from repeating each mutant by hand;
none was proved.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Mutants
     - Why no run sees them
   * - 10 (all)
     - The payload flops of tracker 15 load at the falling edge inside the grant cycle, with the same
       values, since the grant's inputs come from flops. The payload is read only once the tracker is
       valid, from the next rising edge, or for a beat of that tag in the grant cycle, which is dropped
       and whose lookup result the completion buffer never uses.
   * - 17 (all)
     - A needed write-back ages after three cycles instead of four, which only moves the cycle in which
       it displaces a consume. No run pins down that cycle.
   * - 18 (all)
     - Entry 11 is never replaced once valid, so the cache works with 15 entries. Only a consume that
       misses while every other entry is pinned or dirty could tell, and a lookup pins an entry for 11
       cycles, so polling cannot hold 15 entries at once.
   * - 90 (ctl)
     - The issue's set register is loaded in every state but ``COUNT`` instead of in ``COUNT`` alone. It
       then takes its value at the end of ``ROOM`` from the same queue and ``FI``, and is read only from
       ``DECIDE`` on.
   * - 102 (ctl)
     - One tracker's done count keeps its value over a core reset. The count is cleared at the tracker's
       next allocation, and a done for a free tracker is ignored, so no output changes.

Top level, bank 0 tag write
---------------------------

The top's mutant check on commit ff001c6 (folder ``build/signoff/ci_bench`` of a clean clone) caught 29
of 30 and 20 of 20. Its survivor, mutant 1, is bit 3 of ``~need_consume`` inverted in the tag write go
at ``wqe_bank_reserve.sv:278``, drawn in ``u_bank0`` alone. ``tag_write_against_lookups`` catches that
change in bank 1, but its queues (5 and 9) place every line in bank 1, so bank 0's tag port was never
driven this way.

Commit f866536 runs the test once in each bank, with the polled queue 4 + bank and the filler 8 + bank,
so sets 1 and 2 of every bank are used. The taker and the crowded queue are now taken from queues 0 to
255, because the one for bank 0 in the upper quarter would be queue 264, which ``hold_victims`` needs
unused. Each pass used to wait in ``wait_fetched`` for its full 8,000-cycle limit, since the polled
queue's held read never completes. A pass now waits for the filler's fetch index alone, so the run
``+test=full,bank_corners`` takes 43,652 cycles against 44,892 with the single bank 1 pass.

We built a mutated bench from the worktree's testbench and that folder's ``mutants/mutated.v``, in the
same way as its ``mutants/bench0``. With ``+signoff_mutant=1`` the run ``+test=full,bank_corners``
fails at cycle 18639 in the bank 0 pass, with one lookup displaced by a tag write that had a free cycle
within two. With no mutant every one of the twelve runs passes.

The top's check on commit f866536 (``signoff run signoff/wqe_cache.toml --only
lock,design,bench,coverage,mutants -j 4``, folder ``build/sb/top_mut``) catches every mutant::

   PASS  bench        16 of 16 items passed, 201 s
   PASS  coverage     3 of 3 items passed, 205 s
   PASS  mutants      2 of 2 items passed, 636 s
   all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 2 set aside)
   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Mutants 20 and 29 were set aside by the check's own rule and redrawn. Line and branch coverage are
unchanged at 1595 of 1605 and 620 of 627. The mutant seconds of the two runs are not comparable,
because the machine carried other jobs during the second.

.. list-table::
   :header-rows: 1
   :widths: 22 12 20 20 14

   * - Folder
     - Commit
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Mutant seconds
   * - ``build/signoff/ci_bench``
     - ff001c6
     - 29 of 30
     - 20 of 20
     - 452
   * - ``build/sb/top_mut``
     - f866536
     - 30 of 30
     - 20 of 20
     - 636

The bank's check on the same commit (``signoff run signoff/wqe_bank.toml --only
lock,design,bench,mutants -j 3``, folder ``build/sb/bank_mut``) passes with 27 of 30 and 16 of 20, in
535 s for the mutants, as ``build/sb/bank_mut5`` did on commit 942a508. Its seven survivors (3, 4, 28,
90, 96, 98 and 108) are the ones listed under bank corner tests. The fetch partition's check on commit
eac5138 (``signoff run signoff/wqe_fetch.toml --only lock,design,bench,mutants -j 6``, folder
``build/sb/fetch_mut_final``) also passes, with 27 of 30 and 18 of 20 as before, in 436 s for the
mutants.

Set hold of run 52
------------------

The sign-off runs of run 52 (``runs/20_rare_consumer.rst``) drew their mutants from the RTL of the new
set hold. The bank caught 27 of 30 and 15 of 20, the fetch partition 26 of 30 and 16 of 20, and revision
B's top 29 of 30 and 17 of 20, each over its bar. Four survivors lie in the logic that the set hold's
mend added or changed, and no bench case reaches them yet:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Mutant
     - What it changes
     - The case that would catch it
   * - bank 94 (ctl), ``watch_hit`` stuck at 1
     - Every request of another queue counts as one of the watched queue, so a hold whose holder no
       longer requests ends after 64 requests of other queues in all rather than 64 of one.
     - ``hold_release`` has one other requester, the refetched victim, so both rules end the hold at
       the same request. A dead hold with two other queues requesting in turn, with a bound between
       64 and 128 of their requests, would catch it.
   * - top 101 (ctl), ``other_request`` with ``hold_valid`` inverted in ``u_bank1``
     - The counts never advance while bank 1 holds a set, so a hold there whose holder was disabled
       never ends.
     - ``hold_release`` runs in bank 2 alone. The same case in every bank, as ``set_hold`` runs.
   * - top 103 (ctl), ``holder_seen`` stuck at 0 in ``u_bank2``
     - The holder's requests and waiting consumes never restart the counts, so a holder that still
       waits loses the set after 64 requests of another queue.
     - Every case grants its holder before that. ``hold_without_victim`` with the reserved read held
       longer, and a check that the refetched victim is not read before the holder.
   * - top 98 (ctl), the deny count's saturation at 7 stuck off in ``u_fetch``
     - The count wraps from 7 to 0, so a consume that comes after the eighth deny marks a request only
       once the count has come round to 7 again, up to eight denies later.
     - The cases bound the read, not the deny at which the victim is named. ``rare_consumer`` with a
       bound on the flush after the ask.

These are listed here and have no test yet.
