Interface margins
=================

These are the margins that the block leaves on each interface, at the external delays of
:doc:`integration`, for the four revisions. They come from flat timing of the routed block, the top with
every partition's netlist and the parasitics of the sign-off extraction, in functional mode with 5% OCV,
30 ps of setup and 8 ps of hold uncertainty (``make interface-margins-rev_a``, ``-rev_b``, ``-rev_a1`` and
``-rev_b1``). The figures come from run 48 (``runs/16_stale_hold.rst``), the layouts of all four revisions
built again for the set hold rule and the die area; revisions A1 and B1 with the floor stage of run 49
(``runs/17_setup_floor.rst``) gave the same figures. Port delays count
from the mean clock arrival at the registers of the whole block: the constraints take the register
nearest it. Revisions A1 and B1 are counted from the registers that their base's run took, which lie
within 0.4 ps of their own mean arrivals, so that each difference from the base is a change of the paths
and clocks; their margins with their own registers are in ``build/margins/rev_a1_own_ss.txt`` and the
like. Setup is at SS, hold at FF, and each figure is the worst port of its group.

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
     - 137.6 ps
     - 18.9 ps
     - 138.0 ps
     - 18.6 ps
   * - 
     - ``db_ready``
     - 400 ps
     - 245.6 ps
     - 78.0 ps
     - 245.2 ps
     - 78.2 ps
   * - Host read request
     - ``rdreq_valid``, ``rdreq_addr``, ``rdreq_tag``
     - 400 ps
     - 27.4 ps
     - 91.6 ps
     - 27.2 ps
     - 91.9 ps
   * - 
     - ``rdreq_ready``
     - 400 ps
     - 31.9 ps
     - 87.7 ps
     - 34.7 ps
     - 91.5 ps
   * - Completion
     - ``cpl_valid``, ``cpl_tag``, ``cpl_beat``, ``cpl_data``
     - 450 ps
     - 32.2 ps
     - 17.4 ps
     - 31.2 ps
     - 17.1 ps
   * - 
     - ``cpl_credit``
     - 450 ps
     - 74.2 ps
     - 133.0 ps
     - 73.2 ps
     - 133.5 ps
   * - Consume request
     - ``cons_valid``, ``cons_queue``
     - 400 ps
     - 236.0 ps
     - 44.3 ps
     - 236.1 ps
     - 44.1 ps
   * - 
     - ``cons_ready``
     - 400 ps
     - 189.0 ps
     - 100.4 ps
     - 188.7 ps
     - 100.5 ps
   * - Descriptor
     - ``desc_*``
     - 450 ps
     - 46.5 ps
     - 22.4 ps
     - 46.5 ps
     - 22.4 ps
   * - AHB-Lite
     - inputs, on ``hclk``
     - 1.0 ns
     - 1,079.7 ps
     - 10.5 ps
     - 1,079.7 ps
     - 10.5 ps
   * - 
     - outputs, on ``hclk``
     - 1.0 ns
     - 1,207.2 ps
     - 57.8 ps
     - 1,207.2 ps
     - 57.8 ps
   * - Scan, functional mode
     - ``scan_in``
     - 400 ps (1.0 ns on ``hclk``)
     - 39.8 ps
     - 22.2 ps
     - 35.2 ps
     - 22.0 ps
   * - 
     - ``scan_out``
     - 400 ps (1.0 ns on ``hclk``)
     - 19.8 ps
     - 18.7 ps
     - 17.4 ps
     - 18.9 ps
   * - Resets
     - ``rst_n``, ``hresetn`` to their first synchronizer stage
     - 1 ns bound
     - 926.8 ps
     - 
     - 926.8 ps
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
     - 138.4 ps
     - 21.3 ps
     - 138.5 ps
     - 21.3 ps
   * - 
     - ``db_ready``
     - 400 ps
     - 251.1 ps
     - 96.0 ps
     - 251.0 ps
     - 96.0 ps
   * - Host read request
     - ``rdreq_valid``, ``rdreq_addr``, ``rdreq_tag``
     - 550 ps
     - 51.6 ps
     - 33.6 ps
     - 51.5 ps
     - 33.5 ps
   * - 
     - ``rdreq_ready``
     - 400 ps
     - 56.4 ps
     - 95.9 ps
     - 58.2 ps
     - 102.6 ps
   * - Completion
     - ``cpl_valid``, ``cpl_tag``, ``cpl_beat``, ``cpl_data``
     - 550 ps
     - 56.0 ps
     - 7.7 ps
     - 57.5 ps
     - 7.8 ps
   * - 
     - ``cpl_credit``
     - 450 ps
     - 79.0 ps
     - 150.7 ps
     - 78.5 ps
     - 151.0 ps
   * - Consume request
     - ``cons_valid``, ``cons_queue``
     - 400 ps
     - 235.6 ps
     - 46.7 ps
     - 235.5 ps
     - 46.8 ps
   * - 
     - ``cons_ready``
     - 400 ps
     - 189.3 ps
     - 92.6 ps
     - 189.4 ps
     - 92.4 ps
   * - Descriptor
     - ``desc_*``
     - 450 ps
     - 46.8 ps
     - 14.6 ps
     - 47.0 ps
     - 14.5 ps
   * - AHB-Lite
     - inputs, on ``hclk``
     - 1.0 ns
     - 1,079.7 ps
     - 10.5 ps
     - 1,079.7 ps
     - 10.5 ps
   * - 
     - outputs, on ``hclk``
     - 1.0 ns
     - 1,207.2 ps
     - 57.8 ps
     - 1,207.2 ps
     - 57.8 ps
   * - Scan, functional mode
     - ``scan_in``
     - 400 ps (1.0 ns on ``hclk``)
     - 35.7 ps
     - 23.8 ps
     - 31.7 ps
     - 23.9 ps
   * - 
     - ``scan_out``
     - 400 ps (1.0 ns on ``hclk``)
     - 18.7 ps
     - 17.8 ps
     - 19.1 ps
     - 17.7 ps
   * - Resets
     - ``rst_n``, ``hresetn`` to their first synchronizer stage
     - 1 ns bound
     - 927.0 ps
     - 
     - 927.0 ps
     - 

Revisions A1 and B1 keep every interface within 5 ps of their bases. The largest loss of each is the
setup of the scan inputs: A1 keeps 35.2 of revision A's 39.8 ps (4.6 ps lost) and B1 31.7 of revision B's
35.7 ps (4.0 ps lost). The setup of ``rdreq_ready``, the input that the pause's logic joins, is 2.8 ps (A1)
and 1.8 ps (B1) above its base's, and its hold grows on both. The ECO holds the wires of the base's port
paths while it routes, spaces its own longer nets and steps gates of a port's path that it slowed to a
faster threshold voltage (``eco/README.rst``, ``runs/16_stale_hold.rst``).

Revision B's completion inputs and host read outputs carry 100 and 150 ps more external delay than in
revision A, and its ECO gives them back: the host read outputs have a chain of their own from each
register to the moved pin, and the completion inputs' paths are sized. The host read outputs keep 33.6 ps
of hold at FF in revision B, against 91.6 ps in revision A, since the new chains are faster.

The hand-off Liberty carries no OCV, so a chip top that times revision A on its views reads input setup
up to 12.5 ps better and output setup up to 9.5 ps worse than these figures at SS (``make
chip-top-timing``, :doc:`integration`). The chip top should budget against the lower of the two figures.

Scan in shift mode has more than 5 ns on every chain at 100 MHz.
