Interface margins
=================

These are the margins that the block leaves on each interface, at the external delays of
:doc:`integration`, for the four revisions. They come from flat timing of the routed block, the top with
every partition's netlist and the parasitics of the sign-off extraction, in functional mode with 5% OCV,
30 ps of setup and 8 ps of hold uncertainty (``make interface-margins-rev_a``, ``-rev_b``, ``-rev_a1`` and
``-rev_b1``). The figures come from run 52 (``runs/20_rare_consumer.rst``), the layouts of all four
revisions built again for the set hold rule of VR-16. Port delays count
from the mean clock arrival at the registers of the whole block: the constraints take the register
nearest it. Revisions A1 and B1 are counted from the registers that their base's run took, so that each
difference from the base is a change of the paths and clocks; their margins with their own registers are in ``build/margins/rev_a1_own_ss.txt`` and the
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
     - 159.8 ps
     - 23.7 ps
     - 160.5 ps
     - 23.3 ps
   * - 
     - ``db_ready``
     - 400 ps
     - 289.9 ps
     - 62.0 ps
     - 288.8 ps
     - 62.5 ps
   * - Host read request
     - ``rdreq_valid``, ``rdreq_addr``, ``rdreq_tag``
     - 400 ps
     - 153.2 ps
     - 78.0 ps
     - 153.2 ps
     - 78.6 ps
   * - 
     - ``rdreq_ready``
     - 400 ps
     - 29.7 ps
     - 42.7 ps
     - 39.3 ps
     - 81.5 ps
   * - Completion
     - ``cpl_valid``, ``cpl_tag``, ``cpl_beat``, ``cpl_data``
     - 450 ps
     - 55.0 ps
     - 17.0 ps
     - 54.5 ps
     - 17.0 ps
   * - 
     - ``cpl_credit``
     - 450 ps
     - 80.0 ps
     - 141.9 ps
     - 80.4 ps
     - 141.7 ps
   * - Consume request
     - ``cons_valid``, ``cons_queue``
     - 400 ps
     - 222.0 ps
     - 21.9 ps
     - 222.0 ps
     - 21.9 ps
   * - 
     - ``cons_ready``
     - 400 ps
     - 231.5 ps
     - 91.8 ps
     - 231.5 ps
     - 91.8 ps
   * - Descriptor
     - ``desc_*``
     - 450 ps
     - 14.5 ps
     - 20.5 ps
     - 15.4 ps
     - 20.5 ps
   * - AHB-Lite
     - inputs, on ``hclk``
     - 1.0 ns
     - 1027.0 ps
     - 21.1 ps
     - 1027.0 ps
     - 21.1 ps
   * - 
     - outputs, on ``hclk``
     - 1.0 ns
     - 1220.7 ps
     - 59.1 ps
     - 1220.7 ps
     - 59.1 ps
   * - Scan, functional mode
     - ``scan_in``
     - 400 ps (1.0 ns on ``hclk``)
     - 30.0 ps
     - 34.7 ps
     - 30.7 ps
     - 34.6 ps
   * - 
     - ``scan_out``
     - 400 ps (1.0 ns on ``hclk``)
     - 36.8 ps
     - 37.7 ps
     - 37.2 ps
     - 37.7 ps
   * - Resets
     - ``rst_n``, ``hresetn`` to their first synchronizer stage
     - 1 ns bound
     - 928.5 ps
     - 
     - 928.5 ps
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
     - 159.9 ps
     - 23.5 ps
     - 160.4 ps
     - 23.0 ps
   * - 
     - ``db_ready``
     - 400 ps
     - 279.8 ps
     - 62.9 ps
     - 278.8 ps
     - 63.4 ps
   * - Host read request
     - ``rdreq_valid``, ``rdreq_addr``, ``rdreq_tag``
     - 550 ps
     - 47.9 ps
     - 51.6 ps
     - 46.7 ps
     - 52.4 ps
   * - 
     - ``rdreq_ready``
     - 400 ps
     - 56.1 ps
     - 60.0 ps
     - 61.9 ps
     - 91.3 ps
   * - Completion
     - ``cpl_valid``, ``cpl_tag``, ``cpl_beat``, ``cpl_data``
     - 550 ps
     - 38.4 ps
     - 11.7 ps
     - 38.1 ps
     - 11.3 ps
   * - 
     - ``cpl_credit``
     - 450 ps
     - 88.7 ps
     - 134.3 ps
     - 87.6 ps
     - 135.0 ps
   * - Consume request
     - ``cons_valid``, ``cons_queue``
     - 400 ps
     - 221.2 ps
     - 22.8 ps
     - 221.5 ps
     - 22.6 ps
   * - 
     - ``cons_ready``
     - 400 ps
     - 222.7 ps
     - 92.0 ps
     - 222.1 ps
     - 92.2 ps
   * - Descriptor
     - ``desc_*``
     - 450 ps
     - 14.8 ps
     - 20.0 ps
     - 14.4 ps
     - 20.2 ps
   * - AHB-Lite
     - inputs, on ``hclk``
     - 1.0 ns
     - 1026.9 ps
     - 21.2 ps
     - 1026.9 ps
     - 21.2 ps
   * - 
     - outputs, on ``hclk``
     - 1.0 ns
     - 1220.7 ps
     - 59.1 ps
     - 1220.7 ps
     - 59.1 ps
   * - Scan, functional mode
     - ``scan_in``
     - 400 ps (1.0 ns on ``hclk``)
     - 29.5 ps
     - 35.4 ps
     - 31.0 ps
     - 35.2 ps
   * - 
     - ``scan_out``
     - 400 ps (1.0 ns on ``hclk``)
     - 35.3 ps
     - 37.1 ps
     - 40.6 ps
     - 37.3 ps
   * - Resets
     - ``rst_n``, ``hresetn`` to their first synchronizer stage
     - 1 ns bound
     - 927.9 ps
     - 
     - 927.9 ps
     - 

Revision A1 keeps every interface within 5 ps of revision A: the largest loss is the setup of
``db_ready``, 1.1 ps. Revision B1 keeps every interface within 5 ps of revision B: the largest loss is the
setup of the host read outputs, 46.7 of revision B's 47.9 ps (1.2 ps lost). The setup of ``rdreq_ready``,
the input that the pause's logic joins, is better on both (39.3 against 29.7 ps, and 61.9 against
56.1 ps). The ECO holds the wires of the base's tightest port paths while it routes, spaces its own longer
nets, steps gates of a port's path that it slowed to a faster threshold voltage, and its floor stage gives
each bus whose worst port lost more than 4 ps on flat timing faster or larger gates on that path
(``eco/README.rst``, ``runs/20_rare_consumer.rst``).

Revision B's completion inputs and host read outputs carry 100 and 150 ps more external delay than in
revision A, and its ECO gives them back: the host read outputs have a chain of their own from each
register to the moved pin, and the completion inputs' paths are sized. The host read outputs keep 51.6 ps
of hold at FF in revision B, against 78.0 ps in revision A, since the new chains are faster.

The hand-off Liberty carries no OCV, so a chip top that times revision A on its views reads input setup
up to 12.6 ps better and output setup up to 17.0 ps worse (the consume outputs; the descriptor outputs
keep 5.2 ps there against 14.5 ps here) than these figures at SS (``make chip-top-timing`` of run 53,
:doc:`integration`). The chip top should budget against the lower of the two figures.

Scan in shift mode has more than 5 ns on every chain at 100 MHz.
