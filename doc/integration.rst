WQE cache integration
=====================

The chip top places ``wqe_cache`` as one hard block of 301.698 x 392.310 um (the frozen outline)
between the PCIe DMA engine on its west side and the transmit packet engine on its east side, with the
AHB-Lite register bus above it. Its ports and protocols are specified in :doc:`interface` and its
design in :doc:`plan`. This note gives what the chip top needs beyond them.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 14 14 16

   * - Clock
     - Function
     - Shift
     - Setup uncertainty
     - Hold uncertainty
     - Pin
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - 30 ps
     - 8 ps
     - south edge, below the center column
   * - ``hclk``
     - 400 MHz
     - 100 MHz
     - 75 ps
     - 8 ps
     - north edge, with the AHB-Lite pins

The clocks are asynchronous to each other, and only the register crossing joins them. Timing closes at
SS, 0.63 V, 100 C with 5% OCV and a further 10% on the SRAM views, which have a typical view only. Port
delays count from the mean clock arrival at the block's registers, so the chip top budgets the block's
clock insertion delay on its side of each interface.

Resets
------

``rst_n`` resets the core and ``hresetn`` the AHB-Lite slave. Both are asynchronous at the pins and
active low. Each is synchronized by two flops in its own domain and bypassed by the pin in
``test_mode``. The synchronized core reset is then registered twice more on its way to every unit, so the
block follows its reset pins a fixed few cycles late. These reset pipeline registers stay in the path in
``test_mode`` and are scan flops.

.. list-table::
   :header-rows: 1
   :widths: 30 60

   * - Event at the pins
     - Block
   * - ``rst_n`` falls
     - Port outputs fall at the fifth rising edge of ``clk``, about 5 cycles later (sixth if the
       synchronizer misses the first edge). Until then the ports still take transfers.
   * - ``rst_n`` low
     - Every AHB access gets ERROR. ``cpl_valid`` is ignored and returns no credit.
   * - ``rst_n`` rises
     - At the fifth rising edge of ``clk`` (sixth if the synchronizer misses the first edge)
       ``db_ready`` and ``cons_ready`` rise and the four ``cpl_credit`` pulses begin. AHB accesses
       complete normally within 8 ``hclk`` cycles.
   * - ``hresetn`` falls
     - From the third rising edge of ``hclk`` (fourth if the synchronizer misses the first edge),
       ``ahb_readyout`` is high and ``ahb_resp`` 0 while ``hresetn`` is low. Until then a data phase in
       progress can hold ``ahb_readyout`` low.
   * - ``hresetn`` rises
     - An access may start in the first ``hclk`` cycle. The slave takes its address phase at once, leaves
       reset 2 ``hclk`` cycles later and hands the access to the core no earlier than 4 ``hclk`` cycles
       after that, with ``ahb_readyout`` low meanwhile.

A transfer in the window after ``rst_n`` falls is not served correctly (DR-16 in :doc:`design_review`).
An AHB access needs no such window. The chip top keeps these rules.

* Both clocks run while their resets are low. ``rst_n`` stays low for at least 8 ``clk`` cycles and
  ``hresetn`` for at least 4 ``hclk`` cycles, so that every flop sees the reset after its synchronizer.
* The DMA engine and the packet engine are reset with the block. The DMA engine then drops the block's
  outstanding reads and holds no completion credit until the block's ``cpl_credit`` pulses return them.
* Every AHB master drives IDLE while ``hresetn`` is low, as AHB-Lite requires. The slave's address
  phase flops have no reset and rely on it.
* ``rst_n`` and ``hresetn`` need no order between them. Either may be asserted alone, as
  :doc:`interface` describes.
* In function ``test_mode`` and ``scan_en`` are held at 0. In shift both are 1, and the tester holds
  ``rst_n`` and ``hresetn`` high.

Port timing
-----------

