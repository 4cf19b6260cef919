WQE prefetch cache
==================

The WQE cache sits between the PCIe DMA engine and the transmit packet engine of one 400G port of the
NIC. It keeps the next transmit descriptors (work queue entries) of 1,024 send queues on chip, so that
the packet engine gets them at a fixed latency instead of a host round trip. Software posts descriptors
in host rings and rings a doorbell with the new producer index. The cache fetches each queue's posted
lines in 256-byte host reads up to a per-queue credit and keeps them in four banks of 256 lines. When the
packet engine asks for the next descriptor of a queue, the cache returns it and frees its lines at once,
which returns their ways and their credit.

Every consume request is answered exactly seven cycles after it is accepted, with the first line of a
descriptor or with not-ready. A descriptor is one to four 64-byte lines and leaves at one line per cycle.
To keep that rate on one queue, the fetch partition guesses the index of each request from the requests
of that queue still in flight, and the output merge checks each guess against the committed index. A
wrong guess costs a not-ready answer, never a wrong descriptor.

The block is built in ASAP7 at 1.0 GHz with 36 SRAM macros in three levels. We planned about 106,000
cells. Synthesis gives about 114,000 over the hierarchy, and the routed levels of run 52
(``runs/runs.rst``) place about 163,000 without taps and fill. `Sizes and margins`_ gives the estimate
and the measured figures side by side. What is seen at the ports
and registers is specified in :doc:`interface`, and what the chip top needs to build around the block in
:doc:`integration`.

The RTL was frozen at commit 1c3ff77 and last changed for a set hold that stands until its holder is
granted, however seldom its consumer asks (VR-16 and VR-17 in :doc:`design_review`). An
RTL change needs a reason from a sign-off report, a review row or a failing test, and its commit message
names it. The outline derived at the freeze is in `Outline at RTL freeze`_ and holds for the changed RTL.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 40 12 20

   * - Level
     - Module
     - Instances
     - Contents
     - Cells (estimate, synthesized, placed in run 52)
     - Macros
   * - Top
     - ``wqe_cache``
     - (top)
     - West and east port registers, completion FIFO and distribution, output merge, AHB-Lite slave and
       its crossing, global registers
     - 12,000, 12,009, 39,498
     - none
   * - Bank partition
     - ``wqe_bank``
     - ``u_bank0`` to ``u_bank3``
     - Tag macros, line state, tag compare, data macros, fill register, continuation reads, way
       reservation
     - 19,000, 13,724, 17,071 each
     - 4 ``fakeram_256x128`` (data), 4 ``fakeram7_64x28`` (tags)
   * - Fetch partition
     - ``wqe_fetch``
     - ``u_fetch``
     - Pointer macros and pointer cache, ready scheduler, trackers, queue flush, per-queue registers
     - 18,000, 47,116, 55,175
     - 4 ``fakeram_256x128`` (pointer rows)

The estimates add up to about 106,000 cells and 36 macros. The synthesized cells are those of the final
netlists' synthesis, and the placed cells are sign-off's count of the routed levels without taps and fill.
They include scan, clock tree and repair buffers and, at the top, the buffers of the long buses. Each level has a sign-off
configuration of the same name. The package ``wqe_pkg`` holds the constants and the placement
functions. Only the wrappers ``wqe_sram_256x128``, ``wqe_sram_64x28``, ``wqe_clock_gate``, ``wqe_sync``
and ``wqe_reset_sync`` instantiate kit cells or macros.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 14 14 14

   * - Clock
     - Frequency
     - Period
     - Enters at
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 1.0 GHz
     - 1.0 ns
     - south edge
     - 30 ps
     - 8 ps
   * - ``hclk``
     - 400 MHz
     - 2.5 ns
     - north edge
     - 75 ps
     - 8 ps

The two clocks are asynchronous. ``hclk`` clocks only the AHB-Lite slave and its side of the crossing.
Skew within ``clk`` is held to 100 ps across the hierarchy. Timing closes at SS, 0.63 V, 100 C with 5%
OCV and a further 10% on the SRAM views, and hold also at FF.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 14 14

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``hclk``
   * - ``func``
     - 0
     - 0
     - 1.0 GHz
     - 400 MHz
   * - ``shift``
     - 1
     - 1
     - 100 MHz
     - 100 MHz

Clock gates (``wqe_clock_gate``, test enable from ``scan_en``) sit on wide registers loaded under an
enable, such as the FIFO entries, the fill register, the beat register, the pointer cache entries and the
trackers.

``rst_n`` and ``hresetn`` are asynchronous at the pins. Each is synchronized in its own domain by
``wqe_reset_sync`` (two flops) and bypassed by the pin in ``test_mode``. Inside a domain the resets are
synchronous and active low, because ASAP7 scan flops have no asynchronous reset. The partitions get the
synchronized core reset from the top. Only control registers, valid bits, counters and pointers are
reset. Wide data registers (beats, tags in flight, FIFO payload) are not.

The synchronized core reset is registered once beside each partition and once more for each unit inside
it, and twice on its way to each unit of the top. Every core flop therefore sees the reset a fixed two
cycles after the synchronizer, and no reset net crosses the die in one cycle. A partition acts on its
``rst_n`` pin one cycle late. In test mode the reset pipeline registers stay in the path, and they are
scan flops like the rest. The AHB slave takes the output of its synchronizer directly.

* The port outputs fall about 5 cycles after ``rst_n`` falls at the pin, at the fifth rising edge of
  ``clk`` after the fall (sixth if the synchronizer misses the first edge). The reset passes two
  synchronizer flops and two reset pipeline registers before the port flop.
* After ``rst_n`` rises, ``db_ready`` and ``cons_ready`` rise and the ``cpl_credit`` pulses begin at the
  fifth rising edge of ``clk`` (sixth if the synchronizer misses the first edge), two cycles later than
  without the reset pipeline.
* A transfer in the window after ``rst_n`` falls is not served correctly. The system therefore resets
  the DMA and packet engines with the block.
* The AHB slave leaves reset 2 ``hclk`` cycles after ``hresetn`` rises. It samples the address phase in
  flops without reset, which is safe because masters drive IDLE while ``hresetn`` is low. An access
  offered in the first ``hclk`` cycle after ``hresetn`` rises is taken, and its data phase holds
  ``ahb_readyout`` low until the slave is out of reset and the access completes.

The rules are stated for the chip top in :doc:`integration`.

Data structures
---------------

Ring indices
~~~~~~~~~~~~

Each queue has three 16-bit indices. ``PI`` is the producer index from the last doorbell, ``FI`` the
first line not yet fetched and ``CI`` the first line not yet consumed. All index arithmetic is on
distances modulo 2^16, so ``(PI - FI) mod 2^16`` lines are posted and not fetched, and ``(FI - CI) mod
2^16`` lines are resident or on their way. No line counter is kept, and a consume returns credit simply
by moving ``CI``.

A ring holds 2^L lines of 64 bytes, with L from 2 to 15 (4 to 32,768 entries), and its base is 256-byte
aligned. Line ``i`` belongs to group ``g = i[15:2]`` at offset ``i[1:0]``. A group is one contiguous
256-byte host read and never crosses a 4 KB boundary.

Pointer row
~~~~~~~~~~~

Queue ``q`` lives in pointer macro ``q[1:0]``, row ``q[9:2]``. The 128-bit row holds:

.. list-table::
   :header-rows: 1
   :widths: 12 10 40

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - ``PI``
     - producer index
   * - [31:16]
     - ``FI``
     - fetch index
   * - [47:32]
     - ``CI``
     - consume index
   * - [91:48]
     - base
     - ring base, host address bits [51:8]
   * - [95:92]
     - log2 size
     - L, 2 to 15
   * - [111:96]
     - credit
     - limit on resident lines ``(FI - CI) mod 2^16``, at least 4
   * - [112]
     - error
     - placement error, set when the merge reports a crossing head
   * - [113]
     - wanted
     - a consume found the queue enabled with ``FI = CI`` since its last deny
   * - [116:114]
     - denies
     - the queue's denied reservations in a row, saturating at 7
   * - [127:117]
     - zero
     - written as 0

The enable bit, the ready bit and the flushing bit of each queue are flops outside the row, three
1,024-bit arrays. A core reset clears them and leaves the rows as they are, so no stale row can be
enabled after a reset. The placement error bit lives in the row and, like the other row fields, keeps
what the pointer macro holds over a core reset. The ready bit holds only the pointer and credit terms of
readiness, and the scheduler masks it with the enable bit and the inverted flushing bit. A write of
``QCI`` clears the wanted bit and the deny count, so software's rewrite of a row before an enable also
clears what they held before a core reset.

Lines, tags and trackers
~~~~~~~~~~~~~~~~~~~~~~~~

