Top: clock tree on the partitions' views, routing and GDS
=========================================================

The top is built on the partitions' final views (LEF, and Liberty written one corner a session) and
routed on M2 to M7. Its tree is balanced against each partition's insertion delay as its view gives it,
and the GDS merge takes in the partitions' own GDS. Top runs 1 to 3 went to a final database, run 4 was
stopped in detailed routing, and run 5 is the one that the sign-off of this revision reads
(this record covers all five).

Tree against the partitions
---------------------------

The tree builder drives each partition clock pin ahead of the top's registers by the partition's own
insertion delay. The top's tree stage reads each partition's earliest and latest register from the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of its view, now at the slew that the pin
actually sees, where it took the value at zero slew before. Each pin then takes trim buffers while that
brings its registers nearer to the top's at the worse corner. Spare flops are released from don't-touch
for the build alone, since the builder cannot move an untouched flop's clock pin onto a leaf, and the
stage stops if any of the five partition pins is not timed as a register of ``clk``.

Insertion delays of run 3, routed and extracted, one corner a session and without derates. A partition's
span is its view's earliest and latest sink at the pin's slew, SRAM clock pins included.

====  =========================  ===================  ===================  ==============
      Top registers (ps)         Bank trees (ps)      Fetch tree (ps)      Overall spread
====  =========================  ===================  ===================  ==============
SS    511.9, mean 534.9, 569.2   507.5 to 571.0       515.5 to 569.8       63.5 ps
FF    296.5, mean 311.9, 345.4   297.0 to 336.4       310.5 to 344.4       48.9 ps
====  =========================  ===================  ===================  ==============

With the bank views of 06:20, whose data SRAMs were clocked up to 102 ps ahead, the same spread was 121
to 129 ps at SS (runs 1 and 2). The SRAM lead limit of the partitions (``08_partition_closing.rst``)
removed that.

Channels and power straps
-------------------------

``place_macro`` moves a partition onto the top's tracks, which widened two channels to 12.024 and 12.006
um against the limit of 12. Each partition is now placed from the measured edge of its neighbour and
steps back until the channel is at most 12.000 um. Run 3 measures 11.976 um between the bank rows, 11.970
and 11.988 um from the banks to the fetch partition, and 7.58 to 8.21 um from the banks to the die edge.

The M6 and M7 straps ran to the die edge, over the west completion pins, which the pin step places before
the grid. A trial left about 90 router markers there. The straps now end at the core edge.

Test control nets
-----------------

Sign-off checks slew in every mode, while the functional case analysis holds ``scan_en`` and
``test_mode`` constant, so the timer gave their trees no slew. In run 1 the scan enable nets to the
clock gates reached 547 ps, and in run 2 two test control nets that routing took round the fetch
partition reached 348 ps, against 320 ps. Both are now repaired with the controls switching, behind the
tree on the layers where they run (M2 and M3, 40% margin), and the routed repair buffers nets held by case
analysis too (``-case_ports``).

GDS merge
---------