Every west and east input is registered at the pin side before any logic, and every output comes
straight from a register. The constraints assume a BUFx2 driver on each input and 10 fF on each output.
The budget inside the block is the clock period less the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 18 30 12 12 14 14

   * - Interface
     - Ports
     - External, revision A
     - External, revision B
     - Inside the block
     - Margin
   * - Doorbell
     - ``db_*``
     - 400 ps
     - 400 ps
     - 570 ps
     - after routing
   * - Host read
     - ``rdreq_*``
     - 400 ps
     - 550 ps
     - 570 ps, 420 ps in revision B
     - after routing
   * - Completion
     - ``cpl_*``
     - 450 ps
     - 550 ps
     - 520 ps, 420 ps in revision B
     - after routing
   * - Consume request
     - ``cons_*``
     - 400 ps
     - 400 ps
     - 570 ps
     - after routing
   * - Descriptor
     - ``desc_*``
     - 450 ps
     - 450 ps
     - 520 ps
     - after routing
   * - AHB-Lite
     - ``ahb_*``
     - 1.0 ns on ``hclk``
     - 1.0 ns on ``hclk``
     - 1,425 ps
     - after routing
   * - Scan, function
     - ``scan_in``, ``scan_out``
     - 400 ps on ``clk``, 1.0 ns on ``hclk`` for bit 27
     - same
     - 570 ps, 1,425 ps
     - after routing
   * - Scan, shift
     - ``scan_in``, ``scan_out``
     - 4 ns
     - 4 ns
     - 5,970 ps
     - after routing

The constraints of this revision hold the revision A figures. ``rst_n`` and ``hresetn`` reach their
first synchronizer stage within 1 ns of the pin.

Pins
----

Pins of the west and east edges are on M4, those of the north and south edges on M5. Each group
below is placed in the order given, south to north on the west and east edges and west to east on the
north and south edges, at a pitch of 0.096 um on its layer. Positions are pin centers in um from the die's
south-west corner, on the final DEF of revision A. :doc:`pins_rev_a` and :doc:`pins_rev_b` list every
pin of each revision.

.. list-table::
   :header-rows: 1
   :widths: 8 22 8 52

   * - Edge
     - Extent
     - Layer
     - Pins in order
   * - west
     - 345.324 to 347.916 um
     - M4
     - ``db_pi[0]`` to ``db_pi[15]``, ``db_queue[0]`` to ``db_queue[9]``, ``db_ready``, ``db_valid``
   * - west
     - 258.156 to 283.596 um
     - M4
     - ``cpl_valid``, ``cpl_tag[0]`` to ``cpl_tag[5]``, ``cpl_beat[0]``, ``cpl_beat[1]``, ``cpl_credit``,
       ``cpl_data[256]`` to ``cpl_data[511]``
   * - west
     - 180.492 to 186.156 um (revision A)
     - M4
     - ``rdreq_addr[0]`` to ``rdreq_addr[51]``, ``rdreq_ready``, ``rdreq_tag[0]`` to ``rdreq_tag[5]``,
       ``rdreq_valid``
   * - west
     - 151.980 to 176.460 um
     - M4
     - ``cpl_data[0]`` to ``cpl_data[255]``
   * - east
     - 219.756 to 245.580 um
     - M4
     - ``desc_resp``, ``desc_hit``, ``desc_valid``, ``desc_last``, ``desc_queue[0]`` to
       ``desc_queue[9]``, ``desc_data[256]`` to ``desc_data[511]``
   * - east
     - 197.964 to 199.020 um
     - M4
     - ``cons_queue[0]`` to ``cons_queue[9]``, ``cons_ready``, ``cons_valid``
   * - east
     - 151.980 to 176.460 um
     - M4
     - ``desc_data[0]`` to ``desc_data[255]``
   * - north
     - 158.028 to 167.436 um
     - M5
     - ``hclk``, ``hresetn``, then ``ahb_addr``, ``ahb_burst``, ``ahb_prot``, ``ahb_rdata``,
       ``ahb_ready``, ``ahb_readyout``, ``ahb_resp``, ``ahb_sel``, ``ahb_size``, ``ahb_trans``,
       ``ahb_wdata``, ``ahb_write``, each bus from bit 0 up
   * - south
     - 95.724 to 205.164 um
     - M5
     - scan pairs 19, 20, 21, 0, 1, 2, 6, 7, 8, 22, 23 below the west bank column; scan pairs 24, 12, 13,
       14, then ``clk`` (164.940 um), ``rst_n``, ``test_mode``, ``scan_en``, then scan pairs 15, 16, 17,
       18, 27, 25 below the fetch partition; scan pairs 3, 4, 5, 9, 10, 11, 26 below the east bank column