A bank has 64 sets of four ways (256 lines). Tag macro ``w`` holds way ``w`` at address ``set``, and
its 28-bit word is ``{2'b00, queue[9:0], index[15:0]}`` for the line it holds. A line is stored at
address ``{set, way}`` of the four data macros, macro ``k`` holding line bits ``[128k+127:128k]``. Beside
the tags sit flops per line, ``reserved``, ``filled``, ``extra[1:0]`` and a copy of the tag's offset
``index[1:0]``. The extra-line count is copied from line bits [9:8] when the line is filled.

* A filled line stays reserved, and a line is present when it is reserved or filled.
* A line whose tag write is still pending is left out of lookups.
* Each set keeps its fill age order as a 6-bit pairwise matrix, updated at fill.

A tracker belongs to one host read. It holds the queue, the index of the first line, the bank, the set,
the way of each line, the mask of allocated quarters and the count of beats seen. The tracker number is
the host read tag.

Line placement
~~~~~~~~~~~~~~

For line ``i`` of queue ``q`` in group ``g = i[15:2]``:

* ``bank(q, g) = (q[1:0] + g[1:0]) mod 4``
* ``set(q, g) = q[7:2] ^ g[7:2] ^ {g[11:8], q[9:8]}`` (6 bits)

The four lines of a group go to one set of one bank, each in any free way. Consecutive groups of a queue
rotate over the banks, and queues with different ``q[1:0]`` start in different banks. Groups that differ
only in ``g[13:12]`` share a set, and the full index in the tag tells them apart.

Operations
----------

Doorbell
~~~~~~~~

An accepted doorbell writes ``db_pi`` as ``PI`` into the queue's pointer cache entry and re-evaluates
readiness. A doorbell to a disabled or flushing queue is accepted the same way and fetches nothing until
the queue is enabled and its flush has ended.

Readiness
~~~~~~~~~

Readiness is evaluated again at each update of ``PI``, ``FI``, ``CI`` or the enable bit. With all
distances modulo 2^16::

   n_next = min(PI - FI, 4 - FI[1:0])
   ready  = enable & !flushing & (PI != FI) & ((FI - CI) + n_next <= credit)

A consume that returns credit therefore re-arms a queue whose doorbell came while it had none.

Fetch issue
~~~~~~~~~~~

* A round-robin pick over the ready bitmap starts one issue at a time, whether or not a tracker is free.
* The issue takes ``n = n_next`` lines. A partial group (``n < 4 - FI[1:0]``) is held back while fewer
  than four trackers are free, so the last trackers go to reads that end a group.
* The first queue held back this way while none is tracked becomes the tracked queue, and we count its
  hold-backs. After its eighth it takes the next free tracker ahead of the round-robin pick, partial
  group and all, as long as it is still ready. Tracking ends when the queue issues or is no longer ready
  (disabled, flushing, no posted line or no credit), and a deny of the tracked queue restarts its count.
* The issue asks ``bank(q, g)`` to reserve ``n`` ways in ``set(q, g)``, all or nothing.
* On a grant, ``FI`` moves by ``n``. The issue then takes the first free tracker, in the cycle of the
  grant if one is free, fills it and sends a host read of group ``g`` with the tracker number as its tag.
* On a deny nothing changes but the queue's deny count, and the queue is tried again later.

Because the issue runs while every tracker is busy, a grant is usually waiting when a tracker frees, and
the tracker is taken again two cycles after its fourth beat leaves the completion FIFO. Starting only
with a free tracker left each tracker idle for a whole issue, and for every deny before it, after each
read (`Fetch throughput`_).

A bank serves one reservation at a time and picks free ways in ascending order. For a request at the bank
port in cycle V, ``resv_done`` comes in V+5 for a grant whose tag writes did not wait, in V+3 for a deny
and in V+6 for a deny that reads victim tags. Tag writes of one grant go to the four tag macros in parallel
with one common wait counter, so after four cycles of waiting they take the port in the fifth.

Victims
~~~~~~~

A queue can be denied for good when its set is full of lines of other queues that are not consumed
(DR-10). A bank then flushes one of those queues as a victim, but only on behalf of a queue whose
consumer is waiting, so that a flush always lets a waiting queue progress.

* A consume whose queue is enabled, not flushing and has ``FI = CI`` sets the queue's wanted bit in the
  pointer cache entry one cycle later, unless a grant of that entry comes in the cycle of the consume's
  read. A grant, the end of a flush and a ``QCI`` write clear it, and so does the deny of a request that
  read it set. A consume that comes after the row read of a request in flight therefore still marks the
  next one.
* Every deny adds one to the queue's deny count, up to 7. A grant, the end of a flush and a ``QCI`` write
  clear it.
* The issue marks a reservation (``resv_evict``) when the wanted bit is set and the count is 7, so the
  deny of that reservation would be the queue's eighth in a row and a consume found the queue empty
  since its seventh. The deny of a marked reservation starts the count again.
* A bank that holds no set and denies a marked reservation names a victim when the set has a filled line
  of another queue and no line of the set filled in the current or the previous period of 64 cycles. It
  reads the tags of the filled ways under the tag port rule and names the queue of the oldest filled
  line that is not the requester's.
* The deny that names a victim also makes the bank hold the set for the requester, one hold per bank.
  While the hold stands, a reservation of another queue in the set is denied and names no victim, and
  every eighth deny of the holder in the set, marked or not, reads the tags again under the same rule
  and names the next victim. One consume that found the holder waiting therefore carries the hold to
  its grant, however seldom the consumer asks again.
* The hold ends when the holder is granted in the set. It ends at once when the holder turns up
  elsewhere: a request of it for another set of the bank, or a consume that finds it enabled, not
  flushing and with ``FI = CI`` with its next line outside the held set. The fetch partition sends each
  such consume to every bank (``lkup_empty`` with the lookup's queue, index and set), unless a flush
  lookup takes its slot.
* A holder that was disabled, or moved without a consume, sends nothing more to the set. The hold then
  ends once the bank has taken 64 requests of one other queue, or 2,048 requests of other queues, with
  no request of the holder in the held set and no consume of it waiting there. Between two picks of a
  ready queue the round robin picks another queue at most 32 times, 36 with the partial group bound, and
  all others together at most 1,027 times, so a holder whose picks reach the bank keeps the set. Once
  the hold has ended, a queue waiting in another set of the bank can name a victim.

A queue is therefore never its own victim, and a queue whose consumer does not ask never starts a hold,
so every flush serves a hold that a consume started. Two queues that need one set and are not consumed settle: the one that holds the set keeps it and the
other is denied until a line is consumed, with no host read in between. A queue larger than the cache
stops fetching once the cache holds what fits of it. Denies of other queues or other sets do not touch a
queue's count, so two waiting queues denied in turn in two sets of one bank each name a victim after
eight of their own denies, the second once the first one's hold has ended.

The fill guard gives the consumer of a line that has just filled 64 to 128 cycles to take it before the
line can be named. Without a guard, a waiting queue whose set holds lines of a queue that is also being
consumed names that queue as soon as its first line fills, before its consumer has the whole
descriptor, and two such queues flush each other in turn (DR-17). A victim is named only where the bank
can hold the set for the requester, since the ways that the flush frees would otherwise go to whichever
queue the round robin reaches first, often the victim itself. A consumer that leaves a filled line
unconsumed for longer than the guard can still lose it to a victim flush, which costs a refetch but never
correctness.

The fetch partition flushes one queue at a time, and a victim that arrives while another is waiting to be
flushed is dropped, since a later eighth deny of the holder names one again.

Because the driver rings doorbells only at descriptor boundaries and no descriptor crosses a group, a
fetch never ends inside a descriptor. A resident descriptor is therefore whole once its beats arrive
and can always be consumed.

Completion
~~~~~~~~~~

A completion beat enters the four-entry completion FIFO, whose free entries are the credits held by the
DMA engine. The tracker is looked up by tag and quarter from the port register as the beat enters the
FIFO, and the entry keeps the result beside the data. A live tracker with that quarter allocated gives
the bank, set and way, and the beat moves to that bank's fill register. It is written into the data
macros in a cycle when no consume read needs them, and the line then becomes filled with its extra-line
count captured. ``fill_ready`` means that the fill register is empty, so a bank takes at most one beat
every two cycles.

A line freed by an eviction or a flush never receives a later fill. A pending fill whose line is freed,
also in the cycle it would be written, is dropped, and a reservation never takes the way of a pending
fill. Assertions in the bank check both, and that a filled line stays reserved.

A beat of a free tracker or of an unallocated quarter is dropped and counted. A beat, delivered or
dropped, frees its FIFO entry and returns one credit, and a tracker frees after its four beats. A
delivered beat at the pins in cycle t returns its credit in cycle t+6 at the earliest, a dropped beat in
t+5.

Consume
~~~~~~~

A consume asks for the next descriptor of a queue. The lookup is described with the pipeline below. A
complete hit sends the head line and then each extra line in the following cycles. Each line that
leaves commits ``CI += 1`` and frees its way, which also returns its credit.

Queue flush
~~~~~~~~~~~

A flush serves three cases: a disable by software (``QCTRL`` enable written 0), a head descriptor that
crosses its group (a placement error), and a victim named by a bank after repeated denies. The steps are
the same.

1. From the cycle the flushing bit is set, issue stops for the queue and every new consume of it is
   answered not-ready without a lookup.
2. We wait until the queue's issue in progress, if any, has the bank's answer (grant or deny), no tracker
   holds the queue, and no request of the queue that got a bank lookup is in flight (C1 to C9). Requests
   without a lookup cannot commit, so polling a flushing queue does not hold the flush up. The pointer
   cache entry counts a request with a lookup as in flight from C3 through C11, and the last
   continuation line commits in C9, so every accepted consume of the queue has committed before the
   flush reads ``CI``.
3. Flush lookups free the lines ``CI`` to ``FI - 1`` in slots without a consume request. A flush lookup
   that has waited four cycles takes the slot of a consume, which then gets no lookup, is not counted
   and is answered not-ready. Without this a consume in every cycle holds the flush for good, and a queue
   flushed as a victim is never fetched again (found by ``test=workload``). A flush lookup frees a
   reserved or filled line at the end of its C5, cancels a pending fill and is never displaced by a tag
   write.
4. ``FI`` is set to ``CI``.

The wait for the issue in progress closes the race of DR-14 (`Findings`_). The drain waits while the
queue's issue is busy, and then for the trackers of the queue. The drain's tracker check is registered,
so the issue counts as busy after a grant until its tracker is visible to that check. Assertions in the
flush unit check that no flush frees the lines of a queue with a live tracker, that a flushing queue gets
no consume lookup, and that no commit of the queue arrives from the cycle the flush reads ``CI`` until
``FI`` is written.

After a disable the queue is disabled and its flushing bit clears. After a placement error the queue is
also disabled, its error bit is set and the global error register records it. A victim stays enabled,
its readiness is evaluated again and its lines are fetched again later.

Software may write ``QCTRL`` during a flush. A write of enable = 1 sets the enable bit and clears the
error bit at once, even mid-flush, while issue and consumes stay masked by the flushing bit until the
flush ends, so the queue comes out of the flush enabled. A write of enable = 0 to an enabled queue clears
the enable bit, so a running flush ends with the queue disabled. A write of enable = 0 to a disabled queue
does nothing.

Consume pipeline
----------------

C0 is the cycle in which ``cons_valid`` and ``cons_ready`` are both high at the pins.

.. list-table::
   :header-rows: 1
   :widths: 8 16 60

   * - Cycle
     - Place
     - Work
   * - C0
     - top, east port
     - request at the pins, registered at the end of C0
   * - C1
     - fetch
     - pointer cache search, pointer macro read on a miss (consume has priority)
   * - C2
     - fetch
     - speculative index ``base CI + n``, bank and set, registered into ``lkup_*``
   * - C3
     - bank
     - lookup at the bank ports, four tag macro reads at ``lkup_set``
   * - C4
     - bank
     - tag compare (group match and presence per offset), line state, hit way, extra-line count,
       completeness, data macro read of the head line on a complete hit, ``lres_*`` registered
   * - C5
     - bank, top merge
     - head line into the bank beat register. The merge decides the slot and registers commit, eviction,
       cancel and beat select
   * - C6
     - top merge
     - one-hot merge of the four beat registers into the east port register
   * - C7
     - pins
     - ``desc_resp``, ``desc_hit``, ``desc_queue``, ``desc_valid``, ``desc_last``, ``desc_data``

Extra line ``k`` (1 to 3) of a hit is read by the bank in C4+k, takes the slot C5+k and is at the pins in
C7+k. The latency is 7 cycles from C0 to C7, one under the limit of 8. We spend the spare stage only if
the first placement shows that a travel stage (C2 to C3, C4 to C5 or C5 to C6) cannot close, and the
specification and tests then change together.

Speculative index
~~~~~~~~~~~~~~~~~

Slot T is the cycle in which request R_T is in C5. For a request in C2 in cycle U:

* Base ``CI`` includes the commits present at ``cmt_valid`` in cycles up to U-1.
* ``n`` is the number of counted requests of the same queue now in C3, C4, C5 or C6 (slots U-1 to U+2),
  after applying a ``cmt_repair`` that arrives in cycle U.
* The speculative index is ``base CI + n``. The request is counted if it gets a bank lookup.
* A request of a disabled or flushing queue, a request displaced at the pointer macro, a request whose
  line is not fetched (``(index - CI) >= (FI - CI)``, modulo 2^16), and a request whose slot an aged
  flush lookup takes get no lookup. They are not counted and are answered not-ready.
* ``cmt_repair`` of queue q names the request now at the C6 position of the fetch partition's in-flight
  register. It is applied only if that request is still counted and belongs to q, and then it clears
  the counted flag of every request of q in flight. Otherwise an earlier repair has already cleared that
  request, and the repair is stale and ignored.
* A request that forms its index in the cycle a repair arrives is counted, since its index already
  leaves the repaired requests out.

Merge
~~~~~

The merge keeps the state of an active continuation (lines left, bank, queue, set, ways, offset) and a
history of the queues committed in the last four slots. It keeps no history of repairs. Whether a repair
still counts is decided in the fetch partition (`Speculative index`_), so the merge sends one for every
request that failed with a lookup. In slot T the merge decides:

* A continuation line is due. The slot carries it, commits its queue, evicts its line and selects its
  bank, with ``desc_last`` on the last line. R_T, if present, is answered not-ready, and its queue is
  repaired if R_T got a lookup (``lkup_counted`` as sent in C2) and belongs to another queue.
* Otherwise R_T has a lookup. It is correct when ``n`` equals the number of commits of its queue in the
  four previous slots.

  * Not correct: not-ready and a repair. The early cancel of slot T-1 has already stopped its
    continuation reads.
  * Correct and the head crosses its group: not-ready and ``cmt_error``, with no repair. The bank
    started no continuation for it.
  * Correct and a hit: head line, commit, eviction of the head, bank select, and the extra-line count
    becomes the continuation.
  * Correct and no hit: not-ready and a repair.

* Otherwise R_T has no lookup and is answered not-ready without repair.
* Pre-cancel: when slot T leaves a continuation for T+1 and R_T+1 has a lookup in another bank,
  ``beat_cancel`` reaches that bank in T+1.
* Early cancel: when slot T leaves no continuation for T+1, the merge checks the count of R_T+1, now in
  C4, against the commits of its queue in slots T-3 to T, slot T's own commit included. A wrong count
  sends ``beat_cancel`` to its bank for T+1, before its first continuation read. Slot T+1 then sends no
  cancel for it, since that cancel could stop the accepted continuation of the request after it.
* Commit, repair and error reach the fetch partition in T+1, evictions reach the bank in T+1, and the
  beat selected in T enters the east port register in T+1.

Base ``CI`` is ``CI`` after slot T-5, so ``n`` equal to the commits of slots T-4 to T-1 means that
the speculative index equals the committed ``CI`` at slot T. The check is exact, and a hit always
delivers the descriptor at ``CI``. The repair only restores the rate. A queue consumed every cycle keeps
one line per cycle through descriptors of one to four lines, because each continuation slot commits a
line of that queue and the request answered in it was counted for that line. When such a queue misses in
slot T, the repair reaches the fetch partition in T+1, the requests answered in slots T+1 to T+3 are
not-ready, and the request answered in slot T+4 is looked up at the true ``CI``. The early cancel keeps
a wrong-count request just before it from taking its head read's data port (DR-15 in `Findings`_). With
other queues in between, a continuation line can commit in a slot that no request of its queue counted,
and the guess may need further repairs before it holds.

A repair about a request whose flag an earlier repair has already cleared must be ignored. Its failure
is already accounted for, and a second repair would clear the flags of the requests formed after the
first one, which guessed right. In a cycle model of one queue consumed every cycle, repairing on every
wrong guess settles after a single miss at one line every four cycles, while the guard above resumes one
line per cycle four slots after the miss. The guard sits in the fetch partition, where the counted flags
are, and compares only the C6 entry with the late repair queue.

Pointer cache
-------------

All operations on a queue row go through a 16-entry write-back pointer cache in front of the four
pointer macros. A macro is read to fill an entry and written to evict a dirty one.

* An entry is pinned from C1 of a consume. A request that got a lookup keeps it pinned through its
  C1+10, which covers the commit of its last continuation line.
* New entries for doorbells, issue, register access and flush are allocated only while more than three
  entries are free or clean, and a write-back becomes urgent when fewer than six are. A consume that
  misses and still finds no free or clean entry is answered not-ready and counted as displaced.
* Doorbell, fetch issue, register access and flush share one two-stage operation port, one operation a
  cycle, in the order issue, doorbell, register access, flush. An operation that has waited four cycles
  wins.
* Macro priority is an operation that has waited four cycles, then a write-back that has waited four
  cycles, then the consume read, then issue or doorbell, then a write-back that an allocation needs, then
  register access or flush, then a write-back on an idle macro. A consume that needed the macro in a
  cycle that an aged access took is answered not-ready and counted.

Doorbell, fetch issue and consume on one queue in consecutive cycles meet in one entry and see each
other's updates without a stall. Consumes that rotate over more than 16 queues of one pointer macro miss
every time, and each needs a read and later a write-back of its dirty row, so they get at most one line
every two cycles.

These priorities bound how long ``db_ready`` stays low. Doorbells pass the top's two-entry skid buffer
and then a two-entry doorbell queue in the fetch partition, whose head asks for the operation port.
``db_ready`` rises two cycles after the port takes a doorbell from a full queue. For a doorbell that
reaches the head in cycle h, ``db_ready`` is low from h+2 at the earliest, and the doorbell has waited
four cycles in h+4.

* Until then an issue, or a register access or flush that has waited four cycles, can be taken ahead of
  it, the last in h+3.
* An operation leaves the port's first stage in its fifth cycle there, when it has waited four cycles and
  takes its macro first. It needs a sixth when in the fifth a consume of the same queue misses and loses
  the macro to a write-back that has waited four cycles, because the operation then shares the
  consume's read.
* From h+4 only an issue that has waited four cycles goes ahead, and an issue asks again six cycles
  after it leaves that stage at the earliest.

The doorbell is therefore taken in h+15 at the latest, and ``db_ready`` rises by h+17. This needs a free
or clean entry for each operation that misses, so it holds while more than three entries are free or
clean. With fewer, such an operation waits for write-backs, the doorbells behind it wait with it, and the
priorities give no bound. The doorbell is still taken in the end. An operation that waits for an entry
stays in the port's first stage, so no later operation passes the port. Entries then change only through
consumes of lines already resident or fetched by reads already issued, through the first wanted mark of a
queue, and through the operations already past the port, which is a finite amount of work. A consume
pins one entry from its C1 through its C1+10 and consumes come one a cycle, so they pin at most eleven
entries at a time. Once that work is done, the write-backs leave at least five entries free or clean, and
the waiting operation and then the doorbells behind it are taken.

Port conflicts
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 40 40

   * - Resource
     - Order
     - What the loser sees
   * - Bank data macros
     - continuation read, then consume head read (complete hits only), then fill write
     - A blocked head read gives ``lres_block`` and not-ready. A fill waits in the fill register and
       ``fill_ready`` stays low.
   * - Bank tag macros
     - The lookup reads all four ways. A tag write to way w goes in a cycle where the lookup does not
       need w (line not filled, or no lookup). After waiting four cycles it takes the port.
     - The displaced lookup gives ``lres_block`` and not-ready, counted in ``CNT_TAG_DISPLACED``.
   * - Continuation reads
     - one at a time per bank, stopped at once by ``beat_cancel`` (no read in that cycle). A head read in
       the cycle of the cancel may start a new continuation.
     - none
   * - Lookup slot (C2)
     - consume request, with or without a lookup, then flush lookup. A flush lookup that has waited four
       cycles goes first.
     - A flush lookup waits. A consume that loses its slot gets no lookup, is not counted and is answered
       not-ready.
   * - Pointer macro
     - aged operation, aged write-back, consume read, issue or doorbell, needed write-back, register
       access or flush, idle write-back
     - A displaced consume is not-ready, counted in ``CNT_PTR_DISPLACED``. Doorbells wait behind
       ``db_ready``.

A head read is made only on a complete hit, so a filled head whose extra lines are missing does not take
the data port, and polling cannot starve the fill of its missing line. A lookup in the cycle an
eviction frees its line (one cycle after the eviction reaches the bank port) already sees the line
free.

The pre-cancel and the early cancel reach the bank in C5 of the request they stop, so a squashed or
wrong-count request never reads a continuation line, and the head read of the next request in that bank
is not blocked (DR-5, DR-15).

Crossings and test
------------------

Register accesses cross from ``hclk`` to ``clk`` by a four-phase request and acknowledge handshake
through ``wqe_sync`` flops, with an active line back to ``hclk`` that stays up for the whole access.
Address and write data are held stable while the request is up, and read data and the error bit while
the acknowledge is up (a qualified crossing), so these buses need no synchronizer, and their paths are
constrained with a written reason. While the core is in reset, its side of the crossing answers every
request at once with ERROR, so ``STATUS`` reads 1 whenever an access completes. The ERROR and its zero
read data are loaded only in the cycle the acknowledge rises, so a core reset that arrives while the
acknowledge of a completed access is up leaves that access's answer as it is. After an AHB reset the result of an abandoned access is dropped, and the
slave waits 4 ``hclk`` cycles and until the active line falls before it sends the next request. Nothing
else crosses.

We use full scan with ASAP7 scan flops, and clock gates whose test enable is ``scan_en``. Each
partition stitches its own chains, ``hclk`` flops have a chain of their own, and no chain crosses a clock
domain. In the RTL each ``scan_out`` is tied to 0 and the flow stitches the chains.

.. list-table::
   :header-rows: 1
   :widths: 20 12 16 14

   * - Owner
     - Chains
     - Top scan bits
     - Clock
   * - ``u_bank0``
     - 3
     - [2:0]
     - ``clk``
   * - ``u_bank1``
     - 3
     - [5:3]
     - ``clk``
   * - ``u_bank2``
     - 3
     - [8:6]
     - ``clk``
   * - ``u_bank3``
     - 3
     - [11:9]
     - ``clk``
   * - ``u_fetch``
     - 7
     - [18:12]
     - ``clk``
   * - top
     - 8
     - [26:19]
     - ``clk``
   * - top
     - 1
     - [27]
     - ``hclk``

``scan_in`` and ``scan_out`` are therefore 4 x 3 + 7 + 8 + 1 = 28 bits wide. We estimated about 1,000
flops a chain. The stitch holds a chain to at most 1,200, and a bank's to 1,250, since a bank has 3,641
scan flops on its three chains (run 52) and a fourth chain would change every bank's ports. The fetch
partition has 1,108 or 1,109 on each of seven
(``runs/03_fetch_outline.rst``), and the top's eight ``clk`` chains hold 2,514 flops west of the center
column on five chains, 579 east of it, 540 above the fetch partition and 427 below it
(``runs/04_top_outline.rst``, run 11). One load of the longest chain takes about 12.1 us at 100 MHz.

Sizes and margins
-----------------

Partition areas
~~~~~~~~~~~~~~~

Utilization is standard cells, taps and macros over the core area. Macro areas come from the kit's
abstracts: ``fakeram_256x128`` is 16.72 x 84.0 um (1,404.5 um2) and ``fakeram7_64x28`` is 14.63 x 6.0 um
(87.8 um2). We take 0.13 um2 per cell (estimate) and one tap cell (0.029 um2) every 25 um of each row.

.. list-table::
   :header-rows: 1
   :widths: 24 18 18

   * - 
     - Bank
     - Fetch
   * - Cells (estimate)
     - 19,000 x 0.13 = 2,470 um2
     - 18,000 x 0.13 = 2,340 um2
   * - Macros
     - 4 x 1,404.5 + 4 x 87.8 = 5,969 um2
     - 4 x 1,404.5 = 5,618 um2
   * - Taps (estimate)
     - about 100 um2
     - about 80 um2
   * - Target utilization
     - 52%
     - 54%
   * - Core area
     - 8,539 / 0.52 = 16,420 um2
     - 8,038 / 0.54 = 14,880 um2
   * - Height
     - 180 um
     - 180 um
   * - Width
     - 91 um
     - 83 um

Both partitions are 180 um tall because their 84 um macros stand in two rows, with 12 um between the rows
for the midline logic. The outlines (about 91 x 180 um for a bank and about 83 x 180 um for the fetch
partition) are estimates until the first placement of each partition gives its area.

Measured sizes
~~~~~~~~~~~~~~

The routed levels of runs 33 and 34 give the sizes that sign-off measures. The size check holds each level's
synthesized cells to 1.5 times its planned count in the sign-off limits (``cells``), and that planned
count is set at twice the estimate of each level: 38,000 for a bank, 36,000 for the fetch partition and
24,000 for the top.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - 
     - Bank (each)
     - Fetch
     - Top
     - Hierarchy
   * - Estimate
     - 19,000
     - 18,000
     - 12,000
     - about 106,000
   * - Synthesized cells
     - 13,669
     - 47,384
     - 12,018
     - 114,078
   * - Size-check ceiling (1.5 x planned)
     - 57,000
     - 54,000
     - 36,000
     - 
   * - Placed cells, routed (no taps or fill)
     - 17,021
     - 55,429
     - 42,449
     - 165,962
   * - Utilization
     - 53.5%
     - 54.0%
     - 83.2% (partitions as macros)
     - 

Synthesis lands 7.6% above the estimate over the hierarchy. The bank comes in at 0.72 times its
estimate, the top at 1.00 and the fetch partition at 2.63, for the reasons below, so the corrected
estimate of the fetch partition is its synthesized 47,384 cells, which still passes the size check (54,000).
The placed count is about 1.6 times the estimate. Scan, the clock trees and hold and repair buffers add
25% to the bank and 17% to the fetch partition, and the top's placed count is mostly buffers of the 512-bit
buses that cross the die.

The first placement of every level, run 11 (``runs/runs.rst``), gave the first correction. Synthesized cells come from the
synthesis behind that run, and placed instances are counted after detailed placement, with taps,
repair buffers and the top's buffers on the long buses.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 18

   * - 
     - Bank
     - Fetch
     - Top
   * - Cells (estimate)
     - 19,000
     - 18,000
     - 12,000
   * - Synthesized cells
     - 12,837
     - 46,266
     - 10,381
   * - Placed instances, run 11
     - 15,703
     - 54,678
     - 41,122
   * - of which taps
     - 2,099
     - 3,145
     - 11,466
   * - of which long-bus buffers
     - 
     - 
     - 15,668
   * - Core, run 11
     - 86.7 x 180.4 um
     - 80.0 x 291.1 um
     - die 300.4 x 390.4 um
   * - Utilization, run 11
     - 52.3%
     - 55.4%
     - 
   * - Die (abstract)
     - 88.9 x 182.5 um
     - 82.2 x 293.2 um
     - 

Over the levels that is 4 x 15,703 + 54,678 + 41,122, about 159,000 placed instances, against the
estimate of about 106,000. The bank comes in under its estimate. The fetch partition synthesizes to about
2.6 times its estimate (3.0 times once placed), because its estimate left out two structures that the
function needs.

* The enable, ready and flushing bits of 1,024 queues are three 1,024-bit flag arrays. With their write
  and read logic they take about 16,000 cells.
* The pointer cache holds 16 entries of full 128-bit rows, about 16,000 cells.

Together they take about 32,000 cells, nearly twice the whole estimate, so the corrected estimate of the
fetch partition is the synthesized 46,266 cells. We keep both structures as the function needs them,
without padding and without cutting function to meet the first figure. The top's placed count is mostly
taps and the buffers of the buses that cross the die. All these are placement figures with estimated
wires, and they stay estimates until routing, since the SRAMs have typical-only views.

Die outline
~~~~~~~~~~~

Two banks stacked with a 12 um channel set the height at 2 x 180 + 12 = 372 um. The width is two bank
columns, the center column, two channels of 12 um and the west and east port strips of about 3 um each,
91 + 12 + 83 + 12 + 91 + 6 = 295 um. The die is then about 295 x 372 um (109,700 um2), 1.26 times as tall
as wide, against the target of about 1.3. Above and below the fetch partition the center column keeps
two regions of about 83 x 84 um (13,900 um2, 13% of the die) for the top logic and the buffering of the
buses that cross it. The top's 12,000 cells (about 1,560 um2) fill about a tenth of its regions, so the
top is limited by wiring, not by area. The outline is an estimate. It is derived again from the placed
partition areas at RTL freeze and kept about 1.3 times as tall as wide.

The outline now follows from the partitions' abstracts (``runs/04_top_outline.rst``, run 11). The fetch
partition is 80 um wide and as tall as its area needs, so the center column sets the height instead of the
bank stack.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - 
     - Estimate
     - Run 11
   * - Die
     - 295 x 372 um
     - 300.4 x 390.4 um
   * - Aspect (height over width)
     - 1.26
     - 1.30
   * - Channels
     - 12 um
     - 12 um
   * - West and east port strips
     - about 3 um
     - 6 um
   * - Regions above and below the fetch partition
     - about 84 um tall
     - about 46 um tall
   * - Bank stack (two banks and a channel)
     - 372 um
     - 377 um, strips of about 4 um north and south

The regions above and below the fetch partition are about half as tall as planned. Global routing of
run 11 ends with no overflow, and the bank-row channels are the place to watch at detailed routing. These
are placement figures and estimates until routing.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

At RTL freeze the outline is derived again from the routed partitions. Each partition core is sized so
that cells, taps and macros fill its target share at the end of the flow, with the cells that the clock
tree, repair and hold fixing add (9.2% of the synthesized cell area in the fetch partition, measured on
its routed run). The bank ends at 53.5% and the fetch partition at 53.8% (``runs/08_partition_closing.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Item
     - Size
   * - Bank abstract
     - 89.586 x 182.520 um
   * - Fetch abstract
     - 82.188 x 308.610 um
   * - Core width: strips, two bank columns, fetch, two channels
     - 6.0 + 2 x 89.586 + 82.188 + 2 x 12.0 + 6.0 = 297.36 um, 297.378 on the site grid
   * - Die width, with 2.16 um margins
     - 301.698 um
   * - Die height, 1.3 times the width
     - 392.310 um (1,437 rows of 0.27 um in the core)
   * - Bank stack (two banks and a channel)
     - 377.04 um, which fits the core height of 387.99 um
   * - Fetch with a channel above and below
     - 332.61 um
   * - Die area
     - 301.698 x 392.310 = 118,359 um2

The die is therefore 301.698 x 392.310 um, 118,359 um2 and 1.30 times as tall as wide. The width follows
from the partitions and the channels, and the height from the aspect, which the bank stack then fits with
about 5 um to spare at the north and south. The regions above and below the fetch partition shrink to
about 40 um, which holds the top's logic and the repeaters of the buses that cross the die.

Power and IR drop
~~~~~~~~~~~~~~~~~

The static IR-drop limit of 3% per rail is divided between the levels, because their drops add. The top
grid gets 1.5% and each partition 1.5%, which at 0.63 V is 9.5 mV each. We assume 8 mW per
``fakeram_256x128`` and 2 mW per ``fakeram7_64x28``.

.. list-table::
   :header-rows: 1
   :widths: 24 30 12

   * - Level
     - Macros
     - Macro power
   * - Bank (each)
     - 4 x 8 mW + 4 x 2 mW
     - 40 mW
   * - Four banks
     - 16 x 8 mW + 16 x 2 mW
     - 160 mW
   * - Fetch
     - 4 x 8 mW
     - 32 mW
   * - Total
     - 20 x 8 mW + 16 x 2 mW
     - 192 mW

At 0.63 V the macros draw about 63 mA per bank, 51 mA in the fetch partition and 305 mA in all.

Fetch throughput
~~~~~~~~~~~~~~~~

The tracker count is the parameter ``NUM_TRACKERS`` of ``wqe_fetch``, set as the module default because
a hardened block takes no parameter override. Counts from 24 to 48 are accepted, and it is 32. A tracker
is busy for one host round trip of 600 ns. The round trip runs from the cycle in which the DMA engine
takes the read to the cycle of its first beat at the pins, the four beats following in consecutive
cycles. The fetch figure is reads taken times 256 bytes over at least 20,000 cycles of steady load.

* Full groups: 32 x 256 B / 600 ns = 13.65 GB/s, which is 13.65 bytes per cycle or one 64-byte line
  every 4.7 cycles.
* One line per doorbell: 32 x 64 B / 600 ns = 3.4 GB/s when each read carries a single line.
* With 24 trackers the full-group rate is 10.2 GB/s and with 48 it is 20.5 GB/s. The workload goal of 13.0
  bytes per cycle needs at least 13.0 x 600 / 256 = 30.5, so 31 trackers.
* One issue at a time must finish within 256 / 13.65 = 18.7 cycles on average to keep up with the
  trackers.

The count is set by measurement. The workload run (``test=workload``) keeps 64 queues posted with whole
groups, its host takes every read at once and puts the first beat at the pins 600 cycles later, and the
figure counts the reads taken in 24,000 cycles after 3,000 cycles of load. It measured 13.10 bytes per
cycle in the sign-off bench and 13.15 in four states, against the locked goal of 13.0, with a tracker
taken again 21 cycles (19 in four states) after its read's last beat on average. Each tracker then holds
a read about 625 cycles rather than 600, so the margin is thin. With the issue started only while a
tracker was free, the same run measured 12.88 (12.80 to 12.88 over six seeds), each tracker waiting 32
cycles after its last beat for a whole issue and the denies before it.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30

   * - Trackers
     - Full groups, ideal
     - Workload
   * - 24
     - 10.24 bytes per cycle
     - about 9.8, scaled from the measurement
   * - 31
     - 13.23 bytes per cycle
     - about 12.7, scaled from the measurement
   * - 32
     - 13.65 bytes per cycle
     - 13.10, measured

24 trackers would bring the fetch partition nearest its planned size but give at most 10.2, and 31 fall
short by the same measurement scaled, so 32 is the smallest count that meets the goal.

The hold-back rule keeps the last four trackers for reads that end a group. If no group ever filled, one
line per read would give between 28 x 64 B / 600 ns = 3.0 GB/s and 3.4 GB/s. While a partial group waits,
further doorbells can fill it, so the one-line workload does better when doorbells keep coming. It
measured 6.12 bytes per cycle (sign-off bench run on commit 2704b01, ``test=one_line``). Consume hits
leave at up to one line per cycle (64 bytes per cycle).

Timing margins
~~~~~~~~~~~~~~

* C4, tag compare to data macro address. The tag macro's clock to output is 218 ps x 1.1 = 240 ps, the
  data macro's setup 50 ps and the uncertainty 30 ps, which leaves 680 ps for the compare, the way select
  and the address fan-out to four macros (estimate on the abstract SRAM views).
* Port registers. Revision B sets 550 ps of external delay on the completion and host read interfaces,
  which leaves 1,000 - 550 - 30 = 420 ps between the pin and its register, less the clock arrival of the
  register against the mean, its clock to output or setup, and 5% OCV on both. The revision A
  constraints hold these interfaces at 450 and 400 ps, and revision B's ECO closes the 550 ps. The
  remaining margin of every interface is in :doc:`margins`.

Floorplan
---------

The floorplan follows the data flow. Completions and host reads are on the west edge, consume requests
and descriptors on the east edge, AHB-Lite with ``hclk`` and ``hresetn`` on the north edge above the
center column, and ``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and the scan ports on the south edge.

* Banks stand in two columns of two around a center column, ``u_bank0`` and ``u_bank2`` in the west
  column (north, south) and ``u_bank1`` and ``u_bank3`` in the east column (north, south). Channels
  between partitions are 12 um.
* The fetch partition sits at mid-height of the center column, within one travel stage of each bank and
  of the east edge.
* The west strip holds the doorbell, host read and completion port registers, the east strip the consume
  and descriptor port registers.
* The center column above the fetch partition holds the AHB-Lite slave, the crossing and the global
  registers. Below it sit the completion distribution and the merge control. Placement puts the
  completion FIFO beside the west port strip with the port registers (run 11).
* The southern quarter of the west strip is the ECO region for revision B.

Bank
~~~~

The data macros stand in two rows of two, their pins facing a central logic column. All macro pins are
on one long edge (M4), with address and clock at the north end in R0. The upper row is mirrored in X so
that all address pins meet at the bank's midline, where the tag macros and the compare sit. Data pins
leave through the bank's north edge (upper macros) and south edge (lower macros), since its west and east
edges are macro backs. The lookup, result, reservation, fill control and scan pins sit in the midline
band of the bank's east edge. The east banks are the same block mirrored in Y, so that the band of every
bank faces the center column, and the lower banks are mirrored in X (``u_bank0`` R0, ``u_bank1`` MY,
``u_bank2`` MX, ``u_bank3`` R180).

Fetch partition
~~~~~~~~~~~~~~~

The four pointer macros stand in two rows of two at the corners of the 80.0 x 291.1 um core (run 11),
oriented as in the bank, with the pointer cache and the scheduler between them. The bank interfaces use
the west and east edges, register access the north edge and the rest the south edge. Three of the seven
scan port pairs are on the north edge and four on the south, and the chains split the flops where four
sevenths of them lie below (``runs/03_fetch_outline.rst``).

Macro orientation
~~~~~~~~~~~~~~~~~

Macros are placed only in R0, MX, MY and R180. A 90-degree turn would cross the FinFET poly direction,
and it would put the M4 pins on an edge that the horizontal M4 tracks cannot leave.

Layers, power grid and clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partitions route on M1 to M5 with supply straps up to M5. The top routes over the partitions on M6 and
M7, and its M6/M7 mesh feeds the partitions' M5 straps. Bank data nets climb to M6 over the banks, since
the channel between stacked banks cannot carry 1,024 nets across its facing edges.

``clk`` enters at the south edge. The top tree balances the partitions' insertion delays. SRAM clock pins
hang on the register tree. Cells are LVT by default, with SLVT only on paths that need it (at most 32% of
cells).

Revision B provisions
~~~~~~~~~~~~~~~~~~~~~

Revision B moves the host read pins to the southern quarter of the west edge and tightens the completion
and host read budgets to 550 ps. The clock tree is then frozen and at most 1,500 instances may be added
or moved, none inside a bank. We prepare for it in revision A.

* ``cpl_`` inputs and ``rdreq_`` outputs have port registers with no logic between them and the pins.
  We planned to place those registers at the pins as well. With the 580 registers there, the west strip
  could not hold the completion FIFO beside them, and the routed top missed setup by 43 ps (run 32 in
  ``runs/10_closure.rst``), so placement puts them where their fan-out pulls them, up to about 100 um
  inside the west edge. Revision A's routed top is therefore short of the 550 ps budgets, and revision
  B's ECO buffers those paths (``eco/README.rst``).
* The southern quarter of the west strip stays at low density with spare cells and clocked spare flops,
  so that the moved pins, their buffers and any new flops fit without new clock cells. It holds 16 each
  of NAND2, NOR2, INV, BUF and DFF spares and 8 AO22, and its cells fill 2.3% of its area after routing
  (run 34, fill cells aside).

Revisions A1 and B1
~~~~~~~~~~~~~~~~~~~

Revisions A1 and B1 add the host read pause of :doc:`interface` to the released revisions A and B, as a
functional ECO on each final top. Their RTL, bench and model are revision A's with ``eco/pause.patch``
applied to a copy, and the partitions do not change. The logic sits in the top:

* ``CTRL`` and its write decode sit in the register block (``wqe_regs``), in the center column above the
  fetch partition. The register clears on ``west_rst_n``, the reset register of the host read port, so
  that a core reset clears the pause and the port at the same edge. ``STATUS[1]`` and the new ``ID``
  change the register block's read data.
* The host read port (``wqe_west_ports``) takes the pause as a register input. A flag, ``rdreq_held``,
  marks a read that reaches the pin register while paused. The pin and skid address registers load
  exactly as in revision A, so only the valid, ready and held flags change.
* In the layout, ``rdreq_held`` stands beside ``rdreq_valid`` on its clock leaf and scan chain, and the
  pause register beside the register block's read data on theirs. The ECO region's clocked spare flops
  lie 100 um from the port and 400 um from the register block. The first is too far for the
  ``rdreq_ready`` input path, which revision A leaves about 30 ps, and the second cost 800 um of wire
  that moved clock wires in the center column (``eco/README.rst``).

A metal-only change was not possible, since the ECO region is 412 to 444 um of wire from the register
block (:doc:`design_review`, PR-5). A later base-layer revision should keep the ECO region for the west
pins and add spare clusters within about 30 um, and never beyond 100 um, of the logic that late changes
reach. An x1 spare drives about 125 um of wire before the 320 ps slew limit:

* beside the register block and its read data, at x 145 to 168 um and y 351 to 375 um, in two or three
  groups, 4 clocked spare flops, 6 NAND2, 6 NOR2, 4 AO22, 4 INV and 2 BUF;
* beside the host read port registers, in the west channel between ``u_bank2`` and the fetch partition
  (x 98 to 109 um, y 35 to 95 um), 2 flops, 4 NAND2, 4 NOR2, 2 AO22 and 2 INV;
* beside the output merge, in the channel between ``u_bank1`` and ``u_bank3`` and the east strip beside
  it, and in the channel east of the fetch partition, the register block's set in each.

Verification plan
-----------------

The self-checking top-level testbench is written from this specification and :doc:`interface`. A
reference model predicts the descriptors from a host memory model, and the bench checks that each
accepted consume is answered exactly seven cycles later, that each hit delivers the descriptor at
``CI`` with its lines in order, and that no descriptor is skipped or delivered twice. ``desc_queue`` is
checked on every answer and every line, head, continuation or refusal. The host model answers reads
after 600 ns with the beats of a read in any order, interleaved with other reads. The runs are selected
by plusarg, and one run may name several tests, separated by commas. Sign-off takes at most twelve
runs, so some tests share a run.

.. list-table::
   :header-rows: 1
   :widths: 22 60

   * - Run
     - Covers
   * - ``+test=workload``
     - Sustained full-group fetch: 64 queues with rings of 1,024 lines and a credit of 64 get whole
       4-line descriptors in steps of 16 lines, keeping at least 48 lines posted beyond ``CI``. The
       packet engine asks in every cycle for the next queue in round-robin order that has posted lines,
       and the host sends a read's four beats back to back, the first 600 cycles after it takes the read.
       Reads taken in 24,000 cycles after 3,000 give ``FIGURE fetch_bytes_per_cycle``, and the run prints
       the mean cycles from a tracker's last beat to its next read. A hit burst on one queue gives
       ``FIGURE hit_lines_per_cycle``. Prints ``FIGURE consume_latency_max`` and gives the activity for
       power.
   * - ``+test=one_line``
     - One line per doorbell over many queues. Prints ``FIGURE one_line_bytes_per_cycle``.
   * - ``+test=stream,cancel``
     - Stream: one queue consumed every cycle through misses and descriptors of one to four lines, and
       two interleaved queues, with the hit rate asserted. Prints ``FIGURE
       interleaved_lines_per_cycle``. Cancel: a 2-line hit in one bank, a 4-line hit in another bank
       squashed by its continuation, then a 1-line hit in that bank, which must hit. Out-of-order
       completions and beats of free trackers. A refusal on a continuation beat
       (``continuation_refusal``), whose ``desc_queue`` names the line's queue while the next refusal
       names the answered queue.
   * - ``+test=credit,wrap,fetch_corners``
     - Doorbell beyond the credit, then a consume, and the refetch that follows. A credit write of 2
       reads back 4 and the queue progresses. The 16-bit index wrap with rings of 4 and of 32,768
       entries. Corners of the fetch partition: no tracker frees on three beats and all 32 are taken
       again, the ready scheduler restarts each group after a core reset, a partial group waits for its
       eighth hold-back, consumes stay not-ready while enable is written 1 during a flush, a doorbell
       aged at each pointer macro, the flush engine's round robin across groups, and a flush and a
       ``BASE_HI`` write in middle pointer cache entries.
   * - ``+test=rotate``
     - Consumes rotating over 20 queues of one pointer macro. The latency stays fixed, doorbells and
       fetches progress, and ``FIGURE rotate_lines_per_cycle`` gives the rate. Register writes and reads
       of the same macro against the rotating consumes.
   * - ``+test=reconfig``
     - Disable with resident lines and an outstanding read, reconfigure, enable. A descriptor that
       crosses its group, while another queue on the same set keeps working. A parked queue holding a
       set that a queue whose consumer asks needs whole. A disable at swept offsets into a stream of
       4-line hits (``flush_against_consumes``), after which the queue returns on a new ring at the same
       indices. A fill whose line the flush frees in the cycle of its write, after which another queue
       owns the way (``fill_after_free``).
   * - ``+test=core_reset``
     - Core reset alone in mid-traffic, then a doorbell and a consume in the first cycle after it ends.
       The flush engine's restart after a core reset and its round robin within a group of queues
       (``flush_order_after_reset``). Both resets in test mode.
   * - ``+test=ahb,ack_reset``
     - Register accesses, ERROR during a core reset, AHB reset alone in mid-traffic, and an access in the
       first ``hclk`` cycle after ``hresetn`` rises, which must be served. A QCI write clears the
       placement error bit. A core reset that acts in the crossing before, during and after the
       acknowledge of a read of ID, at both ``hclk`` phases (``ack_reset``): each read ends OKAY with the
       ID or with the two-cycle ERROR, and the crossing's assertion holds its read data and error while
       ``ack`` is high.
   * - ``+test=full,bank_corners``
     - Full trackers, full pointer cache, full completion FIFO, exhausted credits, every way of a set in
       use. Host reads that wait in the skid entry, and a tag write against lookups in each of the four
       banks. Bank corners: victims named in the order their lines filled, the last two under a set hold,
       for a queue whose consumer waits with nothing fetched, no victim while the held set has no filled
       line of another queue, a line named no sooner than 64 cycles after it fills, and victim tag reads
       that never displace a lookup polled in three cycles of four (``hold_victims``). Two queues denied in turn in two
       sets name no victim while their consumers do not ask, and are both granted, with the owners of the
       sets as victims, once a consumer asks for them in turn (``alternate_denies``). Hits of
       descriptors in ways 0, 1 and 3 or 1 and 3 and beside a filled way 3 (``way_patterns``). A line
       reserved at the end of its group beside one to three parked lines, right after a reservation of
       the bank in a free set, must hit (``tag_offsets``). Lookups of resident single-line descriptors
       in bank 0, three cycles in four, all hit while the fourth cycles carry the flush lookups of a
       queue whose continuation line in way 3 carries an extra count of 2 and has its next lines filled
       (``flush_beside_hits``). In every set index, twice and with the fills
       32 cycles apart in the 64-cycle period, a denied queue whose consumer asks from 40 to 52 cycles
       after the set fills, so that its marked request is decided within 64 cycles of the fill, names no
       victim. Asking again 140 cycles after the fill, it names the filled queue and is granted within
       400 cycles. Queues 0 and 1023 are among the victims (``set_guards``).
   * - ``+test=random +seed=1``, ``+seed=2``
     - Random mix of all of the above. Seed 2 stalled before the fill rule of the deny run.
   * - ``+test=rare_consumer,slow_holder,starve,split_denies,larger_than_cache,shared_set,stale_hold``
     - Queues 215 and 580 park two lines each in set 44 of bank 0. Queue 504 then needs the whole set,
       and its consumer asks for it once every 656 cycles from its doorbell on. It must have its host read
       within 1,624 cycles of its doorbell, with no host read of queue 215 or 580 before it, and the same
       case runs in set 44 of bank 2 with a period of 1,999 cycles and a bound of 2,967
       (``rare_consumer``). Queues 497 and 352 park two lines each in set 3 of bank 1, and seven queues
       posted in the full set 49 of bank 2 are not consumed, so they are denied in turn and the round
       robin reaches a queue only about every 90 cycles. Queue 66 then needs the whole of set 3 and is
       asked for in every cycle. Its eighth denies come more than 512 cycles apart, and it must have its
       host read within 2,504 cycles of its doorbell, with no host read of queue 497 or 352 before it
       (``slow_holder``).
       The set hold in each of the four banks (``set_hold``). Two queues park two filled lines each in
       one set and are not consumed, and a third queue needing the whole set, whose consumer asks for it
       in every cycle, must be granted within 2,000 cycles. The partial-group bound (``partial_bound``).
       Six queues keep every tracker busy with full groups while one queue posts a single line, which must
       be delivered within the bound, also while software writes enable to it. A hold whose queue is
       disabled refuses the victim's refetch until the bank has taken 64 of its requests, from 256 to
       2,512 cycles after the disable (``hold_release``). A held set whose other lines are reserved but not filled names no victim until
       they fill (``hold_without_victim``). Queues 425 and 486, asked for in turn in every cycle, need sets 11 and
       47 of bank 3, which unconsumed queues fill, and each must be fetched within 1,836 cycles
       (``split_denies``). A queue with a credit of 65,535 posts 6,000 lines and is not consumed. Once
       the cache holds what fits of it, there is no flush, no host read and no move of its fetch index
       until 20,000 cycles after its doorbell, and its lines still hit (``larger_than_cache``). Two
       unconsumed queues that need one set settle with one of them fetched, and no host read or flush
       follows for 10,000 cycles (``shared_set``). In bank 3, a queue asked for in every cycle names a
       victim in set 18 and holds the set, and its consumer then stops asking; a queue asked for in every
       cycle in set 2, full of unconsumed lines, must have its host read within 1,124 cycles (512 cycles
       for the holder's last victim and one victim round) and be delivered; the same case runs again in bank 0, and in
       bank 2 with the holder disabled and enabled at an index in bank 3, where its consumer goes on
       asking while the waiter is asked for (``stale_hold``).

The workload figures are held against the top-level goals: ``fetch_bytes_per_cycle`` at least 13.0,
``hit_lines_per_cycle`` at least 0.99 while the requested lines are resident, and
``consume_latency_max`` at most 8 (7 by design). The bench builds in one to three minutes, and the
twelve runs then take about 7 seconds together. ``make bench-four-state`` runs the same twelve runs in the
simulator's four states from X, and passes only if every run passes and a run with one flipped bit of a
fetched line fails. Its logs carry the same ``FIGURE`` lines, which ``check_targets.py bench`` reads.

.. list-table:: Figures of the sign-off bench run of run 52 and of the four-state runs of the same RTL
   :header-rows: 1
   :widths: 28 12 12 12 30

   * - Figure
     - Run
     - Sign-off
     - Four states
     - Goal or bound
   * - ``fetch_bytes_per_cycle``
     - ``workload``
     - 13.10
     - 13.15
     - at least 13.0, thin margin (`Fetch throughput`_)
   * - ``hit_lines_per_cycle``
     - ``workload``
     - 1.00
     - 1.00
     - at least 0.99
   * - ``consume_latency_max``
     - every run
     - 7
     - 7
     - at most 8
   * - ``one_line_bytes_per_cycle``
     - ``one_line``
     - 6.14
     - 6.14
     - measured, no goal
   * - ``interleaved_lines_per_cycle``
     - ``stream``
     - 0.64
     - 0.73
     - measured, no goal
   * - ``rotate_lines_per_cycle``
     - ``rotate``
     - 0.21
     - 0.21
     - at most 0.5, one line every two cycles (`Pointer cache`_)

The rotate figure comes from 20 queues on one pointer macro and is within the plan's bound. The two
simulators draw different random numbers, so the figures of a run differ slightly between them.

Mutant testing of the top in its sign-off runs of run 52 catches 29 of 30 mutants over all modules and 17
of 20 in control logic, and the runs reach 99.4% of the RTL's lines (1,643 of 1,653) and 99.1% of its
branches (646 of 652). Each partition draws its own mutants from its RTL and is tested where it stands.
In their sign-off runs of run 52 the bank catches 27 of 30 and 15 of 20, and the fetch partition 26 of 30
and 16 of 20. Four survivors lie in the set hold's new logic and have no test yet (``runs/07_mutants.rst``,
Set hold of run 52). The survivors of the earlier mutant runs, and the test that catches each, are listed in the run
record of the mutant runs, and those of the bank's runs on the victim rule in ``runs/15_victims.rst``.

The random run passes with seeds 1 and 2, which are in the regression, and with every seed from 1 to 60
in the four-state simulator on the RTL with the victim rule of `Victims`_. Each test and the per-cycle
block seed their own random state from ``+seed``. With that rule but no fill guard, seed 1 ended with
three consumed queues that flushed each other in turn and did not drain within the bench's bound (DR-17
in :doc:`design_review`), and seed 2 did as well before the guard against a grant in the consume's read
cycle, so both stay in the regression for those cases.

Gate-level simulation of the same runs on the netlists, from random initial states, has not yet run
clean. Assertions in the merge, the completion buffer and the bank's reservation act in the first
cycles, while the reset pipeline flops still hold their random start values. It is left for the full
sign-off pass.

Model checking
--------------

The reservation, fill, consume and eviction protocol and the consume pipeline are checked in two Murphi
models, run by ``make model`` outside CI with Rumur on 4 threads and a limit of 300 s per run.

* ``model/murphi/message.m`` models the messages between the fetch partition and a bank (reservation,
  grant and deny, fill, consume commit, eviction, flush and victim). A message that a state does not
  expect is an error. It checks ownership of ways, data, order and freedom from deadlock, a parked queue
  included.
* ``model/murphi/pipeline.m`` models the consume pipeline cycle by cycle from C2 to C6 with the
  speculative count, the repair and its guard, the merge, and the continuation and cancel rules, and only
  the stalls and bypasses stated here. It checks that each hit is the descriptor at ``CI``, that
  descriptors leave in order, and that a resident queue keeps making progress.

Findings
~~~~~~~~

A run whose name ends in ``_bad`` is a model with one rule broken. It must report an error, which shows
that the checks can fail. K is the longest run of not-ready answers, outside continuation slots, that a
resident queue may see.

.. list-table::
   :header-rows: 1
   :widths: 18 46 14 8 14

   * - Run
     - Model and configuration
     - States
     - Time
     - Result
   * - ``pipeline_two``
     - pipeline, 2 queues polled in turn every cycle, 2 banks, K = 9
     - 9,261,024
     - 97 s
     - no error
   * - ``pipeline_one``
     - pipeline, 1 queue polled in any pattern, K = 9
     - 373,178
     - 5 s
     - no error
   * - ``pipeline_fix``
     - as ``pipeline_one`` with the early cancel and the lost-hit check, K = 7
     - 213,800
     - 2 s
     - no error
   * - ``pipeline_one_bad``
     - as ``pipeline_one`` with K = 8
     - 292,664
     - 2 s
     - error, as it must
   * - ``message_two``
     - messages, 2 queues on one set of 2 ways, rings of 3 entries, credit of 2 lines, host reads of 2
       lines, 2 trackers, a marked request on the second deny in a row, queue 0 may park, queue 1 may be
       disabled
     - 10,134,186
     - 199 s
     - no error
   * - ``message_keep``
     - as ``message_two`` without the disable
     - 4,812,252
     - 151 s
     - no error
   * - ``message_bad``
     - as ``message_two`` with a flush drain that ignores the reservation in flight
     - 2,558
     - 0 s
     - error, as it must
   * - ``message_own_bad``
     - as ``message_two`` with the victim chosen from every filled line, the requester's included
     - 231,428
     - 2 s
     - error, as it must
   * - ``message_unwanted_bad``
     - as ``message_two`` with requests marked whether or not WANTED is set
     - 4,343
     - 0 s
     - error, as it must
   * - ``message_fresh_bad``
     - as ``message_keep`` with a fill guard that marked requests never clear
     - 1,237,824
     - 48 s
     - error, as it must

The smallest K that holds was found by changing the constants. With the early cancel, which the RTL now
has, one queue gives K = 7 with lines arriving at any time and K = 4 with every line resident, against 9
and 6 without it.

.. list-table::
   :header-rows: 1
   :widths: 50 16 16

   * - Configuration
     - Without the early cancel
     - With the early cancel (RTL)
   * - 1 queue, any polling, lines arrive at any time
     - 9
     - 7
   * - 1 queue, any polling, every line resident
     - 6
     - 4
   * - 2 queues in turn, every line resident
     - 5
     - not run
   * - 2 queues in turn, lines arrive at any time
     - at most 9
     - at most 7

The pipeline model checks that every head and continuation line the merge commits is the line at the
queue's true ``CI``, so no line is skipped or delivered twice, that the merge's continuation state
matches the descriptor being consumed, that a cancel never reaches an accepted continuation and a request
squashed by a continuation slot never reads a line (DR-5), the bound K, and with the lost-hit check that
no head at the true ``CI`` loses its data port to a wrong-count request.

The message model checks ring order and credit, that a filled line is reserved, that a reserved way
belongs to a line of its queue between ``CI`` and ``FI`` (or to the line whose eviction is in flight),
that no two ways hold one line, that every fetched line has its way, that filled data is the tagged
line, that a tracker's pending beats point at reserved unfilled ways of its own lines, that the fill
register targets its own reserved line, that the consume answer is the line at ``CI``, that a queue with
WANTED set has no line fetched, that a queue is never its own victim, that a victim is named only for a
request of a queue with WANTED set, and that no state is stuck. From every state queue 1 can drain, and
so can queue 0 unless it parked. Each consumer may ask in any state, so two queues whose consumers do not
ask never flush each other. A disable and the enable after it leave ``PI = CI``, so the liveness result
for queue 1 comes from the run without a disable (``message_keep``). There a queue 1 that meets a parked
queue 0 on filled ways drains only by asking until its marked request names queue 0 (DR-10), and with a
fill guard that marked requests never clear it cannot drain (``message_fresh_bad``).

The models found two faults in the rules as first written.

* Flush racing a reservation (DR-14, ``tests/cases/murphi_flush_reservation.txt``). A disable arrives
  while the queue's reservation is at the bank. The drain sees no tracker and no consume of the queue and
  ends before the grant reaches the fetch partition. The grant then moves ``FI`` and fills a tracker for a
  flushed queue, whose ways either stay reserved for good or are freed by the flush lookups under a live
  tracker, whose beats may then fill ways that another queue owns. The fix makes the drain also wait
  for the queue's issue in progress to get its answer, grant or deny, and a granted read then holds a
  tracker that the drain waits for. With it every check holds (``message_two``), and without it the
  model fails (``message_bad``). In the RTL the issue counts as busy until its tracker is visible to the
  drain's registered tracker check, and an assertion checks that no flush frees the lines of a queue
  with a live tracker. Status: in the RTL since the commit that fixes the faults found by the bench and
  the Murphi models.
* Lost hit (DR-15, ``tests/cases/murphi_lost_hit.txt``). A lookup whose count is already wrong can hit a
  filled head with extra lines. Its bank reads the first continuation line in the request's C5, because
  the cancel for a wrong count arrives only in C6, and that read takes the data port from the head read
  of the next request in the same bank. A resident head at the true ``CI`` is then answered not-ready.
  Data stay correct and the queue recovers, so the fault costs hits and never correctness, but the
  longest not-ready run grows from 7 to 9 (4 to 6 with every line resident). The fix is an early
  cancel. When the merge decides slot T, it also compares the count of the lookup now in C4 with the
  commits of its queue in slots T-3 to T, slot T's own commit included, and sends ``beat_cancel`` to its
  bank for cycle T+1, as the pre-cancel does. The cancel at T+1 for a wrong count in slot T then goes
  away, since the model shows that it would kill the accepted continuation of the next request, which
  now gets the port. ``pipeline_fix`` holds with K = 7 and the lost-hit check, and the bench's
  ``test=stream`` passes with the fix. Status: in the RTL since the commit that fixes the faults found by
  the bench and the Murphi models.

The models also required these choices.

* The tracker frees when its last beat enters the fill register, so a flush lookup can meet that beat
  there. The flush cancels it, and the pending-fill guard keeps the way out of reservations until then.
  Both rules are needed.
* A completion for a tracker of a queue being flushed is filled as usual, since the flush waits for the
  tracker to drain. An eviction cannot race a flush lookup, since the drain also waits for the queue's
  requests in flight and so for their evictions.
* A victim named while it is already flushing or disabled is ignored. In the RTL a running flush absorbs
  the victim, and a disabled queue, which holds no lines, gets a flush that frees nothing. A queue with
  WANTED set has no fetched line, so its only lines in the set are lines whose eviction is on its way.
  The victim choice must skip these as well, or the queue names itself (``message_own_bad``). The RTL
  compares the tag of every filled way with the requester.
* The model has no time, so its fill guard is a bit per set that a fill sets and the next marked
  request clears. The RTL keeps the guard for 64 to 128 cycles instead, so that a second waiting queue
  cannot use it up (VR-7 in :doc:`design_review`).
* The request that forms its index in the cycle a repair arrives is counted.
* The merge's "was counted" is ``lkup_counted`` as sent in C2, not cleared by later repairs.
* A lookup that sees ``lres_cross`` starts no continuation reads.

The models leave these out.

* The pipeline model has no pointer cache or macro priority (a displacement is a lookup that does not
  happen), no tag writes or fills as users of the ports, no placement errors and no more than two banks.
  Line contents at wrong indices are left free (any extra, or a miss), so a wrong lookup may do more than
  real content allows.
* The message model has no pipeline timing (a consume is one lookup, one commit and one delayed
  eviction, one at a time per queue), no tag port rule or displaced lookups, no completion FIFO or
  credits, no reset, no multi-line descriptors and no round robin (any ready queue may issue). It has one
  set only, so no denies in other sets of a bank. A set hold lasts until its queue's grant, without the
  end after requests of other queues or on a move of the holder. Queue 0 parks and is never disabled, and the deny limit is 2 instead of 8.
  Its messages are atomic, so it cannot show a one-cycle gap between two RTL signals. Two such gaps are
  the registered tracker check of DR-14, which the RTL assertion on the flush covers, and a consume that
  would set WANTED in the cycle of a grant of the same entry (VR-9).
* Both models are small (two queues, one set or two banks), and their results hold for the RTL only as
  far as the RTL follows the rules modeled. The bench runs of :doc:`design_review` cover the rest.
