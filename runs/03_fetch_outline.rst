Fetch: outline from its area, chains to both ends
=================================================

The fetch core is now 80 um wide and as tall as its cells and pointer macros need at 54%. The width comes
from the top: two bank columns of 88.9 um, two 12 um channels, two 6 um port strips and the die margins
leave 82.2 um of a 300 um die, which at 1.3 makes the die 390 um tall. Synthesis gives 6,755 um2 of cells
(flops at scan size) and 5,618 um2 of pointer macros, so the core is 80.0 x 289.7 um. The pointer macros
stay in two rows of two at the corners, around the logic.

Run A stitched the tall core as for the bank, with all seven port pairs on the south edge. The clusters
became slabs across the core, and the upper ones ended up to 244 um from their ports::

  scan stitch: chain 5 clock clk region core length 1097 inverting_stages 1097 wire_um 1900 first_um 232.5 last_um 243.8

  Startpoint: u_queue_cfg.cfg_error$_DFFE_PP_
  Endpoint: scan_out[5] (output port clocked by clk)
          -32.5   slack (VIOLATED)

Run B moved three port pairs to the north edge and split the flops at mid-height, each half cut into
columns that start and end at their edge. Setup closed, but the upper half holds more flops, so its three
chains held 1,447 flops, over the limit of 1,200. Run C lets the halves meet where four sevenths of the
flops lie below, so the seven chains hold 1,108 or 1,109 flops.

=====================  ===================  ================  ================
Fetch                  A (slabs, south)     B (halves)        C (4:3 parts)
=====================  ===================  ================  ================
WNS after stitch       -301.1 ps            -218.6 ps         -194.0 ps
WNS after repair       -32.4 ps             +7.0 ps           +20.8 ps
WNS after placement    -32.5 ps             +6.3 ps           +19.1 ps
TNS after placement    -2.83 ns             0                 0
Worst endpoint         ``scan_out[5]``      ``u_ptr_table``   ``u_flush``
Longest chain          1,097                1,447             1,109
Farthest chain end     244 um               138 um            132 um
Cells                  54,068               54,359            54,095
Utilization            55.3%                55.4%             55.4%
=====================  ===================  ================  ================

Against the first placement (128 x 180 um, WNS -240 ps, TNS -22 ns) the fetch closes setup at placement
with estimated wires. Run C also picked up RTL timing changes in the pointer table and scheduler that
landed meanwhile, which account for most of the drop in TNS after global placement (-38 ns to -8.8 ns).

Left open:

- Chain 2 is a column beside the south-west pointer macro, whose flops start 55 um above the port pairs, so
  it ends 132 um from its output port; repair buffers the hop, and shift runs at 100 MHz.
- The worst endpoints are inside the flush finder and the pointer table, with 19 ps in hand before the
  clock tree and routing.
- Run 11, with the second setup repair after legalizing, placed the fetch at +26.5 ps in an 80.0 x
  291.1 um core (the RTL had changed again). Its worst endpoint there is ``scan_out[0]``, met, whose chain
  ends 139 um from its port beside the south-west pointer macro, where the column's return half has no
  flops near the edge. The scan output is thus again the worst path of the fetch, by a met margin.
