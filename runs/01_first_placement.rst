First placement of all levels
=============================

The first run took every level through detailed placement with ideal clocks, the slow corner and wires
estimated from the placement. Timing-driven global placement was the only repair, and the scan chains ran
in 2 um bands across each level.

============  ==========  ========  =========  ===========  ============================
Level         Cells       Util.     WNS (ps)   TNS (ns)     Worst endpoint
============  ==========  ========  =========  ===========  ============================
wqe_bank      15,669      52.3%     -79.8      -0.18        ``scan_out[2]``
wqe_fetch     52,119      54.9%     -240.0     -21.96       ``scan_out[5]``
wqe_cache     40,779      58.8%     -486.9     -11.40       ``scan_out[25]``
============  ==========  ========  =========  ===========  ============================

The worst path of every level ended at a scan output in functional mode. At the top the chain of the
completion buffer ended 696 ps of unbuffered wire away from its port::

  u_cpl_fifo.g_entry[0].stored_data[270]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)  360.7  360.7 ^
  scan_out[25] (out)                                                      696.1 1056.9 ^
  slack (VIOLATED)                                                               -486.9

The reset path from ``rst_n`` to ``u_bank3`` ran through 14 buffers that the placer had strung along the
die (-129 ps against its 1 ns bound). The fetch partition came out at 128 x 180 um, 2.5 times its planned
area, which made the top core 386 x 410 um, an aspect of 1.06.

Decisions:

- Repair slew, load and setup after global placement, before the detailed placer (run 02).
- Stitch every chain inside a compact region, from its input pin and back to its output pin (run 02).
- Give the fetch a core 80 um wide and as tall as its area needs, and derive the top from it (runs 03, 04).
