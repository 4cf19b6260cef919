Design review
=============

Before design work began, the plan was reviewed against concrete failing cases, and this table keeps the
result. Each row gives the case that breaks the plan as first written, its severity, the fix taken into
:doc:`plan` and the test or run that covers it. Rows DR-14 and DR-15 come from the model checking
(:doc:`plan`, Findings), DR-16 from the reset structure of the RTL, and DR-17 from random bench runs
with other seeds, reasoned from the RTL. Rows DR-18 to DR-21 come from a second reading of the plan
against the requirements. That reading also raised a flush that overlaps consumes of its queue still in
flight, which the plan already excluded (Queue flush, step 2). Assertions in the flush engine now check
that no consume of a flushing queue commits after ``CI`` is read, and the bench runs a directed case
for it (``test=reconfig``, flush against consumes in flight).

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - One queue is consumed in every cycle. After a miss, or after a multi-line hit whose squashed
       followers were still counted, every later speculative ``CI`` is too high, and the queue is
       answered not-ready for as long as it is polled. Two queues consumed in turn lock up the same way.
     - serious
     - Commits are made per answer slot, each slot moving ``CI`` by one for the queue whose line it
       carries. The guess repairs itself. The merge reports a wrong index, and the fetch partition stops
       counting that queue's requests in flight and guesses again from the true ``CI``. The fetch
       partition ignores a repair whose request, now at C6 of its in-flight register, an earlier repair
       has already uncounted.
     - Murphi pipeline model (liveness and order). Bench run ``test=stream``.
   * - DR-2
     - The credit limit is 4 and four lines are fetched. A doorbell with ``PI`` = 8 arrives while no
       credit is left. The consume returns credit, but only a doorbell sets the ready bit, so lines 4 to
       7 are never fetched.
     - serious
     - Every commit that changes ``PI``, ``FI``, ``CI`` or the enable bit evaluates readiness again.
     - Bench run ``test=credit``.
   * - DR-3
     - Consumes rotate over 17 or more queues of one pointer macro and read it in every cycle. Dirty rows
       never get a write cycle, doorbells and fetch issue for that macro starve, and the next consume
       finds no cache entry, so it either stalls and breaks the fixed latency or loses its commit.
     - serious
     - A consume pins its entry from C1 to its commit, and the cache keeps free or clean entries for the
       commits in flight. Any other access that has waited four cycles takes the macro, and the consume
       it displaces is answered not-ready and counted. The worst-case rate of one line every two cycles
       is stated.
     - Bench run ``test=rotate`` (20 queues of one pointer macro, fixed latency, progress of doorbells
       and fetches, rate measured).
   * - DR-4
     - With ``FI`` = 0xFFF8 and ``PI`` = 0x0002, taking the lesser of ``PI`` and the group end selects 10
       lines over three groups, which never fit. With ``FI`` = 0xFFFC and ``PI`` = 0xFFFE, it takes the
       wrapped group end and fetches lines that were never posted.
     - serious
     - ``n = min((PI - FI) mod 2^16, 4 - FI[1:0])``, and all index arithmetic is done on distances
       modulo 2^16.
     - Bench run ``test=wrap`` (rings of 4 and 32,768 entries).
   * - DR-5
     - R0 is a 2-line hit in bank 0, R1 a 4-line hit in bank 1 squashed by R0's continuation, and R2 a
       1-line hit in bank 1. Bank 1 goes on reading R1's continuation lines and blocks R2, or, if the
       lookup wins, a beat carries the wrong line.
     - minor with the rule, serious without
     - Continuation reads win the data macros, and the merge's cancels reach the banks in C6.
     - Bench run ``test=cancel`` (exactly this sequence, R2 must hit).
   * - DR-6
     - A core reset alone loses the dirty pointer cache. The macro row keeps enable set with old ``CI``
       and ``FI``, so the first doorbell after the reset refetches old lines and the head line is not
       fetched again.
     - serious
     - Enable and ready bits are flops cleared by a core reset, and software rewrites the rows before
       enabling.
     - Bench run ``test=core_reset`` (mid-traffic, doorbell and consume in the first cycle after).
   * - DR-7
     - Software disables a queue, rewrites its ring base and enables it. Old tags still hit and return
       descriptors of the old ring, the old group's completion fills lines of the new ring, and
       ``FI - CI`` wraps to 65,535.
     - serious
     - A disable flushes the queue (issue stops, trackers drain, lines ``CI`` to ``FI`` are freed, ``FI``
       is set to ``CI``), and a status bit shows when configuration may be written.
     - Bench run ``test=reconfig`` (resident lines and an outstanding read at the disable, no stale
       descriptor, accounting intact).
   * - DR-8
     - The driver writes a 3-line descriptor across a group boundary. The head never completes, the queue
       stays not-ready, and its lines hold a set that the all-or-nothing reservations of other queues then
       cannot get.
     - serious
     - A head whose extra lines cross its group end flushes and disables the queue and sets an error
       register.
     - Bench run ``test=reconfig`` (crossing descriptor, another queue on the same set keeps working).
   * - DR-9
     - With a credit limit of 2 and a full group pending, the range never fits, and the queue is picked
       again and again without being issued.
     - minor
     - The credit limit is at least 4, and a smaller write is stored as 4.
     - Bench run ``test=credit`` (write 2, read 4, the queue progresses).
   * - DR-10
     - A paused queue keeps one filled line in a set. Another queue's 4-line group that maps there is
       denied on every retry while the bank is nearly empty.
     - serious
     - After eight denies in a row of a queue whose consumer found it empty, the bank names the queue
       owning the set's oldest filled line of another queue, which is flushed and fetched again later
       (`Victim rule, issue start and register crossing`_).
     - Murphi message model (no deadlock with a parked queue). Bench runs ``test=reconfig`` (parked
       queue, its needy queue asked for) and ``test=full`` (every way of a set).
   * - DR-11
     - With one doorbell per one-line descriptor over many queues, each read holds a tracker for 600 ns
       with a single line, and fetch falls to 3.4 GB/s against 13.65 GB/s.
     - serious for the stated rate
     - The 13.65 GB/s figure assumes full groups and is measured so. A partial group is held back while
       fewer than four trackers are free. The one-line workload is measured and reported beside it.
     - Bench runs ``test=workload`` (``FIGURE fetch_bytes_per_cycle``) and ``test=one_line`` (``FIGURE
       one_line_bytes_per_cycle``).
   * - DR-12
     - The plan did not say how utilization is counted. Read as cells over the free area, a 95 x 180 um
       bank is at about 25%, and at 52% the die becomes 1.57 times as tall as wide.
     - serious for the outline
     - Utilization is standard cells, taps and macros over the core area, as placement and sign-off
       report it. A bank is then about 91 x 180 um and the die about 295 x 372 um, and the width that the
       aspect of 1.3 leaves over goes to the center column's top regions.
     - First placement of each partition (runs/ record of its area and utilization). The outline is
       derived from these at RTL freeze. Run 11 gives a bank of 88.9 x 182.5 um and a die of 300.4 x
       390.4 um at an aspect of 1.30.
   * - DR-13
     - Two stacked banks take 360 of 370 um, which leaves 10 um for a north strip and the channel between
       the banks, and the channel's horizontal tracks cannot carry the 1,024 data nets at the facing
       edges.
     - minor
     - The AHB-Lite logic moves into the center column above the fetch partition, the channel between
       stacked banks is 12 um, and bank data nets climb to M6 over the banks.
     - Top-level global route, congestion map and overflow at the first top placement.
   * - DR-14
     - A queue is disabled while its reservation is at the bank. The flush drain sees no tracker and no
       consume of the queue and ends, and ``FI`` is set to ``CI``. The grant then moves ``FI``, fills a
       tracker and sends a host read for a disabled queue. Its ways stay reserved for good, or the flush
       lookups free them under the live tracker, whose beats then fill ways that another queue may own.
     - serious
     - The flush drain also waits for the queue's issue in progress to get its answer, grant or deny,
       and a grant then holds a tracker that the drain waits for. The issue counts as busy until its
       tracker is visible to the drain's registered tracker check. Status: in the RTL since the commit
       that fixes the faults found by the bench and the Murphi models.
     - Murphi message model (``message_two`` holds, ``message_bad`` without the wait fails, trace in
       ``tests/cases/murphi_flush_reservation.txt``). RTL assertion that no flush frees the lines of a
       queue with a live tracker, checked in the bench runs. Bench run ``test=reconfig`` (disable in
       traffic with an outstanding read).
   * - DR-15
     - A lookup whose count is already wrong hits a filled head with extra lines. Its bank reads the
       first continuation line in the request's C5, since the cancel for a wrong count arrives in C6, and
       the read takes the data port from the head read of the next request in the same bank. A resident
       head at the true ``CI`` is answered not-ready.
     - minor (costs hits, never correctness)
     - Early cancel. When deciding slot T, the merge checks the count of the lookup in C4 against the
       commits of its queue in slots T-3 to T and sends ``beat_cancel`` to its bank for T+1, and the
       late cancel at T+1 for a wrong count in slot T is gone. The longest not-ready run falls from 9 to
       7 (6 to 4 with every line resident). Status: in the RTL since the commit that fixes the faults
       found by the bench and the Murphi models.
     - Murphi pipeline model (``pipeline_one`` holds with K = 9, ``pipeline_fix`` with the early cancel
       and the lost-hit check with K = 7, trace in ``tests/cases/murphi_lost_hit.txt``). Bench run
       ``test=stream`` (hit rate), which passes with the fix.
   * - DR-16
     - Resets pass two synchronizer flops and two reset pipeline registers. The port outputs fall only
       about 5 cycles after ``rst_n`` falls at the pin, and the AHB slave leaves reset 2 ``hclk`` cycles
       after ``hresetn`` rises. A consume, doorbell or completion in the first window, or an AHB transfer
       offered in the second, is not served correctly.
     - minor
     - For the core reset the integration rule stated in :doc:`interface` and :doc:`integration` stays,
       and the DMA and packet engines are reset with the block. For the AHB reset the RTL is fixed. The
       slave samples the address phase in flops without reset, since masters drive IDLE while
       ``hresetn`` is low, and holds HREADYOUT low in the data phase until it is out of its synchronized
       reset and the access completes. The AHB master needs no release rule.
     - Bench run ``test=ahb`` (access in the first ``hclk`` cycle after ``hresetn`` rises). Bench run
       ``test=core_reset`` (reset in mid-traffic, doorbell and consume in the first cycle after it).
   * - DR-17
     - Several queues have their head groups in one set. While the set has no filled line its deny count
       stays at 8, so the first deny after a line fills names that line's queue as the victim at once.
       The line is flushed about 5 cycles after it fills, before a consumer asks for it. In one random
       run three queues in one set were flushed 44 to 76 times each and barely advanced.
     - serious for throughput under set contention, not for correctness
     - First a fill in the set cleared its deny count. That rule left two unconsumed queues flushing each
       other (VR-3), so the victim rule now names a line only on behalf of a waiting queue and never
       within 64 cycles of the line's fill (VR-6, VR-7).
     - Bench runs ``test=random`` with seeds 1 and 2, and seeds 1 to 60 in the four-state simulator
       without a stuck queue. ``test=starve`` (``shared_set``).
   * - DR-18
     - Queues B and C each park two filled lines in one set and are not consumed. Queue A needs the
       whole set. The deny limit names B, B is flushed and is ready again at once, so the round-robin
       pick gives B its two ways back before C is flushed. C is then flushed and refetched the same
       way. Four ways are never free together, A is never fetched, and host reads are wasted.
     - serious
     - The deny that names a victim makes the bank hold the set for the denied queue. Other queues are
       refused there without counting, every eighth deny of A names the next victim, and the hold ends
       when A is granted, or after requests of other queues once A no longer requests the set (VR-16).
     - Bench run ``test=starve`` (set hold case in each bank, the hold's end after 64 requests of the
       victim once its queue is disabled, and no victim while the other lines are reserved but not
       filled).
   * - DR-19
     - The last beat of a disabled queue's read waits in the bank's fill register behind consume reads.
       The tracker has freed after its four beats, so the flush finds no tracker, frees the way, and the
       late fill marks it filled. The way may already belong to another queue, which would be answered
       with the old queue's descriptor, or a stale line keeps the old key.
     - serious
     - A pending fill whose line is freed is dropped, also when the free and the write fall in the same
       cycle, and a reservation never takes the way of a pending fill. The plan had the first rule, and
       the same-cycle case was added to the RTL.
     - Bench run ``test=reconfig`` (fill after free, with the owner's last beat held at the host). Bank
       assertions that no freed line receives a fill and that a filled line stays reserved.
   * - DR-20
     - Every tracker is busy with full groups and each freed tracker is taken again at once, so fewer
       than four are ever free. A queue with one posted line, whose driver waits for it before posting
       more, is held back as a partial group for as long as the load lasts.
     - serious
     - The first queue held back is tracked, and after its eighth hold-back it takes the next free
       tracker ahead of the round-robin pick. A deny of the tracked queue restarts its count.
     - Bench run ``test=starve`` (partial-group bound, with a host that completes one read at a time).
   * - DR-21
     - A hit with an extra line sends that line in the cycle that carries the refusal of the next
       request. The one ``desc_queue`` port cannot name both queues, and the plan did not say which it
       names, so the packet engine could steer a line to the wrong packet or log the refusal against
       the wrong queue.
     - serious for integration
     - ``desc_queue`` names the queue of the line while ``desc_valid`` is high, else the answered queue.
       Refusals are matched to their requests by the fixed latency. :doc:`interface` states both.
     - Bench run ``test=cancel`` (refusal on a continuation beat), and the bench checks ``desc_queue`` on
       every continuation beat.

The review also recomputed these budgets and found them consistent: the latency of 7 cycles against the
limit of 8, cycle C4 (tag compare to data macro address) at about 0.6 ns of 1.0 ns, the pointer row in
128 bits, the IR-drop split adding to 3%, and the 420 ps that revision B leaves for a register at the
pin.

Revision B ECO
--------------

Before revision B's ECO ran at full size, its plan (the requirements, :doc:`plan` and the ECO's scripts,
constraints and sign-off configuration) was reviewed apart from its writing for faults in the pin move,
the budgets, the frozen clock tree and the instance count, each with a concrete case. The trial ECO
behind it ran on an earlier revision A final.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - ECO-1
     - ``make signoff`` built and signed off revision A alone, so revision B's budgets, pins and
       instance count were never judged by it.
     - serious
     - ``make signoff`` builds revision B after revision A, proves it equal to the RTL and runs
       ``signoff-wqe_cache_rev_b``; revision B's own checks have make targets of their own.
     - ``make signoff`` (``=== signoff-wqe_cache_rev_b``), ``make flat-timing-rev_b``,
       ``check-targets-rev_b``
   * - ECO-2
     - The 59 host read output registers stay where revision A placed them, 98 to 115 um from the moved
       pins, and ``rdreq_valid``'s inverter also drives the enables of about 120 flops. The trial closed
       ``rdreq_valid`` at +17.5 ps on the router's extraction, inside the 27 ps by which sign-off reads
       repeater chains slower.
     - serious
     - Each moved output gets a chain of its own from its register (a driver beside the register, a
       buffer at the pin in the ECO region, long wires on M6 and M7), and the shared inverters' other
       loads keep their own buffer. ``rdreq_ready``'s buffer moves to its pin at a higher drive.
     - Sign-off timing of revision B (``runs/11_rev_b.rst``)
   * - ECO-3
     - The ECO reported "failures 0" with -0.2 ps of setup on ``cpl_tag[4]``, and make went on.
     - minor
     - The route stage and the final check fail on setup under 27 ps at SS on a changed port's path,
       on any negative setup at SS or hold at FF, and on router or antenna violations.
     - Seen to fail on the earlier revision A (-31.3 ps at SS)
   * - ECO-4
     - The pin step set every pin to PLACED, so the supply pins changed status unseen.
     - minor
     - Each pin keeps its own status, and the pin check compares it.
     - Seen to fail on a copy with ``VDD`` set to PLACED
   * - ECO-5
     - Detailed routing rewired 42 clock nets, which neither the ECO's check nor the frozen clock tree
       compares.
     - minor
     - Held clock nets lost their spacing rule when made special, so they are routed as usual, the
       rewired ones are listed, and every register's clock arrival must stay within 5 ps of revision A's.
       The 5 ps bound is the project's own choice.
     - ``reports/eco_final.clocks`` and the final check
   * - ECO-6
     - The repair calls could rebuild logic, which the frozen logic check forbids.
     - minor
     - Every repair skips logic rebuilds, keeps logic and copies no register.
     - Sign-off's frozen check on revision B
   * - ECO-7
     - The moved pins' span and order were checked after the pin step only, and sign-off excepts them.
     - minor
     - The final check tests them again on the final database.
     - ``make check-targets-rev_b`` and the final check
   * - ECO-8
     - Two moved pins at the same height on different layers could swap unseen in a stable sort.
     - minor
     - The order is checked strictly against ``pins_rev_b.tcl``, and a tie fails.
     - Seen to fail on a copy with a tie
   * - ECO-9
     - The plan's 420 ps between pin and register leaves out the register's clock arrival against the
       mean, 5% OCV, clock to output and setup: about 370 ps remain from clock pin to output pin.
     - minor
     - :doc:`plan` and :doc:`margins` state the usable budget and the measured margin.
     - :doc:`margins`
   * - ECO-10
     - The integration note gave revision B's span on an old die (its last three pins lay above it) and
       a ``REVISION`` knob that would rebuild the top instead of running the ECO. The span stood in two
       files.
     - minor
     - The note quotes the final DEF, the knob is gone from it, and the ECO reads its span from
       ``pins_rev_b.tcl`` alone.
     - ``make pin-tables``
   * - ECO-11
     - ``signoff/wqe_cache_rev_b.limits.toml`` is not among the locked limits, so an edit to it passes the
       lock check.
     - minor
     - None in the project: the file is the project's own, and its entries restate the requirement's
       550 ps and 1,500 instances.
     - Review of each change to the file
   * - ECO-12
     - The route stage counted antenna violations without failing and ran no hold repair after its
       routed setup repair (hold fell from 11.3 to 7.3 ps at FF in the trial).
     - minor
     - Antennas and negative hold fail the stage, and hold is repaired to 20 ps on the moved ports'
       paths. The completion inputs keep revision A's hold, since hold buffers in the full west strip
       cost 60 ps of setup there.
     - Revision B's route stage and sign-off hold


