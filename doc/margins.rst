Interface margins
=================

These are the margins that the block leaves on each interface, at the external delays of
:doc:`integration`, for the four revisions. They come from flat timing of the routed block, the top with
every partition's netlist and the parasitics of the sign-off extraction, in functional mode with 5% OCV,
30 ps of setup and 8 ps of hold uncertainty (``make interface-margins-rev_a``, ``-rev_b``, ``-rev_a1`` and
``-rev_b1``). The figures come from run 47 (``runs/15_victims.rst``), the layouts of all four revisions
built again for the victim rule, the fetch issue and the crossing's reset. Port delays count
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
     - 149.6 ps
     - 29.2 ps
     - 150.4 ps
     - 28.4 ps
   * - 
     - ``db_ready``
     - 400 ps
     - 238.1 ps
     - 78.2 ps
     - 236.8 ps
     - 78.9 ps
   * - Host read request
     - ``rdreq_valid``, ``rdreq_addr``, ``rdreq_tag``
     - 400 ps
     - 107.6 ps
     - 79.3 ps
     - 105.9 ps
     - 79.9 ps
   * - 
     - ``rdreq_ready``
     - 400 ps
     - 35.6 ps
     - 81.5 ps
     - 28.7 ps
     - 91.2 ps
   * - Completion
     - ``cpl_valid``, ``cpl_tag``, ``cpl_beat``, ``cpl_data``
     - 450 ps
     - 37.3 ps
     - 16.0 ps
     - 38.0 ps
     - 15.3 ps
   * - 
     - ``cpl_credit``
     - 450 ps
     - 118.2 ps
     - 115.9 ps
     - 116.8 ps
     - 116.4 ps
   * - Consume request
     - ``cons_valid``, ``cons_queue``
     - 400 ps
     - 166.3 ps
     - 26.4 ps
     - 167.4 ps
     - 25.6 ps
   * - 
     - ``cons_ready``
     - 400 ps
     - 138.6 ps
     - 130.4 ps
     - 137.4 ps
     - 131.1 ps
   * - Descriptor
     - ``desc_*``
     - 450 ps
     - 10.3 ps
     - 27.7 ps
     - 10.0 ps
     - 27.7 ps
   * - AHB-Lite
     - inputs, on ``hclk``
     - 1.0 ns
     - 1,086.7 ps
     - 21.3 ps
     - 1,086.7 ps
     - 21.3 ps
   * - 
     - outputs, on ``hclk``
     - 1.0 ns
     - 1,212.8 ps
     - 57.7 ps
     - 1,212.8 ps
     - 57.7 ps
   * - Scan, functional mode
     - ``scan_in``
     - 400 ps (1.0 ns on ``hclk``)
     - 51.9 ps
     - 27.1 ps
     - 49.2 ps
     - 27.3 ps
   * - 
     - ``scan_out``
     - 400 ps (1.0 ns on ``hclk``)
     - 42.1 ps
     - 39.5 ps
     - 39.5 ps
     - 39.5 ps
   * - Resets
     - ``rst_n``, ``hresetn`` to their first synchronizer stage
     - 1 ns bound
     - 923.3 ps
     - 
     - 923.3 ps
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
     - 149.6 ps
     - 30.8 ps
     - 149.3 ps
     - 30.7 ps
   * - 
     - ``db_ready``
     - 400 ps
     - 253.7 ps
     - 85.0 ps
     - 253.7 ps
     - 85.0 ps
   * - Host read request
     - ``rdreq_valid``, ``rdreq_addr``, ``rdreq_tag``
     - 550 ps
     - 76.0 ps
     - 48.5 ps
     - 74.6 ps
     - 48.4 ps
   * - 
     - ``rdreq_ready``
     - 400 ps
     - 76.6 ps
     - 92.4 ps
     - 65.1 ps
     - 95.5 ps
   * - Completion
     - ``cpl_valid``, ``cpl_tag``, ``cpl_beat``, ``cpl_data``
     - 550 ps
     - 84.3 ps
     - 12.9 ps
     - 81.0 ps
     - 13.0 ps
   * - 
     - ``cpl_credit``
     - 450 ps
     - 121.1 ps
     - 115.4 ps
     - 120.9 ps
     - 115.3 ps
   * - Consume request
     - ``cons_valid``, ``cons_queue``
     - 400 ps
     - 166.2 ps
     - 28.3 ps
     - 166.2 ps
     - 28.2 ps
   * - 
     - ``cons_ready``
     - 400 ps
     - 153.8 ps
     - 137.3 ps
     - 153.8 ps
     - 137.4 ps
   * - Descriptor
     - ``desc_*``
     - 450 ps
     - 17.6 ps
     - 25.5 ps
     - 17.9 ps
     - 25.2 ps
   * - AHB-Lite
     - inputs, on ``hclk``
     - 1.0 ns
     - 1,086.7 ps
     - 21.3 ps
     - 1,086.7 ps
     - 21.3 ps
   * - 
     - outputs, on ``hclk``
     - 1.0 ns
     - 1,212.8 ps
     - 57.7 ps
     - 1,212.8 ps
     - 57.7 ps
   * - Scan, functional mode
     - ``scan_in``
     - 400 ps (1.0 ns on ``hclk``)
     - 47.3 ps
     - 29.4 ps
     - 43.4 ps
     - 29.7 ps
   * - 
     - ``scan_out``
     - 400 ps (1.0 ns on ``hclk``)
     - 46.5 ps
     - 38.9 ps
     - 45.6 ps
     - 38.8 ps
   * - Resets
     - ``rst_n``, ``hresetn`` to their first synchronizer stage
     - 1 ns bound
     - 923.6 ps
     - 
     - 923.6 ps
     - 

Revisions A1 and B1 keep every interface but one within 5 ps of their bases. The exception is the setup
of ``rdreq_ready``, the tightest input of both: A1 keeps 28.7 of revision A's 35.6 ps (6.9 ps lost) and
B1 65.1 of revision B's 76.6 ps (11.5 ps lost), against the bound of 5 ps. Its worst path, into the
address and tag registers, is the base's own, and it slows where the pause's new loads, on tap buffers
beside the base drivers, join its nets. The hold of ``rdreq_ready`` grows on both. The next largest
losses are 2.7 ps (A1, ``scan_in`` setup) and 3.9 ps (B1, ``scan_in`` setup). The miss stands in
``signoff/pending`` (``runs/15_victims.rst``, trials 47e to 47g).

Revision B's completion inputs and host read outputs carry 100 and 150 ps more external delay than in
revision A, and its ECO gives them back: the host read outputs have a chain of their own from each
register to the moved pin, and the completion inputs' paths are sized. The host read outputs keep 48.5 ps
of hold at FF in revision B, against 79.3 ps in revision A, since the new chains are faster.

The hand-off Liberty carries no OCV, so a chip top that times revision A on its views reads input setup
up to 12.9 ps better and output setup up to 2.5 ps worse than these figures at SS (``make
chip-top-timing``, :doc:`integration`). The chip top should budget against the lower of the two figures.

Scan in shift mode has more than 5 ns on every chain at 100 MHz.