A scan pair is ``scan_in[b]`` followed by ``scan_out[b]``. The supplies ``VDD`` and ``VSS`` are the
top's M7 straps.

Revisions
---------

Revision B is an I/O ECO of revision A's routed top (``eco/``). At the chip top it differs only in these
points, and both revisions ship.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Revision A
     - Revision B
   * - Host read pins (``rdreq_*``, 60 pins)
     - west edge, 180.492 to 186.156 um
     - west edge, southern quarter, 80.556 to 86.220 um, same order and layer (:doc:`pins_rev_b`)
   * - Completion inputs (``cpl_valid``, ``cpl_tag``, ``cpl_beat``, ``cpl_data``)
     - 450 ps external delay
     - 550 ps
   * - Host read outputs (``rdreq_valid``, ``rdreq_addr``, ``rdreq_tag``)
     - 400 ps
     - 550 ps
   * - ``cpl_credit`` and ``rdreq_ready``
     - 450 ps and 400 ps
     - unchanged, since the DMA engine's revision changes only the completion input and host read output
       directions
   * - Views
     - ``build/handoff/rev_a/``
     - ``build/handoff/rev_b/``: new LEF, Liberty, netlist, SPEF, GDS and SDC
   * - Partitions, clock tree, every other pin
     - as built
     - unchanged

Revisions A1 and B1
~~~~~~~~~~~~~~~~~~~

Revisions A1 and B1 are revisions A and B with the host read pause of :doc:`interface`, each made as a
functional ECO on its base's final top. At the chip top they keep their base's pins, budgets, clock and
scan ports, and the chip top builds them from their own views (``build/handoff/rev_a1/`` and
``build/handoff/rev_b1/``). They change the register map and ``ID``:

* ``ID`` reads 0x5143_0002, where revisions A and B read 0x5143_0001, so software can tell whether
  ``CTRL`` exists.
* ``CTRL`` at 0x0030 holds ``PAUSE_RD`` in bit 0, and ``STATUS[1]`` reads 1 while the pause holds and no
  host read is presented.

Before a function-level reset of the NIC's PCIe function, the driver takes these steps:

1. Write ``CTRL`` = 1. Once the write completes, no host read is presented that was not presented then.
2. Read ``STATUS`` until bit 1 is 1, so the last presented read has been taken by the DMA engine.
3. Wait until the DMA engine has delivered every completion that it owes the block.
4. Reset the function.
5. Reset the core, or write ``CTRL`` = 0. Clearing the pause presents up to three reads formed before it,
   for the rings as they were mapped then, so after a function-level reset the driver resets the core
   unless those rings are still mapped.

A queue flush that waits on a held read ends only after the pause ends or a core reset, so the driver
does not disable queues and wait for their flushes while the pause holds.

Placing the block twice
-----------------------

The NIC carries one block per 400G port. Each copy is one hard macro of the same views, and the chip top
may place it in R0, MX, MY or R180. A quarter turn is not allowed, because the partitions' SRAMs would
turn with it across the FinFET poly direction and their M4 pins would face the wrong way. The die height is
1,453 rows of 0.27 um and the width 5,587 sites of 0.054 um, so every orientation keeps the block on the
chip's row and site grid when its origin is on it.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Orientation
     - Edges
     - Order along the edges
   * - R0
     - DMA engine side west, packet engine side east, AHB-Lite north, clock and test south
     - as listed above
   * - MY
     - DMA engine side east, packet engine side west
     - unchanged on the east and west edges, reversed on the north and south edges
   * - MX
     - AHB-Lite south, clock and test north
     - reversed on the east and west edges: doorbells come lowest, and revision B's host read pins lie in
       the northern quarter
   * - R180
     - DMA engine side east, packet engine side west, AHB-Lite south
     - reversed on every edge

