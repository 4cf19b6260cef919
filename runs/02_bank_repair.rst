Bank: repair after global placement, scan by location
=====================================================

We added a repair stage between scan stitching and detailed placement. Wires are priced on M2 and M3
for signals and M5 for the clock, then ``repair_design`` mends slew, load and fanout and
``repair_timing -setup`` mends setup. Each stage keeps its own database, so the flow restarts from the
stage whose inputs changed.

With the old band stitch the repair closed setup, but the worst endpoint was still a scan output, whose
last flop stood 60 um from its pin::

  u_data.beat_data[386]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)   62.9   62.9 v
  rebuffer1027/Y (INVx5_ASAP7_75t_SL)                     29.0   92.0 ^
  rebuffer1028/Y (INVx6_ASAP7_75t_SL)                     23.8  115.8 v
  scan_out[2] (out)                                       10.3  126.1 v
  slack (MET)                                                    43.9

The stitch now cuts the flops into compact clusters of about equal counts (the longer side of the
bounding box is cut first), gives each cluster the nearest free pair of scan ports, and orders it from
the scan input out and back to the scan output: seen from the pins, one half runs outward ring by ring
and the other half inward, each ring as a serpentine, and a 2-opt pass then shortens the hops. Synchronizer
first stages travel with their second stage, so no chain ends on one. The pairs of scan ports now lie side
by side.

=====================  ================  ================
Bank                   Band stitch       Location stitch
=====================  ================  ================
WNS after stitch       -75.6 ps          -53.4 ps
WNS after repair       +43.9 ps          +45.9 ps
WNS after placement    +43.9 ps          +45.8 ps
TNS after placement    0                 0
Worst endpoint         ``scan_out[2]``   ``beat_data[257]``
Chain wire (3 chains)  not recorded      1,407, 1,374, 1,585 um
Cells                  15,662            15,684
Utilization            52.3%             52.3%
=====================  ================  ================

The worst path is now a bank output, whose 800 ps output budget leaves 170 ps inside the bank. Chain 1
covers the lower third of the logic, so its first and last flops stand 60 and 68 um from the port pairs
in the east band; repair buffers these hops. The placed netlist stays equivalent to the RTL (equivalence check,
7 s), and the early sign-off of the placed DEF passes.

The floorplan check walks every chain from its scan input through the buffers that repair puts on long
hops. Its first version followed the first buffer on a net and lost chain 1 in the final CI run, where a
flop's output also fed functional buffers::

  check_floorplan: chain 1 on clk breaks after 1126 flops
  check_floorplan: 3380 of 3382 scan flops are on chains

It now searches every buffer and inverter behind the net, and passes the same DEF with 3,382 flops on
three chains.
