Interface margins
=================

These are the margins that the block leaves on each interface, at the external delays of
:doc:`integration`, for the four revisions. They come from flat timing of the routed block, the top with
every partition's netlist and the parasitics of the sign-off extraction, in functional mode with 5% OCV,
30 ps of setup and 8 ps of hold uncertainty (``make interface-margins-rev_a``, ``-rev_b``, ``-rev_a1`` and
``-rev_b1``). The figures of revisions A and B come from release run 38 on commit 33efa97
(``runs/12_release.rst``), and those of revisions A1 and B1 from run 41 (``runs/13_pause.rst``), on the
same build of A and B. Port delays count from the mean clock arrival at the registers of the whole block.
Setup is at SS, hold at FF, and each figure is the worst port of its group.

Revisions A and A1
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 10 10 10 10 10

   * - Interface
     - Ports
     - External delay
     - Setup A
     - Hold A
     - Setup A1
     - Hold A1
   * - Doorbell
     - ``db_valid``, ``db_queue``, ``db_pi``
     - 400 ps
     - 142.9 ps
     - 26.8 ps
     - 144.0 ps
     - 25.7 ps
   * - 
     - ``db_ready``
     - 400 ps
     - 316.9 ps
     - 39.7 ps
     - 314.4 ps
     - 40.9 ps
   * - Host read request
     - ``rdreq_valid``, ``rdreq_addr``, ``rdreq_tag``
     - 400 ps
     - 67.5 ps
     - 66.0 ps
     - 67.6 ps
     - 65.6 ps
   * - 
     - ``rdreq_ready``
     - 400 ps
     - 24.7 ps
     - 84.1 ps
     - 22.2 ps
     - 79.4 ps
   * - Completion
     - ``cpl_valid``, ``cpl_tag``, ``cpl_beat``, ``cpl_data``
     - 450 ps
     - 26.4 ps
     - 24.8 ps
     - 22.5 ps
     - 24.1 ps
   * - 
     - ``cpl_credit``
     - 450 ps
     - 190.0 ps
     - 91.2 ps
     - 190.0 ps
     - 90.8 ps
   * - Consume request
     - ``cons_valid``, ``cons_queue``
     - 400 ps
     - 38.3 ps
     - 39.3 ps
     - 37.1 ps
     - 39.8 ps
   * - 
     - ``cons_ready``
     - 400 ps
     - 175.2 ps
     - 114.7 ps
     - 181.9 ps
     - 118.3 ps
   * - Descriptor
     - ``desc_*``
     - 450 ps
     - 57.3 ps
     - 19.2 ps
     - 58.1 ps
     - 22.7 ps
   * - AHB-Lite
     - inputs, on ``hclk``
     - 1.0 ns
     - 1,035.8 ps
     - 21.4 ps
     - 1,035.8 ps
     - 21.4 ps
   * - 
     - outputs, on ``hclk``
     - 1.0 ns
     - 1,231.4 ps
     - 58.4 ps
     - 1,231.4 ps
     - 58.4 ps
   * - Scan, functional mode
     - ``scan_in``
     - 400 ps (1.0 ns on ``hclk``)
     - 30.4 ps
     - 31.6 ps
     - 30.7 ps
     - 32.1 ps
   * - 
     - ``scan_out``
     - 400 ps (1.0 ns on ``hclk``)
     - 49.0 ps
     - 16.8 ps
     - 47.4 ps
     - 16.3 ps
   * - Resets
     - ``rst_n``, ``hresetn`` to their first synchronizer stage
     - 1 ns bound
     - 926.7 ps
     - 
     - 926.7 ps
     - 

Revisions B and B1
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 10 10 10 10 10

   * - Interface
     - Ports
     - External delay
     - Setup B
     - Hold B
     - Setup B1
     - Hold B1
   * - Doorbell
     - ``db_valid``, ``db_queue``, ``db_pi``
     - 400 ps
     - 142.3 ps
     - 27.2 ps
     - 140.9 ps
     - 27.8 ps
   * - 
     - ``db_ready``
     - 400 ps
     - 316.5 ps
     - 44.3 ps
     - 318.1 ps
     - 38.3 ps
   * - Host read request
     - ``rdreq_valid``, ``rdreq_addr``, ``rdreq_tag``
     - 550 ps
     - 68.9 ps
     - 17.2 ps
     - 70.4 ps
     - 22.6 ps
   * - 
     - ``rdreq_ready``
     - 400 ps
     - 37.1 ps
     - 82.1 ps
     - 7.2 ps
     - 82.0 ps
   * - Completion
     - ``cpl_valid``, ``cpl_tag``, ``cpl_beat``, ``cpl_data``
     - 550 ps
     - 30.9 ps
     - 22.0 ps
     - 23.5 ps
     - 20.1 ps
   * - 
     - ``cpl_credit``
     - 450 ps
     - 197.4 ps
     - 84.0 ps
     - 198.4 ps
     - 85.4 ps
   * - Consume request
     - ``cons_valid``, ``cons_queue``
     - 400 ps
     - 37.7 ps
     - 39.6 ps
     - 38.4 ps
     - 38.3 ps
   * - 
     - ``cons_ready``
     - 400 ps
     - 181.3 ps
     - 112.2 ps
     - 174.0 ps
     - 119.5 ps
   * - Descriptor
     - ``desc_*``
     - 450 ps
     - 57.4 ps
     - 16.7 ps
     - 56.1 ps
     - 23.9 ps
   * - AHB-Lite
     - inputs, on ``hclk``
     - 1.0 ns
     - 1,035.8 ps
     - 21.4 ps
     - 1,035.8 ps
     - 21.4 ps
   * - 
     - outputs, on ``hclk``
     - 1.0 ns
     - 1,231.4 ps
     - 58.4 ps
     - 1,231.4 ps
     - 58.4 ps
   * - Scan, functional mode
     - ``scan_in``
     - 400 ps (1.0 ns on ``hclk``)
     - 29.7 ps
     - 31.9 ps
     - 28.4 ps
     - 29.2 ps
   * - 
     - ``scan_out``
     - 400 ps (1.0 ns on ``hclk``)
     - 48.7 ps
     - 14.4 ps
     - 50.2 ps
     - 17.4 ps
   * - Resets
     - ``rst_n``, ``hresetn`` to their first synchronizer stage
     - 1 ns bound
     - 926.7 ps
     - 
     - 926.7 ps
     - 

Revision A1 keeps every interface within 5 ps of revision A, and its ``rdreq_ready`` setup, the
tightest, moves from 24.7 to 22.2 ps. Revision B1 does not: its ``rdreq_ready`` setup falls from 37.1 to
7.2 ps, since the ECO's repair upsized a base inverter on the port's ready path and reads that path
24 ps better than flat timing does, and the completion inputs, ``cons_ready`` and ``db_ready`` lose 6.0 to
7.4 ps where the router moved clock trunk wires. These misses stand in ``signoff/pending``.

Revision B's completion inputs and host read outputs carry 100 and 150 ps more external delay than in
revision A, and its ECO gives them back: the host read outputs have a chain of their own from each
register to the moved pin, and the completion inputs' paths are sized. The host read outputs keep 17.2 ps
of hold at FF in revision B, against 66.0 ps in revision A, since the new chains are faster.

The hand-off Liberty carries no OCV, so a chip top that times the block on its views reads input setup up
to 25 ps better and output setup up to 21 ps worse than these figures at SS (``make chip-top-timing``,
:doc:`integration`). The chip top should budget against the lower of the two figures.

Scan in shift mode has more than 5 ns on every chain at 100 MHz.
