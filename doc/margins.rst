Interface margins
=================

These are the margins that the block leaves on each interface, at the external delays of
:doc:`integration`, for the four revisions. They come from flat timing of the routed block, the top with
every partition's netlist and the parasitics of the sign-off extraction, in functional mode with 5% OCV,
30 ps of setup and 8 ps of hold uncertainty (``make interface-margins-rev_a``, ``-rev_b``, ``-rev_a1`` and
``-rev_b1``). The figures come from run 51 (``runs/19_slow_holder.rst``), the layouts of all four
revisions built again for the set hold rule of VR-14. Port delays count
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
     - 148.5 ps
     - 24.7 ps
     - 148.9 ps
     - 24.5 ps
   * - 
     - ``db_ready``
     - 400 ps
     - 281.6 ps
     - 69.7 ps
     - 281.1 ps
     - 69.8 ps
   * - Host read request
     - ``rdreq_valid``, ``rdreq_addr``, ``rdreq_tag``
     - 400 ps
     - 136.8 ps
     - 110.1 ps
     - 136.5 ps
     - 110.1 ps
   * - 
     - ``rdreq_ready``
     - 400 ps
     - 66.3 ps
     - 31.2 ps
     - 62.9 ps
     - 51.2 ps
   * - Completion
     - ``cpl_valid``, ``cpl_tag``, ``cpl_beat``, ``cpl_data``
     - 450 ps
     - 40.5 ps
     - 19.3 ps
     - 39.9 ps
     - 19.4 ps
   * - 
     - ``cpl_credit``
     - 450 ps
     - 165.3 ps
     - 137.2 ps
     - 165.0 ps
     - 137.2 ps
   * - Consume request
     - ``cons_valid``, ``cons_queue``
     - 400 ps
     - 253.0 ps
     - 18.2 ps
     - 252.8 ps
     - 18.4 ps
   * - 
     - ``cons_ready``
     - 400 ps
     - 200.7 ps
     - 122.8 ps
     - 200.8 ps
     - 122.6 ps
   * - Descriptor
     - ``desc_*``
     - 450 ps
     - 33.9 ps
     - 29.0 ps
     - 33.6 ps
     - 29.0 ps
   * - AHB-Lite
     - inputs, on ``hclk``
     - 1.0 ns
     - 1,006.7 ps
     - 22.0 ps
     - 1,006.7 ps
     - 22.0 ps
   * - 
     - outputs, on ``hclk``
     - 1.0 ns
     - 1,222.4 ps
     - 56.7 ps
     - 1,222.4 ps
     - 56.7 ps
   * - Scan, functional mode
     - ``scan_in``
     - 400 ps (1.0 ns on ``hclk``)
     - 39.1 ps
     - 20.7 ps
     - 34.7 ps
     - 20.6 ps
   * - 
     - ``scan_out``
     - 400 ps (1.0 ns on ``hclk``)
     - 75.6 ps
     - 41.9 ps
     - 78.0 ps
     - 41.7 ps
   * - Resets
     - ``rst_n``, ``hresetn`` to their first synchronizer stage
     - 1 ns bound
     - 926.2 ps
     - 
     - 926.2 ps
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
     - 148.2 ps
     - 22.8 ps
     - 148.6 ps
     - 22.4 ps
   * - 
     - ``db_ready``
     - 400 ps
     - 279.0 ps
     - 64.5 ps
     - 278.5 ps
     - 64.9 ps
   * - Host read request
     - ``rdreq_valid``, ``rdreq_addr``, ``rdreq_tag``
     - 550 ps
     - 71.3 ps
     - 57.2 ps
     - 72.0 ps
     - 57.5 ps
   * - 
     - ``rdreq_ready``
     - 400 ps
     - 105.8 ps
     - 23.8 ps
     - 99.7 ps
     - 41.5 ps
   * - Completion
     - ``cpl_valid``, ``cpl_tag``, ``cpl_beat``, ``cpl_data``
     - 550 ps
     - 57.7 ps
     - 9.1 ps
     - 54.7 ps
     - 9.1 ps
   * - 
     - ``cpl_credit``
     - 450 ps
     - 163.6 ps
     - 113.9 ps
     - 163.4 ps
     - 114.2 ps
   * - Consume request
     - ``cons_valid``, ``cons_queue``
     - 400 ps
     - 253.9 ps
     - 15.2 ps
     - 253.8 ps
     - 15.1 ps
   * - 
     - ``cons_ready``
     - 400 ps
     - 197.2 ps
     - 105.0 ps
     - 197.1 ps
     - 105.1 ps
   * - Descriptor
     - ``desc_*``
     - 450 ps
     - 30.4 ps
     - 21.5 ps
     - 32.0 ps
     - 21.7 ps
   * - AHB-Lite
     - inputs, on ``hclk``
     - 1.0 ns
     - 1,006.7 ps
     - 22.0 ps
     - 1,006.7 ps
     - 22.0 ps
   * - 
     - outputs, on ``hclk``
     - 1.0 ns
     - 1,222.4 ps
     - 56.7 ps
     - 1,222.4 ps
     - 56.7 ps
   * - Scan, functional mode
     - ``scan_in``
     - 400 ps (1.0 ns on ``hclk``)
     - 38.1 ps
     - 17.6 ps
     - 32.5 ps
     - 17.3 ps
   * - 
     - ``scan_out``
     - 400 ps (1.0 ns on ``hclk``)
     - 68.9 ps
     - 35.9 ps
     - 76.6 ps
     - 36.1 ps
   * - Resets
     - ``rst_n``, ``hresetn`` to their first synchronizer stage
     - 1 ns bound
     - 926.2 ps
     - 
     - 926.2 ps
     - 

Revision A1 keeps every interface within 5 ps of revision A: the largest loss is the setup of the scan
inputs, 34.7 of revision A's 39.1 ps (4.4 ps lost). Revision B1 does not: the setup of ``rdreq_ready``,
the input that the pause's logic joins, keeps 99.7 of revision B's 105.8 ps (6.1 ps lost), and that of the
scan inputs 32.5 of 38.1 ps (5.6 ps lost), against the bound of 5 ps (``signoff/pending``). The ECO holds
the wires of the base's tightest port paths while it routes, spaces its own longer nets, steps gates of a
port's path that it slowed to a faster threshold voltage, and its floor stage gives each bus whose worst
port lost more than 4 ps on flat timing faster or larger gates on that path; the slew sizing that follows
in the same stage moved B1's figures past the bound (``eco/README.rst``, ``runs/19_slow_holder.rst``).

Revision B's completion inputs and host read outputs carry 100 and 150 ps more external delay than in
revision A, and its ECO gives them back: the host read outputs have a chain of their own from each
register to the moved pin, and the completion inputs' paths are sized. The host read outputs keep 57.2 ps
of hold at FF in revision B, against 110.1 ps in revision A, since the new chains are faster.

The hand-off Liberty carries no OCV, so a chip top that times revision A on its views reads input setup
up to 11.6 ps better and output setup up to 5.4 ps worse (23.9 ps on the scan outputs) than these
figures at SS (``make chip-top-timing``, :doc:`integration`). The chip top should budget against the lower of the two figures.

Scan in shift mode has more than 5 ns on every chain at 100 MHz.
