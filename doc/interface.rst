WQE cache interface
===================

The cache has five port interfaces on ``clk`` (doorbell, host read, completion, consume request and
descriptor), an AHB-Lite register slave on ``hclk``, and the clock, reset and test pins. Every signal is
sampled or driven at the rising edge of its clock. Every west and east input is registered at the pin
before any logic, and every output comes straight from a register. The design behind these ports is
described in :doc:`plan`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 10 60

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 1.0 GHz.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``hclk``
     - in
     - 1
     - 
     - AHB-Lite clock, 400 MHz, asynchronous to ``clk``.
   * - ``hresetn``
     - in
     - 1
     - async
     - AHB reset, active low.
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift. The reset synchronizers are bypassed by the reset pins. The reset pipeline
       registers after them stay in the path and are scan flops.
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, also the test enable of every clock gate.
   * - ``scan_in``
     - in
     - 28
     - ``clk``, ``hclk``
     - Scan chain inputs. Bit 27 is the ``hclk`` chain, the others are ``clk`` chains (bit map in
       :doc:`plan`).
   * - ``scan_out``
     - out
     - 28
     - ``clk``, ``hclk``
     - Scan chain outputs, same bit map.
   * - ``db_valid``
     - in
     - 1
     - ``clk``
     - A doorbell is offered.
   * - ``db_ready``
     - out
     - 1
     - ``clk``
     - The block takes a doorbell in this cycle.
   * - ``db_queue``
     - in
     - 10
     - ``clk``
     - Queue of the doorbell.
   * - ``db_pi``
     - in
     - 16
     - ``clk``
     - New producer index of the queue.
   * - ``rdreq_valid``
     - out
     - 1
     - ``clk``
     - A host read is offered.
   * - ``rdreq_ready``
     - in
     - 1
     - ``clk``
     - The DMA engine takes the host read in this cycle.
   * - ``rdreq_addr``
     - out
     - 52
     - ``clk``
     - Host address of the 256-byte read, 256-byte aligned.
   * - ``rdreq_tag``
     - out
     - 6
     - ``clk``
     - Tag of the read, the tracker number.
   * - ``cpl_valid``
     - in
     - 1
     - ``clk``
     - A completion beat is at the pins. There is no ready, and the sender holds a credit for each beat.
   * - ``cpl_tag``
     - in
     - 6
     - ``clk``
     - Tag of the read that the beat belongs to.
   * - ``cpl_beat``
     - in
     - 2
     - ``clk``
     - Quarter of the 256-byte read, which is the line offset in the group.
   * - ``cpl_data``
     - in
     - 512
     - ``clk``
     - The 64-byte line. Byte b is on bits [8b+7:8b].
   * - ``cpl_credit``
     - out
     - 1
     - ``clk``
     - One pulse returns one beat of buffer to the sender.
   * - ``cons_valid``
     - in
     - 1
     - ``clk``
     - A consume request is offered.
   * - ``cons_ready``
     - out
     - 1
     - ``clk``
     - The block takes a consume request in this cycle. High except in and just after a core reset
       (see Resets).
   * - ``cons_queue``
     - in
     - 10
     - ``clk``
     - Queue whose next descriptor is asked for.
   * - ``desc_resp``
     - out
     - 1
     - ``clk``
     - Answer to the request accepted 7 cycles earlier.
   * - ``desc_hit``
     - out
     - 1
     - ``clk``
     - With ``desc_resp``, a descriptor starts on ``desc_data`` in this cycle. Low means not-ready.
   * - ``desc_queue``
     - out
     - 10
     - ``clk``
     - Queue of the line on ``desc_data`` or of the answered request (see Consume and descriptor).
   * - ``desc_valid``
     - out
     - 1
     - ``clk``
     - A descriptor line (head or continuation) is on ``desc_data``.
   * - ``desc_last``
     - out
     - 1
     - ``clk``
     - With ``desc_valid``, the last line of the descriptor.
   * - ``desc_data``
     - out
     - 512
     - ``clk``
     - The line, in the byte order of ``cpl_data``.
   * - ``ahb_sel``
     - in
     - 1
     - ``hclk``
     - HSEL
   * - ``ahb_addr``
     - in
     - 16
     - ``hclk``
     - HADDR
   * - ``ahb_trans``
     - in
     - 2
     - ``hclk``
     - HTRANS
   * - ``ahb_write``
     - in
     - 1
     - ``hclk``
     - HWRITE
   * - ``ahb_size``
     - in
     - 3
     - ``hclk``
     - HSIZE, must be 3'b010 (32 bits)
   * - ``ahb_burst``
     - in
     - 3
     - ``hclk``
     - HBURST, not used
   * - ``ahb_prot``
     - in
     - 4
     - ``hclk``
     - HPROT, not used
   * - ``ahb_wdata``
     - in
     - 32
     - ``hclk``
     - HWDATA
   * - ``ahb_ready``
     - in
     - 1
     - ``hclk``
     - HREADY
   * - ``ahb_readyout``
     - out
     - 1
     - ``hclk``
     - HREADYOUT
   * - ``ahb_rdata``
     - out
     - 32
     - ``hclk``
     - HRDATA
   * - ``ahb_resp``
     - out
     - 1
     - ``hclk``
     - HRESP, 1 is ERROR