Two copies that share a DMA engine between them can face it with their DMA sides, one in R0 to its east
and one in MY to its west, which keeps each copy's packet engine on its outer side. Two copies stacked on
one side of the DMA engine can both be R0, or the lower one MX so that both AHB-Lite edges face the gap
between them. Each copy has its own ``clk`` tree, so the chip top balances the two ``clk`` pins only as far
as its own paths between the copies need, and the port budgets count from each copy's mean register
arrival (``wqe_cache_CORNER.clocks`` in the hand-off).

Power enters on the top's M7 mesh (0.544 um straps at a pitch of 8.64 um), which feeds the M6 straps and
through them the partitions' M5 straps.

Scan
----

The block has full scan with 28 chains. ``scan_en`` selects the scan data of every flop and is the test
enable of every clock gate. ``test_mode`` bypasses both reset synchronizers. The core reset then still
passes the two reset pipeline registers, which are scan flops on the chains like every other flop.
Chains stay inside one clock domain, and each partition chain runs from its bit of ``scan_in`` to the
same bit of ``scan_out`` through buffers and inverters alone. The stitch holds a chain to at most 1,200
flops, and a bank's three chains to 1,250 (1,213 and 1,214 in run 52), so one load of the longest chain
takes about 12.1 us at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 10 40

   * - Bits
     - Owner
     - Chains
     - Clock
     - Flops (run 33)
   * - [2:0]
     - ``u_bank0``
     - 3
     - ``clk``
     - 1,157, 1,157 and 1,156 (3,470 per bank)
   * - [5:3]
     - ``u_bank1``
     - 3
     - ``clk``
     - as ``u_bank0``
   * - [8:6]
     - ``u_bank2``
     - 3
     - ``clk``
     - as ``u_bank0``
   * - [11:9]
     - ``u_bank3``
     - 3
     - ``clk``
     - as ``u_bank0``
   * - [18:12]
     - ``u_fetch``
     - 7
     - ``clk``
     - 1,130 or 1,131 each (7,914)
   * - [23:19]
     - top, west of the center column
     - 5
     - ``clk``
     - 563, 563, 564, 563 and 563 (2,816)
   * - [24]
     - top, below the fetch partition
     - 1
     - ``clk``
     - 549
   * - [25]
     - top, above the fetch partition
     - 1
     - ``clk``
     - 674
   * - [26]
     - top, east of the center column
     - 1
     - ``clk``
     - 543
   * - [27]
     - top
     - 1
     - ``hclk``
     - 96

The stitch of each build writes the chain map of each level (``scan_chains.txt`` in the level's build
folder) with every chain's flops in order from ``scan_in`` and its count of inverting stages, which the
pattern generation needs. Flop counts change with each placement, so the map goes with the netlist it was
made from. The hand-off holds the map of the final netlist (``wqe_cache_scan_chains.txt``).

Hand-off views
--------------

