Interface margins
=================

These are the margins that the block leaves on each interface, at the external delays of
:doc:`integration`, for the four revisions. They come from flat timing of the routed block, the top with
every partition's netlist and the parasitics of the sign-off extraction, in functional mode with 5% OCV,
30 ps of setup and 8 ps of hold uncertainty (``make interface-margins-rev_a``, ``-rev_b``, ``-rev_a1`` and
``-rev_b1``). The figures come from release run 46 on commit 350671f (``runs/14_release.rst``), which
rebuilt all four revisions; those of revisions A and B equal release 1.0's (run 38). Port delays count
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
     - 142.9 ps
     - 26.8 ps
     - 142.4 ps
     - 27.3 ps
   * - 
     - ``db_ready``
     - 400 ps
     - 316.9 ps
     - 39.7 ps
     - 317.2 ps
     - 39.6 ps
   * - Host read request
     - ``rdreq_valid``, ``rdreq_addr``, ``rdreq_tag``
     - 400 ps
     - 67.5 ps
     - 66.0 ps
     - 67.7 ps
     - 65.9 ps
   * - 
     - ``rdreq_ready``
     - 400 ps
     - 24.7 ps
     - 84.1 ps
     - 22.9 ps
     - 80.1 ps
   * - Completion
     - ``cpl_valid``, ``cpl_tag``, ``cpl_beat``, ``cpl_data``
     - 450 ps
     - 26.4 ps
     - 24.8 ps
     - 25.1 ps
     - 24.6 ps
   * - 
     - ``cpl_credit``
     - 450 ps
     - 190.0 ps
     - 91.2 ps
     - 190.2 ps
     - 91.1 ps
   * - Consume request
     - ``cons_valid``, ``cons_queue``
     - 400 ps
     - 38.3 ps
     - 39.3 ps
     - 38.1 ps
     - 39.2 ps
   * - 
     - ``cons_ready``
     - 400 ps
     - 175.2 ps
     - 114.7 ps
     - 175.3 ps
     - 114.7 ps
   * - Descriptor
     - ``desc_*``
     - 450 ps
     - 57.3 ps
     - 19.2 ps
     - 57.4 ps
     - 19.2 ps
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
     - 29.5 ps
     - 31.6 ps
   * - 
     - ``scan_out``
     - 400 ps (1.0 ns on ``hclk``)
     - 49.0 ps
     - 16.8 ps
     - 49.9 ps
     - 16.8 ps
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
     - 141.6 ps
     - 27.0 ps
   * - 
     - ``db_ready``
     - 400 ps
     - 316.5 ps
     - 44.3 ps
     - 317.0 ps
     - 44.5 ps
   * - Host read request
     - ``rdreq_valid``, ``rdreq_addr``, ``rdreq_tag``
     - 550 ps
     - 68.9 ps
     - 17.2 ps
     - 68.0 ps
     - 22.2 ps
   * - 
     - ``rdreq_ready``
     - 400 ps
     - 37.1 ps
     - 82.1 ps
     - 33.3 ps
     - 78.8 ps
   * - Completion
     - ``cpl_valid``, ``cpl_tag``, ``cpl_beat``, ``cpl_data``
     - 550 ps
     - 30.9 ps
     - 22.0 ps
     - 27.2 ps
     - 20.8 ps
   * - 
     - ``cpl_credit``
     - 450 ps
     - 197.4 ps
     - 84.0 ps
     - 197.3 ps
     - 84.8 ps
   * - Consume request
     - ``cons_valid``, ``cons_queue``
     - 400 ps
     - 37.7 ps
     - 39.6 ps
     - 37.6 ps
     - 38.8 ps
   * - 
     - ``cons_ready``
     - 400 ps
     - 181.3 ps
     - 112.2 ps
     - 181.3 ps
     - 113.0 ps
   * - Descriptor
     - ``desc_*``
     - 450 ps
     - 57.4 ps
     - 16.7 ps
     - 56.4 ps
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
     - 29.7 ps
     - 31.9 ps
     - 28.7 ps
     - 31.1 ps
   * - 
     - ``scan_out``
     - 400 ps (1.0 ns on ``hclk``)
     - 48.7 ps
     - 14.4 ps
     - 49.6 ps
     - 15.6 ps
   * - Resets
     - ``rst_n``, ``hresetn`` to their first synchronizer stage
     - 1 ns bound
     - 926.7 ps
     - 
     - 926.7 ps
     - 

Revisions A1 and B1 keep every interface within 5 ps of their bases. A1's largest loss is the hold of
``rdreq_ready``, 84.1 to 80.1 ps, through the new AO32x1 ahead of ``fetch_rdreq_ready``, which the ECO
takes back from SLVT to LVT on the routed database for this hold; its setup, the tightest of A1, moves from
24.7 to 22.9 ps. B1's largest is the setup of ``rdreq_ready``, 37.1 to 33.3 ps: the ready net after
``rebuffer7655`` keeps its base wire and gains a branch to the new gate. In release run 45 A1 lost 5.5 ps
of that hold and B1 5.8 ps of that setup, and in run 44 B1 kept only 11.2 ps there (:doc:`design_review`,
PR-11 and PR-14). With their own reference registers, the revisions' ``cons_ready`` setup and ``db_ready``
hold move by up to 6.8 ps more, the registers' reconvergence credit (PR-12).

Revision B's completion inputs and host read outputs carry 100 and 150 ps more external delay than in
revision A, and its ECO gives them back: the host read outputs have a chain of their own from each
register to the moved pin, and the completion inputs' paths are sized. The host read outputs keep 17.2 ps
of hold at FF in revision B, against 66.0 ps in revision A, since the new chains are faster.

The hand-off Liberty carries no OCV, so a chip top that times the block on its views reads input setup up
to 25 ps better and output setup up to 21 ps worse than these figures at SS (``make chip-top-timing``,
:doc:`integration`). The chip top should budget against the lower of the two figures.

Scan in shift mode has more than 5 ns on every chain at 100 MHz.