Edges and budgets
~~~~~~~~~~~~~~~~~

The external delay of an interface applies to each of its ports, inputs and outputs.

.. list-table::
   :header-rows: 1
   :widths: 18 30 16 16

   * - Interface
     - Edge
     - Revision A
     - Revision B
   * - Doorbell
     - west
     - 400 ps
     - 400 ps
   * - Host read
     - west, mid-height (revision B: southern quarter)
     - 400 ps
     - 550 ps
   * - Completion
     - west
     - 450 ps
     - 550 ps
   * - Consume request
     - east
     - 400 ps
     - 400 ps
   * - Descriptor
     - east
     - 450 ps
     - 450 ps
   * - AHB-Lite, with ``hclk`` and ``hresetn``
     - north, above the center column
     - 1.0 ns on ``hclk``
     - 1.0 ns on ``hclk``
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - south, below the center column
     - 
     - 
   * - Scan
     - south, each pair below its owner
     - 400 ps on ``clk``, 1.0 ns on ``hclk`` for bit 27, 4 ns in shift
     - same

The constraints of this revision hold the revision A figures. Pin positions, the two pin orders and the
margins are in :doc:`integration`.

Protocols
---------

Valid and ready
~~~~~~~~~~~~~~~

Doorbell, host read and consume request use valid and ready. A transfer takes place at a rising edge of
``clk`` where both are high. ``db_ready``, ``cons_ready`` and ``rdreq_valid`` are flop outputs and never
depend on the other side's signal in the same cycle. Once the block raises ``rdreq_valid`` it keeps it
high, with ``rdreq_addr`` and ``rdreq_tag`` stable, until the read is taken. On its inputs the block
relies on nothing outside the transfer cycle.

Doorbell
~~~~~~~~

An accepted doorbell sets the queue's ``PI`` to ``db_pi``. Doorbells take effect in the order they are
accepted. A doorbell to a disabled or flushing queue is accepted and written, and nothing is fetched until
the queue is enabled and its flush has ended. ``db_ready`` falls while doorbells wait for a pointer
macro or a pointer cache entry. While more than three pointer cache entries are free or clean,
``db_ready`` is never low for more than 15 cycles in a row. With fewer, no bound is given. A waiting
doorbell is always taken in the end.

The driver moves ``PI`` forward only, never more than the ring size ahead of ``CI``, and only to a
descriptor boundary.

Host read
~~~~~~~~~

A host read is always 256 bytes, aligned, and fetches group ``g`` of a queue with ring base ``B``
(44 bits) and log2 ring size ``L``::

   rdreq_addr[51:8] = B + (g & ((1 << (L - 2)) - 1))     (sum truncated to 44 bits)
   rdreq_addr[7:0]  = 0

``rdreq_tag`` is the tracker number, below ``NUM_TRACKERS`` (32). A tag is not issued again until all
four beats of its read have been delivered or dropped. A read may carry fewer than four wanted lines (a
group end or a partial group), and it still returns four beats.

Completion and credits
~~~~~~~~~~~~~~~~~~~~~~

The DMA engine returns each read as four beats, ``cpl_beat`` 0 to 3 each once, carrying the bytes at
``rdreq_addr + 64 x cpl_beat``. Beats of one read come in any order and interleaved with beats of other
tags. The sender may send a beat only while it holds a credit, and each beat uses one.

* The block has ``CPL_FIFO_DEPTH`` = 4 beats of buffer. The sender holds no credit during a core reset.
  When the reset ends, ``cpl_credit`` is high for four consecutive cycles, returning the whole buffer.
* After that, every buffer entry that is freed gives one ``cpl_credit`` pulse, in the order the beats
  arrived, for a delivered beat and a dropped beat alike.
* A beat whose tracker is free, or whose quarter was not allocated in that tracker, is dropped and counted
  in ``CNT_DROP``.
* ``cpl_valid`` during a core reset is ignored and returns no credit.
* A delivered beat at the pins in cycle t returns its credit in cycle t+6 at the earliest, a dropped beat
  in t+5. A bank takes at most one beat every two cycles into its fill register, so beats for one bank
  back-to-back return their credits more slowly.

Consume and descriptor
~~~~~~~~~~~~~~~~~~~~~~

Every accepted consume request is answered exactly once, 7 cycles after it is accepted, whatever the
traffic. ``desc_resp`` in cycle t answers the request accepted in cycle t-7. Answers come in the order
the requests were accepted, and the block never stalls a request.

``desc_queue`` names the queue of the line on ``desc_data`` while ``desc_valid`` is high, head or
continuation. In a cycle with ``desc_resp`` high and ``desc_valid`` low it names the answered queue. A
not-ready answer that falls on a continuation line is matched to its request by the fixed latency alone,
and ``desc_queue`` then names the line's queue. With neither ``desc_resp`` nor ``desc_valid`` high it
holds its last value.

