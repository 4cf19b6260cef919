Interface margins
=================

These are the margins that the block leaves on each interface, at the external delays of
:doc:`integration`, for the four revisions. They come from flat timing of the routed block, the top with
every partition's netlist and the parasitics of the sign-off extraction, in functional mode with 5% OCV,
30 ps of setup and 8 ps of hold uncertainty (``make interface-margins-rev_a``, ``-rev_b``, ``-rev_a1`` and
``-rev_b1``). The figures come from release run 44 on commit a915e59 (``runs/14_release.rst``), which
rebuilt all four revisions; those of revisions A and B equal release 1.0's (run 38). Port delays count from the mean clock arrival at the registers of the whole block.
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
     - 141.9 ps
     - 28.2 ps
   * - 
     - ``db_ready``
     - 400 ps
     - 316.9 ps
     - 39.7 ps
     - 316.9 ps
     - 44.6 ps
   * - Host read request
     - ``rdreq_valid``, ``rdreq_addr``, ``rdreq_tag``
     - 400 ps
     - 67.5 ps
     - 66.0 ps
     - 66.6 ps
     - 64.6 ps
   * - 
     - ``rdreq_ready``
     - 400 ps
     - 24.7 ps
     - 84.1 ps
     - 20.5 ps
     - 79.4 ps
   * - Completion
     - ``cpl_valid``, ``cpl_tag``, ``cpl_beat``, ``cpl_data``
     - 450 ps
     - 26.4 ps
     - 24.8 ps
     - 26.1 ps
     - 25.7 ps
   * - 
     - ``cpl_credit``
     - 450 ps
     - 190.0 ps
     - 91.2 ps
     - 189.0 ps
     - 89.8 ps
   * - Consume request
     - ``cons_valid``, ``cons_queue``
     - 400 ps
     - 38.3 ps
     - 39.3 ps
     - 37.6 ps
     - 40.3 ps
   * - 
     - ``cons_ready``
     - 400 ps
     - 175.2 ps
     - 114.7 ps
     - 181.3 ps
     - 113.0 ps
   * - Descriptor
     - ``desc_*``
     - 450 ps
     - 57.3 ps
     - 19.2 ps
     - 57.5 ps
     - 17.4 ps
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
     - 29.4 ps
     - 32.3 ps
   * - 
     - ``scan_out``
     - 400 ps (1.0 ns on ``hclk``)
     - 49.0 ps
     - 16.8 ps
     - 48.9 ps
     - 15.0 ps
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
     - 144.6 ps
     - 27.2 ps
   * - 
     - ``db_ready``
     - 400 ps
     - 316.5 ps
     - 44.3 ps
     - 320.7 ps
     - 38.7 ps
   * - Host read request
     - ``rdreq_valid``, ``rdreq_addr``, ``rdreq_tag``
     - 550 ps
     - 68.9 ps
     - 17.2 ps
     - 69.9 ps
     - 23.6 ps
   * - 
     - ``rdreq_ready``
     - 400 ps
     - 37.1 ps
     - 82.1 ps
     - 11.2 ps
     - 97.2 ps
   * - Completion
     - ``cpl_valid``, ``cpl_tag``, ``cpl_beat``, ``cpl_data``
     - 550 ps
     - 30.9 ps
     - 22.0 ps
     - 30.6 ps
     - 20.9 ps
   * - 
     - ``cpl_credit``
     - 450 ps
     - 197.4 ps
     - 84.0 ps
     - 205.7 ps
     - 86.4 ps
   * - Consume request
     - ``cons_valid``, ``cons_queue``
     - 400 ps
     - 37.7 ps
     - 39.6 ps
     - 40.8 ps
     - 38.8 ps
   * - 
     - ``cons_ready``
     - 400 ps
     - 181.3 ps
     - 112.2 ps
     - 177.9 ps
     - 114.6 ps
   * - Descriptor
     - ``desc_*``
     - 450 ps
     - 57.4 ps
     - 16.7 ps
     - 59.9 ps
     - 19.0 ps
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
     - 32.2 ps
     - 30.1 ps
   * - 
     - ``scan_out``
     - 400 ps (1.0 ns on ``hclk``)
     - 48.7 ps
     - 14.4 ps
     - 52.5 ps
     - 21.5 ps
   * - Resets
     - ``rst_n``, ``hresetn`` to their first synchronizer stage
     - 1 ns bound
     - 926.7 ps
     - 
     - 926.7 ps
     - 

Revision A1 keeps every interface within 5 ps of revision A; its ``rdreq_ready`` setup, the tightest,
moves from 24.7 to 20.5 ps and its hold from 84.1 to 79.4 ps, since the pause's new logic reads the port's
ready. Revision B1 does not keep two: its ``rdreq_ready`` setup falls from 37.1 to 11.2 ps, since the
ECO's repair sized up the buffer (``rebuffer7655``) on the port's ready path for the new logic, and the
64 um net ahead of it was routed again in jogs on M5 (13.1 to 20.1 fF). ``db_ready`` hold falls from 44.3
to 38.7 ps, 4.2 ps of it because the constraints' reference register moved to another bank with less
reconvergence credit (:doc:`design_review`, PR-12). These misses stand in ``signoff/pending``.

Revision B's completion inputs and host read outputs carry 100 and 150 ps more external delay than in
revision A, and its ECO gives them back: the host read outputs have a chain of their own from each
register to the moved pin, and the completion inputs' paths are sized. The host read outputs keep 17.2 ps
of hold at FF in revision B, against 66.0 ps in revision A, since the new chains are faster.

The hand-off Liberty carries no OCV, so a chip top that times the block on its views reads input setup up
to 25 ps better and output setup up to 21 ps worse than these figures at SS (``make chip-top-timing``,
:doc:`integration`). The chip top should budget against the lower of the two figures.

Scan in shift mode has more than 5 ns on every chain at 100 MHz.