Host read pause (revisions A1 and B1)
-------------------------------------

The host read pause came as a late functional change to both released revisions. Before its RTL patch
and ECO scripts were run at full size, the change (the requirement, :doc:`plan`, :doc:`interface`, the
patch plan with its RTL difference and the ECO plan) was read by a reader who had no part in it, hunting
faults in the pause rule and the ECO. Rows PR-1 to PR-5 are the cases that the change request named,
rows PR-6 to PR-10 are what the reading found, and rows PR-11 to PR-14 came from the trial runs on
the misses of revisions A1 and B1 after runs 42, 44 and 45. The reading modelled the port cycle by cycle (300 random
runs of 20,000 cycles with pause toggles, stalls and gaps) and found no read lost, duplicated or
reordered, no ``rdreq_valid`` rising while paused and the stated bound holding, for the port logic as
patched. It read but did not start the trial ECO runs, simulated no RTL or netlist and ran no B1 trial.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - PR-1
     - A ``PAUSE_RD`` write takes effect in the cycle that the port takes a read with its pin register
       free. A gate on the next state of ``rdreq_valid`` and on the registered ready alone leaves the read
       in the address register with valid low, while the scheduler has moved on, and its tracker, lines
       and queue flush wait for ever.
     - serious
     - The port keeps such a read: a new flag ``rdreq_held`` marks a read in the pin register held back
       by the pause, and the address registers load exactly as before. ``fetch_rdreq_ready`` falls at the
       edge after the pause takes effect, so at most one read is taken after it, and that one is held.
     - Bench tests ``pause_set`` (the write's core edge swept over a held pin register, a draining skid
       entry and a take with the pin register free) and ``pause_clear`` (the clear on a take)
   * - PR-2
     - The ``ahb`` run writes 0x0030 and expects 0, and the four-state bench waits for an ``ID`` of
       0x5143_0001. Both fail on the patched RTL.
     - medium
     - The patch moves the unmapped-address check to 0x0034, which stays unmapped, and makes the expected
       ``ID`` follow the revision in the model and the four-state bench. ``eco/README.rst`` lists each
       change to an existing run.
     - Patched bench, and the four-state runs of both new netlists
   * - PR-3
     - A read of queue q held by the pause blocks the flush of q, whose drain waits for that read, and
       every later flush queues behind it.
     - medium
     - Specified, not changed. Such a flush ends after the pause or a core reset, and
       :doc:`integration` gives the driver's order of steps.
     - Bench test ``pause_flush``
   * - PR-4
     - ``PAUSE_RD`` cleared by the register block's own reset could fall before the port registers reset,
       so a read in the skid entry would be presented during the reset.
     - medium
     - The register takes the host read port's reset register, ``west_rst_n``, and clears at the same
       edge as the port.
     - Bench test ``pause_core_reset``
   * - PR-5
     - A metal-only change would join the register decode, ``ID``, ``STATUS`` and the read data, above the
       fetch partition, to the spares of the ECO region. The request put that at 340 um or more and 53 fF
       against an x1 spare's 46 fF, with no repeater possible.
     - serious
     - Confirmed and corrected from the final layouts (``make metal-only-legs`` on run 52's, both
       revisions alike). The legs are 421 to 442 um of wire, 76 to 80 fF at 0.18 fF/um, against 46.1 fF
       for an x1 spare output. Slew fails first: an x1 spare reaches the 320 ps limit at about 125 um, and
       these legs give 1.29 to 1.39 ns. The region's BUFx4 and INVx2 spares still give 860 and 1,003 ps
       at the far pin. Even the 117 to 158 um legs to the host read port registers miss setup by 160 to
       232 ps with one spare gate in the next state. The change is therefore a functional ECO with new
       cells beside the logic they join. :doc:`plan` says where a later base-layer revision adds spares.
     - Revision A1 and B1 sign-off
   * - PR-6
     - The ``rdreq_ready`` input path takes the pause terms. With ``rdreq_held`` in a spare flop 98 um
       from its readers the first trial missed by 50 to 70 ps after routing. With it beside
       ``rdreq_valid``, ``fetch_rdreq_ready`` still missed by 21.8 ps, since the base inverter on
       ``rdreq_ready`` (INVx1) was held and took the new loads (98 ps where it had 25).
     - serious
     - ``rdreq_held`` joins the clock leaf and scan chain of ``rdreq_valid`` beside it, and the base gates
       that drive the patch's nets may be resized (counted apart from added and moved cells). The pause
       register joins the leaf of the register block's read data, since a spare flop needs 400 um of
       wire each way and that wiring shifted a completion buffer register's clock by 8.7 ps.
     - ECO route and check stages, interface margins of A1 and B1 against their bases
   * - PR-7
     - The first patch held the RTL alone, so the patched copy ran revision A's bench and model, which
       expect the old ``ID`` and map and run no pause test.
     - serious
     - ``eco/pause.patch`` covers ``rtl/``, ``tb/``, ``model/`` and ``design.json``, and the four-state
       runs of A1 and B1 read the copy's bench.
     - CI step ``bench-rev_a1``, four-state runs of A1 and B1
   * - PR-8
     - Clearing the pause after a function-level reset without a core reset presents up to three reads
       formed before the pause (pin register, fetch output register, issue in progress).
     - medium
     - Specified: :doc:`interface` states it, and the driver ends the pause by a core reset after a
       function-level reset unless the old rings stay mapped.
     - Bench tests ``pause_clear`` and ``pause_drain`` (held reads delivered in ring order, each once)
   * - PR-9
     - The first text said a held read is presented at C+1 after a clear at C. When it waits in the fetch
       partition it is presented at C+2, and the skid entry never holds a read with valid low.
     - minor
     - :doc:`interface` gives both cases and the bounds on held reads.
     - Bench tests ``pause_set`` and ``pause_clear``
   * - PR-10
     - :doc:`interface` referred to a driver sequence that :doc:`integration` did not have, and
       :doc:`plan` did not mention revisions A1 and B1.
     - minor
     - Both notes now cover them.
     - This table
   * - PR-11
     - The patch took the earliest copy of each base signal. For ``fetch_rdreq_ready`` that was the host
       read port's ready net ahead of ``rebuffer7655``, 64 um on the ``rdreq_ready`` path: its new load
       and its new route, in jogs on M5 (13.1 to 21.7 fF), left revision B1 7.2 ps of flat setup at SS.
     - serious
     - A changed register's cone takes first the copy in its own base cone nearest its data pin, where
       the logic it replaces tapped the signal; a new register's cone keeps the earliest copy. Revision B1
       then keeps 11.2 ps (trial 43f). The repair still sizes ``rebuffer7655`` up for the new loads, so
       the net ahead of it is routed again in jogs and ``rdreq_ready`` kept 11.2 of revision B's 37.1 ps
       (release run 44). The routed repair now sizes only new cells and the base gates that the repair on
       estimated wires sized (trial 45a), and B1 kept 31.3 ps in run 45. Since 30a235e no base gate is
       sized and the net keeps its base wire: B1 keeps 33.3 ps (release run 46, PR-14).
     - Flat timing and interface margins of A1 and B1 (``runs/13_pause.rst``, 43a to 43h, 45a to 45h,
       46a to 46i)
   * - PR-12
     - The constraints count port delays from the register nearest the mean clock arrival
       (``at_mean_arrival``). A few picoseconds of clock change move that choice to another register,
       whose clock path shares a different part of the trunk with the launching or capturing register,
       and the reconvergence credit of a port path changes with it: 4.2 ps of revision B1's ``db_ready``
       hold and 6.5 ps of a trial's ``cons_ready`` setup, with no change on the path.
     - medium
     - The margins of A1 and B1 that the 5 ps bound judges are counted from the registers that the
       base's margins run took (``REFERENCES`` in ``scripts/chip_top_timing.tcl``, since 6f34596), so
       that a loss is a change of the paths and clocks; the margins with each revision's own registers
       are written beside them. The base's registers lie within 0.4 ps of the revisions' mean arrivals.
       Sign-off and the hand-off constraints still take each layout's own register.
     - Interface margins of A1 and B1 against A and B (``runs/13_pause.rst``, 45e)
   * - PR-13
     - The router moves wires of other nets to make way for the ones it routes, clock wires among them:
       revisions A1 and B1 rewired 36 and 30 clock nets, and a trial moved a register's clock arrival by
       5.6 ps. Held as special wires, the clock nets kept their wires, but the router then laid signal
       nets beside the trunks at the layer's spacing, where the tree's rule keeps twice that, and clock
       arrivals moved by up to 39 ps.
     - serious
     - The ECO's routing holds every clock net that keeps its connections, with a routing blockage beside
       each segment on M4 and above of a net under the double-spacing rule while the router runs, except
       where a kept signal wire already runs (``eco_route_held`` in ``flow/wqe_cache/eco.tcl``, which
       revision B's routing also uses). Only the two joined leaves are rewired. A blockage over a kept
       wire moved it off, and in run 47 that took 3.8 fF from a trunk beside the merge's registers and
       moved 39 arrivals by 8.8 ps; without those blockages arrivals stay within 1.8 ps (A1) and 1.5 ps
       (B1) of the bases. The router still moves signal nets around the new and taken-up nets that it
       routes.
     - ECO check of clock wires and arrivals (``reports/eco_final.clocks``, trials 45b to 45e)
   * - PR-14
     - The new logic joins the ``rdreq_ready`` paths. On A1 the new AO32x1 before ``fetch_rdreq_ready``
       is faster at FF than the gate it replaces, and the hold margin of the ``rdreq_ready`` input lost
       5.5 ps while its setup lost 3.3 ps (release run 45). On B1 the ready net after ``rebuffer7655``
       gained the new gate 30 um from its other loads and was routed again, and the setup margin lost
       5.8 ps.
     - medium
     - The ECO holds every base gate and base net (30a235e): new loads far from a base net hang on a tap
       buffer beside its driver, a base net that only gains or loses loads keeps its routed wire, and the
       new cells on it keep their size on the routed database. A port that loses more than 2 ps of hold at
       FF takes the new cells on its worst hold path back towards synthesis's threshold voltage while
       their paths keep 15 ps at SS: A1's AO32x1 goes from SLVT to LVT. A1 keeps 80.1 of 84.1 ps of hold
       and B1 33.3 of 37.1 ps of setup; no interface of either loses more than 4.0 ps (release run 46).
     - Interface margins of A1 and B1 (``runs/13_pause.rst``, trials 46a to 46i, run 46)


Victim rule, issue start and register crossing
----------------------------------------------

Five faults of release 1.1 were found by directed cases at the ports (VR-1 to VR-5). Their fixes change
the victim rule of :doc:`plan` (Victims), the fetch issue and the core side of the register crossing.
Before the layout ran, the fixes were read by a reader who had no part in them, hunting starvation,
livelock and deadlock in the new rule and the issue, and working each case through the RTL step by step
(VR-6 to VR-12). The reading simulated nothing. Later directed cases at the ports found VR-13 and VR-14.
The fix of VR-14 adds the port ``lkup_empty`` from the fetch partition to the banks. Before its layout
ran, it was read in the same way, and that reading ran its cases as directed simulations (VR-15). A
directed case with a consumer that asks once every 656 cycles found VR-16 and VR-17, whose fixes change
the bank's set hold and the pointer cache's WANTED bit. VR-18 is a weakness of that fix found by
reasoning.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - VR-1
     - Queues 425 and 486 need full sets 11 and 47 of bank 3, held by unconsumed queues 202 and 1020,
       and the packet engine asks for one of the two in every cycle. The bank kept one deny run, and a
       deny of the other set restarted it at 1, so the round robin's alternation never reached eight: 1,826
       denies, no flush and no read of either queue in 20,000 cycles.
     - serious
     - Each queue counts its own denies in its pointer row, so denies of other queues and sets leave the
       count alone.
     - ``test=starve`` (``split_denies``), ``test=full,bank_corners`` (``alternate_denies``)
   * - VR-2
     - Queue 511 (credit 65,535) posts 6,000 lines and is not consumed. Once the cache holds 960 of its
       lines its next group is denied eight times, the bank names the owner of the set's oldest line,
       queue 511 itself, and flushes it: 1,135 host reads and four self-flushes in 20,000 cycles.
     - serious
     - The victim is the oldest filled line that is not the requester's, and only a queue whose consumer
       found it empty can name one, so a queue that holds what fits is denied until a line is consumed.
     - ``test=starve`` (``larger_than_cache``)
   * - VR-3
     - Queues 647 and 470 need one set, neither is consumed. Each names the other once its lines fill:
       182 host reads of the same five lines and 181 flushes in 30,000 cycles (DR-17 left open).
     - serious for bandwidth
     - A victim is named only on behalf of a queue whose consumer asked while it had no line fetched.
     - ``test=starve`` (``shared_set``)
   * - VR-4
     - Sixty-four queues with full groups and a host round trip of 600 cycles: 12.86 bytes per cycle
       against the goal of 13.0. An issue started only while a tracker was free, so each tracker waited
       about 33 cycles after its last beat for a whole issue and the denies before it.
     - serious for the stated rate
     - The issue starts while every tracker is busy, and its grant waits for the first tracker to free.
       The workload run gives 13.10 bytes per cycle in the sign-off bench and 13.15 in four states.
     - ``test=workload``, which now takes the figure as the plan defines it
   * - VR-5
     - A core reset reaches the crossing while the acknowledge of a completed access is high. The reset
       branch loaded the error bit and zero read data at every edge, so both changed under the high
       acknowledge that the slave samples without a synchronizer, and its flops could resolve apart.
     - medium
     - In reset the error and read data are loaded only in the cycle the acknowledge rises.
     - ``test=ahb`` (``ack_reset``), with an assertion in the bridge that failed 14 times before
   * - VR-6
     - Without a fill guard, a waiting queue names a queue that is also being consumed as soon as its first
       line fills, before its consumer has the whole descriptor, and two such queues flush each other in
       turn.
     - serious
     - No line is named within 64 to 128 cycles of its fill.
     - ``test=random`` seed 1, which ended with three such queues stuck before the guard;
       ``hold_victims`` checks the 64 cycles
   * - VR-7
     - A guard bit per set, cleared by the next marked request, is used up by a second waiting queue, whose
       request clears it, so the third names the line 13 cycles after its fill.
     - medium
     - The guard is kept by time, two bits a set for this period of 64 cycles and the one before, and no
       request clears it.
     - Reasoned from the RTL. No run puts two waiting queues on one guarded set (listed weakness).
   * - VR-8
     - A bank that holds set S1 for queue A names a victim for queue B in set S2 without a hold. The victim
       is ready again at once and the round robin often gives it S2 back before B.
     - medium
     - A victim is named only when the bank holds no set or holds this one for the requester.
     - ``split_denies`` (two waiting queues in two sets of one bank)
   * - VR-9
     - A consume reads ``FI = CI`` in the cycle a grant moves ``FI`` and sets the wanted bit one cycle after
       the grant cleared it, so the queue's next group can name a victim while its first is in flight.
     - medium
     - The wanted bit is not set by a consume whose read coincides with a grant of that entry.
     - ``test=random`` seeds 1 and 2, which ended with queues flushing each other on a first version of
       the rule that had neither this guard nor the fill guard
   * - VR-10
     - The wanted bit stays set after the consumer stops asking, and a disable or a victim flush leaves a
       deny count of 7, so a later request is marked at once.
     - low
     - Every deny clears the wanted bit, so only a consume since the queue's last deny marks a request.
       The end of a flush and a ``QCI`` write clear both fields.
     - Reasoned from the RTL. No directed run (listed weakness).
   * - VR-11
     - Every deny marked the pointer row dirty, even when neither field changed, so queues denied in turn
       caused write-backs that aged past consumes.
     - low
     - A deny marks the row dirty only when the wanted bit or the count changes.
     - ``test=rotate`` (its write-back and displacement figures)
   * - VR-12
     - Bench runs and documents still described the removed rule, and ``alternate_denies`` failed any
       flush after alternating denies.
     - medium
     - ``hold_victims`` and ``alternate_denies`` check the new rule, and the plan, the interface and the
       message model describe it.
     - The bench runs and ``make model``
   * - VR-13
     - A queue holds its set after naming a victim, and its consumer then stops asking. The queue stays
       ready, so its unmarked reservations kept the hold's idle count at zero, and a waiting queue in
       another set of the bank, full of unconsumed lines, was denied without a victim for good: 1,840
       denies and no host read in 20,000 cycles.
     - serious
     - Every eighth deny of the holder in the held set names its next victim, so the hold ends in the
       holder's grant after its consumer stops asking (VR-16).
     - ``test=starve`` (``stale_hold``)
   * - VR-14
     - Queues 497 and 352 park two lines each in set 3 of bank 1, and seven ready queues are denied in
       turn in the full set 49 of bank 2, so the round robin reaches queue 66, which needs the whole of
       set 3 and is asked for in every cycle, every 88 cycles. Only its marked requests, one in eight,
       kept the hold, so the hold lapsed 512 cycles after each. Queue 497, ready again after its flush,
       then took the two free ways, and queue 66 was never fetched: 29 flushes and 14 refetches of each
       victim in 30,000 cycles.
     - serious
     - A consume that finds its queue enabled with ``FI = CI`` is sent to every bank (``lkup_empty``
       with the lookup's queue, index and set). Such a consume of the holder whose next line lies in the
       held set restarts the hold's counts, as a request of the holder there does, and the hold ends only
       after requests of other queues (VR-16), so it stands however seldom the issue reaches the holder.
     - ``test=slow_holder`` (fails before the fix)
   * - VR-15
     - With the consume rule of VR-14 comparing the queue alone, a holder in set 18 of bank 3 is
       disabled after its victim's flush, its ``QCI`` is rewritten to a group in another bank and it is
       enabled again. Its consumer goes on asking and finds it empty, so the hold of set 18 stands for
       good: a queue waiting in set 2 of the bank had no host read in 30,000 cycles (2,706 denies), and
       a queue with two lines for the two free ways of set 18 none either.
     - serious
     - Only a consume whose next line lies in the held set of this bank keeps the hold, and a consume of
       the holder whose next line lies elsewhere ends it.
     - ``test=stale_hold`` (third case, holder moved to another bank)
   * - VR-16
     - Queues 215 and 580 park two lines each in set 44 of bank 0, and queue 504, which needs the whole
       set, is asked for once every 656 cycles. Its marked deny names queue 215 and holds the set, but it
       still lacks two ways, and no consume comes within 512 cycles, so the hold ends. Queue 215, ready
       since its flush, takes the two free ways, the next ask names queue 580, and the round repeats:
       no host read of queue 504 in 30,000 cycles, 17 flushes, and the victims read again 9 and 8 times.
       Periods from 520 to 2,000 cycles fail the same way in every bank. Any idle limit in cycles leaves
       the case for a slower consumer.
     - serious
     - Every eighth deny of the holder in the held set reads the victim tags again, marked or not, so the
       one ask that started the hold carries it to the grant. The hold ends with the grant, at once on a
       request or an empty consume of the holder that concerns another set, or after the bank has taken
       64 requests of one other queue or 2,048 of other queues since the holder last requested the set or
       was found waiting there. Between two picks of a ready queue the round robin picks another queue at
       most 36 times and all others at most 1,027 times, so neither count ends the hold of a ready holder
       whose picks reach the bank.
     - ``test=rare_consumer`` (fails before the fix, and with the fix of VR-17 alone)
   * - VR-17
     - In ``rare_consumer``, queue 504 is the only ready queue, so it is denied about every 11 cycles. A
       consume that found it empty set WANTED after the row read of the request in flight, whose deny then
       cleared it, so the ask was lost. The asks at 0, 656 and 1,312 cycles marked nothing.
     - medium
     - A deny clears WANTED only if its request read it set.
     - ``test=rare_consumer`` (fails with the fix of VR-16 alone: no flush in 1,885 cycles)
   * - VR-18
     - A holder whose partial group is held back for want of free trackers sends no request to the bank at
       that pick. If that repeats over several laps of the round robin while many other queues request
       the bank, the bank's counts end a hold whose holder is still ready, and a victim can take the
       freed ways. The holder's next ask starts a new hold.
     - low
     - None. The partial group bound lets one held-back queue at a time go ahead after eight hold-backs.
     - Reasoning only, no case run. Listed weakness.