A hit returns the descriptor at the queue's ``CI`` and moves ``CI`` past it. Its head line comes with
``desc_hit``, and its extra lines follow on ``desc_valid`` in the next cycles with no gap, ``desc_last``
marking the last line. A not-ready answer changes nothing, and the requester may ask again. Each
descriptor of a queue is delivered once and in ring order. While ``desc_valid`` is low, ``desc_data``
holds the last line sent.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 10 50

   * - ``desc_resp``
     - ``desc_hit``
     - ``desc_valid``
     - ``desc_last``
     - Meaning
   * - 0
     - 0
     - 0
     - 0
     - No answer and no line.
   * - 1
     - 1
     - 1
     - 0 or 1
     - Head line of a descriptor for the answered request. ``desc_last`` is 1 for a one-line descriptor.
   * - 1
     - 0
     - 0
     - 0
     - Not-ready.
   * - 1
     - 0
     - 1
     - 0 or 1
     - Not-ready for the answered request, while ``desc_data`` carries a continuation line of an earlier
       descriptor.
   * - 0
     - 0
     - 1
     - 0 or 1
     - Continuation line of an earlier descriptor, no answer in this cycle.

A request is answered not-ready when any of these holds:

* The queue is disabled or flushing.
* A line of the descriptor at ``CI`` is not fetched or not yet filled.
* The index guessed for it was wrong.
* Its answer cycle carries a continuation line.
* It lost a pointer macro or found no free or clean pointer cache entry (both counted in
  ``CNT_PTR_DISPLACED``), a tag macro (``CNT_TAG_DISPLACED``) or a data macro to a continuation read.
* Its lookup slot went to a flush lookup that had waited four cycles (not counted as displaced).
* Its head descriptor crosses its group (see below).

We guarantee the rate for one queue consumed in every cycle with no other queue in between. While its
descriptors are resident and it meets no port conflict, it gets one line in every cycle through
descriptors of one to four lines. When it misses, the answers of the next three cycles are not-ready,
and the request answered four cycles after the miss is looked up at the true ``CI``, so the queue resumes
within the pipeline depth. A request whose guess was wrong starts no continuation read, so it cannot
take that lookup's data port (DR-15 in :doc:`design_review`). The pipeline model bounds a run of
not-ready answers on a resident queue at 4, and at 7 while its lines are still arriving. The run is
counted from the first request accepted no earlier than the cycle before the ``cpl_credit`` pulse of the
last beat of the descriptor at ``CI``, with no other queue using that bank. For a beat that meets no
other beat this is 5 cycles after the beat is at the pins, and for the fourth of four back-to-back beats
for one bank 8 cycles after it. With other queues in between, order and data are kept and the rate is
measured, not guaranteed.

Descriptor format and placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block reads one field of a descriptor, the extra-line count in bits [9:8] of its head line (header
byte 1, bits 1:0). It is 0 to 3, and the descriptor covers the head and that many following lines. In
other lines these bits are data.

* No descriptor crosses a 256-byte boundary of the ring, so the head offset ``CI[1:0]`` plus the
  extra-line count is at most 3.
* The driver pads with one-line no-op descriptors, which the block delivers like any other descriptor.
* The driver rings doorbells only at descriptor boundaries.

A head that breaks the rule is found when it is consumed with a correct guess. That request is answered
not-ready, and the queue is flushed and disabled. Its ``QCTRL`` error bit is set, and the global
``ERROR`` register records the queue if its valid bit is clear. Later requests to the queue are
not-ready until software repairs the ring and enables it again.

AHB-Lite
~~~~~~~~

The slave takes a transfer when ``ahb_sel``, ``ahb_ready`` and ``ahb_trans[1]`` (NONSEQ or SEQ) are high.
IDLE and BUSY get an OKAY response with no wait state. Every transfer is handled as a single access,
whatever ``ahb_burst`` says.