The Makefile passed the partition LEFs to the merge as paths relative to the build folder, and the
layout reader resolved them from the DEF's folder. It did not find them and made empty partition cells,
which put the three mirrored banks off their outlines (one over the fetch partition, two below the
die). The merge now makes every LEF path absolute, stops on a missing LEF, and fails when an instance
reaches outside the die. On a merge without the bank LEF it fails as it should ("2 instances reach out
of the die"). Every top GDS written before this fix was wrong.

Figures
-------

Sign-off's timing and electrical checks (``--only lock,design,slack,electrical``), setup at SS and hold
at FF, in ps; shift mode has the same hold and over 5 ns of setup.

=====  ==================  =========  ========  ==================================  =======  ======
Run    Partition views     Setup SS   Hold FF   Slew over 320 ps                    Cells    Folder
=====  ==================  =========  ========  ==================================  =======  ======
1      05:38 and 05:53     +28.0      +1.7      5 pins, scan enable to clock gates  n/a      top_se
2      06:20               -16.2      +3.8      3 pins, test controls round fetch   n/a      top_se2
3      07:25 and 08:05     -6.4       -0.1      5 pins at SS, 3 at TT and FF        49,332   top_se3
=====  ==================  =========  ========  ==================================  =======  ======

Run 3 routes with no router or antenna marker after detailed routing and after fill. Its die is
301.698 x 392.310 um (aspect 1.300) at 83.2% utilization of the core by partitions and cells. The setup
miss runs from ``u_cpl_fifo.head_data[288]`` to ``u_bank3/fill_data[288]``, a repeater chain across the
die that the flow's extraction read 27 ps faster (+21.1 ps). The hold miss is inside the top, from
``u_west.cpl_port_data[116]`` to the completion FIFO, which the flow read 8 ps better. The slew misses
are two-pin repeater nets whose ends are 88 um apart but which were routed 220 to 333 um round the fetch
partition.

Run 4 kept 35 ps of setup and 12 ps of hold in hand in the routed repair and raised its slew margin to
30%. The repair did not converge (setup -25 ps after four rounds) and was stopped.

Run 5
-----

Run 5 keeps the two margins and the old slew margin, on the partitions' final views of the whole
sign-off runs (run 26 of ``runs.rst``). Global routing ends with no overflow at -82.1 ps, and the tree's
own estimate of the hierarchy skew is 61.8 ps at SS and 48.3 ps at FF. The routed repair ran 24 rounds,
the last ones on pins within the slew margin, and kept 35.7 ps of setup and 11.8 ps of hold by the
flow's extraction. The repeaters it added on nets that routing took round the fetch partition went to
where the wires went, and sign-off then finds no slew miss::

  PASS  electrical   13 of 13 items passed, 330 s
  PASS  slack        36 of 36 items passed, 330 s
  figures: period_ns=1 setup_slack_ns=0.012857 hold_slack_ns=0.002733

=================  ========  ========  ========
Figure             Run 3     Run 5     Folder
=================  ========  ========  ========
Setup SS (ps)      -6.4      +12.9     top_se5
Hold FF (ps)       -0.1      +2.7      top_se5
Slew misses        5         0         top_se5
Cells              49,332    53,089    flow
Router markers     0         0         flow
=================  ========  ========  ========

Sign-off's setup is 22.8 ps under the flow's, close to the 27 ps that run 3 showed, so the 35 ps margin
is what carries the top. Hold at the top has 2.7 ps left, less than the partitions keep, and flat timing
(``make flat-timing``) reads +11.2 ps at FF and +0.6 ps of setup at SS across the hierarchy with every
level's own extraction. Both are thin and are the first things to watch when the partitions change.

Whole sign-off with the partitions passing
------------------------------------------

Run 5 was built again from a clean build folder on commit 3669711, whose RTL, constraints and flow are
those of ff0e78d and ff001c6, and every stage repeated its figures
(53,089 cells, setup 35.7 ps and hold 11.3 ps by the flow's extraction). Once both partitions passed
their whole sign-off on that commit (run 28 of ``runs.rst``), the top's levels row was removed from
``signoff/pending`` and the top's whole run (``signoff run signoff/wqe_cache.toml -j 6 --record``,
commit ff001c6, excerpt in ``signoff_wqe_cache.txt``) passed every check, structure and levels included,
in 51 minutes, of which DRC took 35::

  PASS  structure    7 of 7 items passed, 67 s
  PASS  slack        36 of 36 items passed, 618 s
  PASS  mutants      2 of 2 items passed, 2068 s
  PASS  drc          3 of 3 items passed, 3075 s
  PASS  levels       2 of 2 items passed, 0 s
  SIGNOFF PASS wqe_cache: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The margins are those of run 5, setup +12.9 ps at SS and hold +2.7 ps at FF, from ``scan_in[20]`` to a
completion FIFO entry in both modes.