The chip top builds against these views of ``wqe_cache``. ``make handoff-rev_a`` gathers revision A's
views in ``build/handoff/rev_a/``, and ``make handoff-rev_b`` gathers revision B's in
``build/handoff/rev_b/`` once the I/O ECO has built its final database. ``make handoff-rev_a1`` and
``make handoff-rev_b1`` do the same for revisions A1 and B1 and compare each LEF abstract with its base's
(``lef_compare.txt``). Both abstracts are equal to their base's in runs 41 and 44, since the ECOs move no pin and
change no blockage, so a chip top built on revision A or B takes A1 or B1 with new timing views, netlist,
GDS and SPEF alone. Revision A1 takes revision A's constraints and B1 revision B's. The partitions' own views come
from ``make views-wqe_bank`` and ``make views-wqe_fetch``.

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - View
     - File
     - Made from
   * - Layout
     - ``wqe_cache.odb``, ``.def``, ``.gds``
     - the routed and filled top
   * - Netlist
     - ``wqe_cache.v``
     - the routed top, with scan and clock tree
   * - LEF abstract
     - ``wqe_cache.lef``
     - the routed top
   * - Liberty
     - ``wqe_cache_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the routed top with its final parasitics, one corner a session, from the functional constraints
       without port drivers
   * - Clock arrival
     - ``wqe_cache_ss.clocks``, ``_tt.clocks``, ``_ff.clocks``
     - the mean arrival of ``clk`` and ``hclk`` at the registers, in ps, from which the port budgets count
   * - SPEF
     - ``wqe_cache_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - the one final extraction, since the kit has one RC set
   * - Constraints
     - ``wqe_cache_func.sdc``, ``wqe_cache_shift.sdc``
     - ``constraints/wqe_cache_func.sdc`` (revision B: ``wqe_cache_rev_b_func.sdc``) and
       ``wqe_cache_shift.sdc``, as the router's timer holds them at SS on the final database and
       parasitics
   * - Pin order
     - :doc:`pins_rev_a`
     - the final DEF and the pin script, by ``make pin-tables``
   * - Scan chain map
     - ``wqe_cache_scan_chains.txt``
     - the final netlist of the top with the partitions' final netlists, traced from each ``scan_in``

The project's SDC takes the mean clock arrival at the registers from sign-off procedures that exist on the
build machine alone, and revision B's functional SDC reads revision A's. The hand-off SDC is therefore
written back from the timer once the constraints are read, with no ``source`` line and no call of those
procedures. Each port delay then names, as its reference pin, the clock pin of the register whose SS
arrival is nearest the mean, so the budgets hold at SS. At TT and FF that register's arrival is near the
mean of the corner without being equal to it, and the ``.clocks`` file of each corner gives the mean. The
port drivers stay in. ``make handoff-sdc-check`` times the
final database at SS with the project's SDC and then, in a new session, with the written one, and fails
unless the 20 worst setup and hold endpoints of every path group are the same, each within 0.1 ps.

The scan chain map has one block per chain: the index, ``scan_in`` and ``scan_out`` bits, length, the
parity of the whole chain and its clock, then every flop in order from ``scan_in`` with its polarity. A
polarity of 1 means that the flop holds the complement of the bit shifted in, since the scan flops of
the kit have only a QN output. Its first line names the netlists that it was traced from.

These limits of the written SDC and the map are known:

- The reference pins of the port delays lie inside the block, so the file serves a chip top that reads
  the block's netlist. A chip top that reads the Liberty takes the mean arrivals of the ``.clocks`` files.
- The file keeps the SRAM derates by library cell, which only warn where the SRAM views are not loaded,
  and the timer's own header lines, which name the SS libraries of the build machine.
- The comparison covers SS and the 20 worst endpoints of each group, with the partitions as their views.
- The chain lengths of the map equal those of the scan-shift run, but the polarities are not compared
  with a simulation.

The Liberty views are written from the final parasitics of the open extractor, which sign-off also reads.
The router's own extraction reads 5.8% more capacitance on the top's nets and would make every arc slower
than the block was signed off with.

The views carry no OCV. A view written with the 5% derates of the constraints has the same clock-to-output
arcs as one written without them, and a check arc cannot hold a derate of its data and clock paths apart. The chip top
therefore derates the block's cell as any other, and the latency of the neighbors' clocks as well. Input
setup then still reads better on the views than in flat timing of the block, since the setup arcs keep the
block's clock and data paths underated, while output setup reads worse and hold about the same.
``make chip-top-timing`` times a chip top that holds the block as its Liberty cell on the budgets of this
note at SS and FF, with the neighbors clocked at the block's mean register arrival, and writes each
interface's slack beside flat timing of the block (``build/chip_top/difference_CORNER.txt``). Where the
views read better, the chip top keeps that difference as margin. The views do not hold the reset pins'
bound of 1 ns, since their setup arcs take the clock insertion off the path from each pin to its
synchronizer, which the bound leaves out. The SRAMs have typical-only views, which the 10% SRAM derate of the constraints covers in
flat timing and sign-off.