* Only 32-bit (``ahb_size`` = 3'b010), word-aligned accesses are allowed. Any other size or alignment
  gets one OKAY wait cycle and then the two-cycle ERROR response, three data-phase cycles in all.
* A valid access crosses to ``clk`` and back, so its data phase holds ``ahb_readyout`` low for a number
  of cycles that is not fixed. One access is outstanding at a time.
* An ERROR response takes two cycles, ``ahb_resp`` high with ``ahb_readyout`` low, then both high.
* Read data is valid in the last cycle of an OKAY read.

Registers
---------

The global registers are at 0x0000 to 0x002C. Any address not listed reads 0 and ignores writes with an
OKAY response. A write to a read-only global register is ignored with OKAY. The counters are 32 bits,
wrap, and are cleared by a core reset.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 50 12

   * - Address
     - Name
     - Access
     - Fields
     - After core reset
   * - 0x0000
     - ``ID``
     - RO
     - 0x5143_0001
     - 0x5143_0001
   * - 0x0004
     - ``STATUS``
     - RO
     - [0] core out of reset
     - 
   * - 0x0008
     - ``ERROR``
     - RW1C
     - [31] valid, [9:0] queue of the first placement error since the register was cleared. Writing 1 to
       bit 31 clears bits 31 and 9:0, unless a new error arrives in the same cycle, which is then
       recorded.
     - 0
   * - 0x0010
     - ``CNT_HIT``
     - RO
     - answers with ``desc_hit``
     - 0
   * - 0x0014
     - ``CNT_NOTREADY``
     - RO
     - not-ready answers
     - 0
   * - 0x0018
     - ``CNT_PTR_DISPLACED``
     - RO
     - consumes displaced at a pointer macro
     - 0
   * - 0x001C
     - ``CNT_TAG_DISPLACED``
     - RO
     - lookups displaced by a tag write, all banks
     - 0
   * - 0x0020
     - ``CNT_DENY``
     - RO
     - reservations denied
     - 0
   * - 0x0024
     - ``CNT_FLUSH``
     - RO
     - queue flushes finished
     - 0
   * - 0x0028
     - ``CNT_DROP``
     - RO
     - completion beats dropped
     - 0
   * - 0x002C
     - ``CNT_DOORBELL``
     - RO
     - doorbells accepted
     - 0

Every access during a core reset gets ERROR, so a read of ``STATUS`` that completes returns 1.

Queue ``q`` has a 32-byte window at ``0x8000 + 32 x q``, so ``q = ahb_addr[14:5]`` and the word is
``ahb_addr[4:2]``. Words 6 and 7 read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 7 14 10 60

   * - Word
     - Name
     - Access
     - Fields
   * - 0
     - ``QBASE_LO``
     - RW
     - [31:0] base[31:0] (host address bits 39:8)
   * - 1
     - ``QBASE_HI``
     - RW
     - [11:0] base[43:32], [19:16] log2 ring size L (2 to 15). A value below 2 is stored as 2.
   * - 2
     - ``QCREDIT``
     - RW
     - [15:0] credit limit in lines. A value below 4 is stored as 4.
   * - 3
     - ``QCTRL``
     - RW
     - [0] enable. RO [1] flushing, [2] placement error.
   * - 4
     - ``QPTR``
     - RO
     - [15:0] ``PI``, [31:16] ``FI``
   * - 5
     - ``QCI``
     - RW
     - Read [15:0] ``CI``. A write sets ``PI``, ``FI`` and ``CI`` to wdata[15:0] and clears the
       placement error bit.

Bits not listed read 0. Reads return the current values, taken from the pointer cache.

* Writes to words 0, 1, 2 and 5 while the queue is enabled or flushing are refused with ERROR and change
  nothing. Configuration is written only while ``enable`` and ``flushing`` are both 0.
* Writing ``QCTRL`` with bit 0 = 1 sets ``enable`` and clears the error bit, whatever the state of the
  queue. During a flush this takes effect at once, even mid-flush, while issue and consumes stay masked
  by ``flushing`` until the flush ends, so the queue comes out of the flush enabled.
* Writing ``QCTRL`` with bit 0 = 0 to an enabled queue clears ``enable``. If the queue was not flushing, a
  flush starts and ``flushing`` reads 1 until its lines are freed and ``FI`` equals ``CI``. If a flush is
  already running, it ends with the queue disabled. Writing 0 to a disabled queue does nothing.
* ``enable`` reads 0 from the start of a disable or error flush, unless software writes it to 1. During a
  victim flush it stays 1.
* Writes to word 4 and to the read-only bits are ignored with OKAY.
* The enable and flushing bits are flops and read 0 after a core reset. Every other field of a queue's
  row (``PI``, ``FI``, ``CI``, base, size, credit and the placement error bit) lives in the pointer
  macros, which are never cleared. These fields are undefined after power-up until software writes them,
  and a core reset leaves them as they are, possibly older than the last updates before it. Software
  writes ``QCI`` and the configuration words before enabling a queue.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 60

   * - Case
     - Outcome
   * - Doorbell, fetch issue and consume on one queue in consecutive cycles, in any order
     - They meet in one pointer cache entry without a stall, and each sees the others' updates.
   * - Fetch issue and a consume of the lines it reserves, close together
     - The order is free. A consume that comes before the lines are filled is not-ready, and a later one
       hits.
   * - Two doorbells to one queue
     - Applied in acceptance order, the later ``PI`` stays.
   * - One queue consumed in every cycle, through misses and descriptors of one to four lines
     - One line per cycle while the lines are resident and the guess holds. After a miss, not-ready
       answers until the guess repairs, within the pipeline depth (the next three answers).
   * - A request whose answer cycle carries a continuation line
     - ``desc_resp`` with ``desc_hit`` 0, while ``desc_valid`` carries the other descriptor's line.
   * - Two queues consumed alternately, with multi-line descriptors
     - A request answered in the other queue's continuation slot is not-ready and its queue's guess
       repairs. Order and data are kept, the rate falls.
   * - A 2-line hit in one bank, then a 4-line hit in a second bank, then a 1-line hit in the second bank
     - The second request is not-ready (continuation slot) and its continuation reads are cancelled, so
       the third hits.
   * - Two lookups in one bank in consecutive cycles, the first with extra lines
     - The continuation read wins the data macros, and the second lookup is not-ready unless the first
       was cancelled.
   * - Consume head read and a fill on one bank's data macros
     - The consume wins. The fill waits in the fill register and the completion FIFO holds later beats,
       so credits come back later.
   * - A tag write for a reservation and a lookup on one bank
     - The tag write waits for a cycle where the lookup does not need its way. After four cycles it takes
       the port, and that lookup is not-ready and counted.
   * - Consume, fetch issue, doorbell, write-back, register access and flush on one pointer macro
     - The consume read goes first, then issue or doorbell, then write-back, then register access or
       flush. An access that has waited four cycles takes the macro, and a consume that needed it is
       not-ready and counted. Consumes rotating over more than 16 queues of one pointer macro get at
       most one line every two cycles.
   * - Reservation in a set without enough free ways
     - Denied, nothing changes but the queue's deny count, and the queue is tried again. A queue whose
       consume found it with no line fetched since its last deny, after eight denies in a row, makes the
       bank flush the queue of the set's oldest filled line that is not its own, and holds the set for
       it. Every eighth deny of the holder in the held set then names the next victim, without a further
       consume. No line is named within 64 cycles of its fill, and no victim is named while the bank
       holds another set. The hold ends when the queue is granted in the set, or at once when a request
       or an empty consume of the queue concerns a line outside the held set. A holder that no longer
       requests the set gives it up once the bank has taken 64 requests of one other queue or 2,048 of
       other queues since the holder's last request there or empty consume. A queue whose consumer does
       not ask never starts a hold, and a queue is never its own victim.
   * - Flush lookups of a queue and consume requests in every cycle
     - A flush lookup waits for a slot without a consume request. After waiting four cycles it takes the
       slot, and the consume in it gets no lookup and is answered not-ready.
   * - Consume of a disabled or flushing queue
     - Not-ready.
   * - Doorbell to a disabled or flushing queue
     - Accepted and written, no fetch until the queue is enabled and the flush has ended.
   * - ``QCTRL`` enable = 0 with lines resident, reads outstanding and consumes in flight
     - Consumes already in the pipeline complete normally. The flush waits for them, for the queue's
       reservation in progress and for the queue's reads, frees its lines and sets ``FI`` to ``CI``.
   * - ``QCTRL`` enable = 1 during a flush
     - ``enable`` is set and the error bit cleared at once. The queue is fetched and consumed again only
       after the flush ends.
   * - Register write to words 0, 1, 2 or 5 of an enabled or flushing queue
     - Refused with AHB ERROR, no change.
   * - Register read of an enabled queue in traffic
     - Returns the values at the moment the access reaches the pointer cache. The order against the
       traffic is free.
   * - ``QCI`` write and a doorbell to the same disabled queue
     - Applied in the order they reach the pointer cache, which is free. Software does not ring a queue
       while it rewrites it.
   * - Descriptor that crosses its group
     - Not-ready, queue flushed and disabled, ``QCTRL`` error bit and ``ERROR`` set.
   * - Beat of a free tracker or of an unallocated quarter
     - Dropped, counted in ``CNT_DROP``, credit returned.

Resets
------

No port accepts a transfer while the logic behind it is in reset. Each reset passes two synchronizer
flops in its own domain, and the core reset is then registered twice more on its way to every unit, so
the block follows its reset pins a fixed few cycles late.

* Every port output falls about 5 cycles after ``rst_n`` falls at the pin, at the fifth rising edge of
  ``clk`` after the fall (sixth if the synchronizer misses the first edge). The reset passes two
  synchronizer flops and two reset pipeline registers before the port flop. Until then the ports still
  take transfers, and a transfer taken in this window is not served correctly.
* The system therefore resets the DMA and packet engines with the block (DR-16 in
  :doc:`design_review`). Both clocks run while their resets are low.
* The AHB slave leaves reset 2 ``hclk`` cycles after ``hresetn`` rises, and it serves an access offered
  in any cycle after ``hresetn`` rises, the first included. Masters drive IDLE while ``hresetn`` is low,
  as AHB-Lite requires, and the slave relies on it.

Core reset alone (``rst_n`` low):

* ``db_ready``, ``cons_ready``, ``rdreq_valid``, ``desc_resp``, ``desc_valid`` and ``cpl_credit`` are
  0, and ``cpl_valid`` is ignored.
* The cache contents, trackers, pointer cache, enable, ready and flushing bits, completion FIFO,
  counters and ``ERROR`` are cleared. The pointer macros keep their contents, the placement error bits
  among them.
* Requests accepted before the reset and not yet answered are not answered.
* The DMA engine discards the block's outstanding reads and its credits with the reset and delivers no
  beat of a read issued before it. A beat that finds a free tracker is dropped.
* Every AHB access gets ERROR. An access already handed to the core when it enters reset also ends with
  ERROR, and a write in it may or may not have taken effect.
* At the fifth rising edge of ``clk`` after ``rst_n`` rises (sixth if the synchronizer misses the first
  edge), ``db_ready`` and ``cons_ready`` rise and the four ``cpl_credit`` pulses begin. This is two
  cycles later than without the reset pipeline, and within 8 ``clk`` cycles. A doorbell or consume
  offered in the first cycle with ready high is accepted. The consume is answered not-ready, because
  every queue is disabled.
* Within 8 ``hclk`` cycles after ``rst_n`` rises, AHB accesses complete normally again.

AHB reset alone (``hresetn`` low):

* From the third rising edge of ``hclk`` after ``hresetn`` falls (fourth if the synchronizer misses the
  first edge), the slave is idle with ``ahb_readyout`` high and ``ahb_resp`` 0. A data phase that the
  reset finds in progress is dropped.
* An access already handed to the core completes there and its result is dropped.
* Core traffic, counters and registers are unaffected.
* The slave samples the address phase in flops without reset, so an access offered in the first
  ``hclk`` cycle after ``hresetn`` rises is taken while the synchronized reset is still low. Its data
  phase holds ``ahb_readyout`` low until the slave is out of reset and the access completes.
* The slave hands an access to the core no earlier than 4 ``hclk`` cycles after it leaves reset, and
  only once an access handed over before the reset has completed, so a data phase may wait that long.

Host read pause (revisions A1 and B1)
-------------------------------------

Revisions A1 and B1 add one global register, ``CTRL``, with which the driver stops the block's host reads
before a function-level reset of the NIC's PCIe function and lets the reads already presented complete.
Their ports, pin positions and budgets are those of revisions A and B. Everything else in this document
holds for them unchanged.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 56 12

   * - Address
     - Name
     - Access
     - Fields
     - After core reset
   * - 0x0000
     - ``ID``
     - RO
     - 0x5143_0002 (0x5143_0001 on revisions A and B, so software can tell whether ``CTRL`` exists)
     - 0x5143_0002
   * - 0x0004
     - ``STATUS``
     - RO
     - [0] core out of reset, [1] reads pause: ``PAUSE_RD`` is set and ``rdreq_valid`` is low
     - 
   * - 0x0030
     - ``CTRL``
     - RW
     - [0] ``PAUSE_RD``. Bits 31:1 read 0 and ignore writes.
     - 0

``CTRL`` is accessed like the other global registers, and an access during a core reset gets ERROR.
``STATUS[1]`` is sampled in the ``clk`` cycle in which the access is decoded. Addresses 0x0034 to 0x003C
stay unmapped.

Pause rule
~~~~~~~~~~

A write of ``PAUSE_RD`` takes effect at the rising edge of ``clk`` at which ``CTRL`` takes the value,
edge W. The write completes on AHB-Lite at least one ``clk`` cycle and two ``hclk`` cycles after W,
since the completion crosses back through a two-flop synchronizer. The bound is therefore zero cycles
from the write's completion: after the completion no read is presented that was not presented then.

* While ``PAUSE_RD`` is 1, ``rdreq_valid`` does not rise. It rises at W at the latest.
* A read presented at W stays presented, with ``rdreq_addr`` and ``rdreq_tag`` stable, until the DMA
  engine takes it, as always.
* Reads that reach the port during the pause stay in the block in order. At most one waits in the port
  with ``rdreq_valid`` low, and the fetch partition holds at most two more (its output register and the
  issue in progress), issuing no further read while they wait.
* When a write clears ``PAUSE_RD`` at edge C, the first held read is presented at edge C+1 if it waits
  in the port, or at C+2 if it waits in the fetch partition, and the others follow in order at the rate
  of the port. No read is lost, duplicated or reordered.
* The held reads were formed before the pause, so clearing the pause sends up to three reads of the
  rings as they were mapped then. After a function-level reset the driver ends the pause by a core reset
  unless those rings are still mapped.
* Doorbells, completions, credits, consume requests and descriptor answers go on during the pause
  exactly as without it.
* A queue flush waits for the queue's reads to complete, and a read held by the pause is one of them.
  Such a flush, and every flush behind it, ends only after the pause ends or a core reset. ``QCTRL[1]``
  stays 1 until then.

The order of steps for the driver around a function-level reset is in :doc:`integration`.

Resets during a pause
~~~~~~~~~~~~~~~~~~~~~

* Core reset alone: ``CTRL`` is cleared by the same reset register as the host read port, at the same
  edge, about 5 cycles after ``rst_n`` falls. ``rdreq_valid`` therefore does not rise between ``rst_n``
  falling and the port's reset. The held reads are discarded with the reset like every outstanding read,
  and the block leaves the reset with the pause off.
* AHB reset alone: ``CTRL`` is in the ``clk`` domain and keeps its value, so the pause stays in force.
  An access already handed to the core completes there, as for every register.
* An access offered in the first cycle after either reset ends is served as in `Resets`_, and a write of
  ``CTRL`` then takes effect as above.

Partition interfaces
--------------------

These ports connect the partitions inside the top and are listed for integration. Every partition signal
is synchronous to ``clk``, each partition gets a synchronous ``rst_n`` from a register of the top, and
every partition output comes straight from a flop. A partition registers ``rst_n`` once more for each of
its units, so it acts on its ``rst_n`` pin one cycle late. The prefixes name the interfaces.

.. list-table::
   :header-rows: 1
   :widths: 12 60

   * - Prefix
     - Interface
   * - ``fill_``
     - completion data from the top into a bank
   * - ``lkup_``
     - consume or flush lookup from the fetch partition into a bank
   * - ``lres_``
     - lookup result from a bank to the top merge
   * - ``beat_``
     - line data from a bank to the top merge, and its cancel
   * - ``resv_``
     - way reservation between the fetch partition and a bank
   * - ``evict_``
     - line release from the top merge into a bank
   * - ``trk_``
     - tracker lookup and release for completion beats, between the top and the fetch partition
   * - ``cmt_``
     - commit, repair and error from the top merge into the fetch partition
   * - ``cfg_``
     - register access and event pulses

wqe_bank
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``rst_n`` synchronous, from the top, acted on one cycle late
   * - ``bank_id``
     - in
     - 2
     - tied at the top. The set hold compares it with the bank of a consume's line.
   * - ``scan_en``
     - in
     - 1
     - also the test enable of the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3
     - ``scan_out`` tied 0 in the RTL
   * - ``lkup_valid``
     - in
     - 1
     - a lookup for this bank is at the port in C3 (the fetch partition's ``lkup_valid[k]`` goes to bank k)
   * - ``lkup_flush``
     - in
     - 1
     - flush lookup: free the matching line (reserved or filled), no ``lres``
   * - ``lkup_queue``
     - in
     - 10
     - 
   * - ``lkup_index``
     - in
     - 16
     - speculative ``CI`` (the head line)
   * - ``lkup_set``
     - in
     - 6
     - 
   * - ``lkup_empty``
     - in
     - 1
     - in C3: a consume found ``lkup_queue`` enabled, not flushing and with ``FI = CI``, and its next
       line is ``lkup_index`` in ``lkup_set``. A set hold of that queue restarts its counts if the line
       lies in the held set of this bank, and ends otherwise.
   * - ``lres_valid``
     - out
     - 1
     - end-of-C4 register, result of a consume lookup (not of a flush lookup)
   * - ``lres_hit``
     - out
     - 1
     - head line filled, every extra line of the descriptor filled, data read issued, no block
   * - ``lres_head``
     - out
     - 1
     - head line present and filled
   * - ``lres_cross``
     - out
     - 1
     - head filled and offset + extra > 3 (placement error), ``lres_hit`` is 0
   * - ``lres_block``
     - out
     - 1
     - the lookup lost a port (data port to a continuation, tag port to a waiting tag write), ``lres_hit``
       is 0
   * - ``lres_extra``
     - out
     - 2
     - extra-line count of the head line
   * - ``lres_ways``
     - out
     - 8
     - way of each line of the queue's group in this set, offset o in [2o+1:2o], valid where present
   * - ``beat_valid``
     - out
     - 1
     - ``beat_data`` holds a line read in the previous cycle (registered, C6 for a head)
   * - ``beat_data``
     - out
     - 512
     - bank output register
   * - ``beat_cancel``
     - in
     - 1
     - stop the active continuation reads in this cycle and after
   * - ``evict_valid``
     - in
     - 1
     - free one line (clear reserved and filled)
   * - ``evict_set``, ``evict_way``
     - in
     - 6, 2
     - 
   * - ``fill_valid``
     - in
     - 1
     - a completion beat for this bank
   * - ``fill_ready``
     - out
     - 1
     - the fill register can take a beat in this cycle (flop output)
   * - ``fill_set``, ``fill_way``
     - in
     - 6, 2
     - 
   * - ``fill_data``
     - in
     - 512
     - 
   * - ``resv_valid``
     - in
     - 1
     - one-cycle pulse: reserve ``resv_count`` ways in ``resv_set`` for lines ``resv_index`` onwards
   * - ``resv_queue``
     - in
     - 10
     - 
   * - ``resv_index``
     - in
     - 16
     - index of the first line
   * - ``resv_set``
     - in
     - 6
     - 
   * - ``resv_count``
     - in
     - 3
     - 1 to 4
   * - ``resv_evict``
     - in
     - 1
     - a deny of this request may name a victim
   * - ``resv_done``
     - out
     - 1
     - one-cycle pulse answering the request, some cycles later
   * - ``resv_grant``
     - out
     - 1
     - with ``resv_done``: granted, tags written and lines marked reserved
   * - ``resv_ways``
     - out
     - 8
     - with a grant: way of line k of the request in [2k+1:2k]
   * - ``resv_victim``
     - out
     - 1
     - with a deny of a request with ``resv_evict``: ``resv_victim_queue`` owns the set's oldest filled
       line that is not the requester's
   * - ``resv_victim_queue``
     - out
     - 10
     - 
   * - ``cfg_evt_tag_displaced``
     - out
     - 1
     - pulse: a lookup was displaced by a tag write that had waited 4 cycles

wqe_fetch
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``rst_n`` synchronous, from the top, acted on one cycle late
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 7, 7
     - ``scan_out`` tied 0 in the RTL
   * - ``db_valid``, ``db_queue``, ``db_pi``
     - in
     - 1, 10, 16
     - doorbell from the top's west port register
   * - ``db_ready``
     - out
     - 1
     - flop output, the top's skid buffer absorbs the extra beat
   * - ``cons_valid``
     - in
     - 1
     - C1: consume request from the top's east port register (no ready, never stalls)
   * - ``cons_queue``
     - in
     - 10
     - 
   * - ``lkup_req``
     - out
     - 1
     - end-of-C2 register: a consume request occupies this slot (to the top merge), with or without a
       lookup
   * - ``lkup_valid``
     - out
     - 4
     - per bank: a lookup is sent to bank k (at most one bit)
   * - ``lkup_flush``
     - out
     - 1
     - the lookup is a flush lookup. ``lkup_req`` is 1 as well when an aged flush lookup took the slot of
       a consume request, which then has no lookup and is not counted.
   * - ``lkup_queue``
     - out
     - 10
     - 
   * - ``lkup_index``
     - out
     - 16
     - speculative index (for a flush, the line to free)
   * - ``lkup_set``
     - out
     - 6
     - 
   * - ``lkup_count``
     - out
     - 3
     - n: counted same-queue requests in flight when the index was formed (0 to 4)
   * - ``lkup_counted``
     - out
     - 1
     - the request is counted (1 when it got a bank lookup)
   * - ``lkup_empty``
     - out
     - 1
     - the request found its queue enabled, not flushing and with ``FI = CI`` in a usable pointer cache
       entry, and no flush lookup took the slot. ``lkup_queue``, ``lkup_index`` and ``lkup_set`` name the
       queue and its next line, and every bank reads them.
   * - ``cmt_valid``, ``cmt_queue``
     - in
     - 1, 10
     - a slot committed one line of ``cmt_queue``: ``CI += 1``
   * - ``cmt_repair``, ``cmt_repair_queue``
     - in
     - 1, 10
     - the speculative count of the queue was wrong: stop counting its requests in flight
   * - ``cmt_error``, ``cmt_error_queue``
     - in
     - 1, 10
     - head descriptor crosses its group: flush, disable, set the queue's error bit
   * - ``resv_valid``
     - out
     - 4
     - per bank, the other ``resv_*`` outputs go to all four banks
   * - ``resv_queue``, ``resv_index``, ``resv_set``, ``resv_count``, ``resv_evict``
     - out
     - 10, 16, 6, 3, 1
     - 
   * - ``resv_done``, ``resv_grant``, ``resv_victim``
     - in
     - 4 each
     - one bit from each bank
   * - ``resv_ways_0`` to ``resv_ways_3``
     - in
     - 8 each
     - one port per bank
   * - ``resv_victim_queue_0`` to ``resv_victim_queue_3``
     - in
     - 10 each
     - one port per bank
   * - ``rdreq_valid``
     - out
     - 1
     - host read to the top's west port register
   * - ``rdreq_ready``
     - in
     - 1
     - 
   * - ``rdreq_addr``
     - out
     - 52
     - 
   * - ``rdreq_tag``
     - out
     - 6
     - 
   * - ``trk_valid``, ``trk_tag``, ``trk_beat``
     - in
     - 1, 6, 2
     - lookup of a completion beat
   * - ``trk_hit``
     - out
     - 1
     - registered, one cycle after ``trk_valid``: quarter allocated in a live tracker
   * - ``trk_bank``, ``trk_set``, ``trk_way``
     - out
     - 2, 6, 2
     - with ``trk_hit``
   * - ``trk_done``, ``trk_done_tag``
     - in
     - 1, 6
     - a beat of the tag was delivered to a fill register or dropped; the tracker frees after four
   * - ``cfg_valid``
     - in
     - 1
     - per-queue register access (one outstanding)
   * - ``cfg_write``
     - in
     - 1
     - 
   * - ``cfg_queue``
     - in
     - 10
     - 
   * - ``cfg_word``
     - in
     - 3
     - word offset in the queue's 32-byte window
   * - ``cfg_wdata``
     - in
     - 32
     - 
   * - ``cfg_done``
     - out
     - 1
     - pulse
   * - ``cfg_error``
     - out
     - 1
     - with ``cfg_done``: write refused (queue enabled or flushing)
   * - ``cfg_rdata``
     - out
     - 32
     - with ``cfg_done``
   * - ``cfg_evt_displaced``
     - out
     - 1
     - pulse: a consume was answered not-ready because another access took its pointer macro
   * - ``cfg_evt_deny``
     - out
     - 1
     - pulse: a reservation was denied
   * - ``cfg_evt_flush``
     - out
     - 1
     - pulse: a queue flush finished
   * - ``cfg_evt_drop``
     - out
     - 1
     - pulse: a tracker lookup found a free tracker or an unallocated quarter (the beat is dropped)
