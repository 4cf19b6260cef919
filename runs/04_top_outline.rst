Top: outline at 1.3, chains by region, ECO region, global route
===============================================================

The top core now follows from the partitions' abstracts and the aspect. Across: 6 um port strips west and
east, bank columns of 88.9 um and the 82.2 um fetch with a 12 um channel on each side. Up: 1.3 times the
die width. The bank stack and the fetch both stand at mid-height.

==============================  ==================  ==================
Outline                         First placement     This run
==============================  ==================  ==================
Die                             390.7 x 413.9 um    300.4 x 390.4 um
Aspect (height over width)      1.06                1.30
Channels (bank to fetch, rows)  12 um               12 um
West and east strips            27 um               6 um
North and south strips          16.2 um             4.3 um (bank stack)
Above and below the fetch       115 um              46 um
==============================  ==================  ==================

The top's own clock chains are shared out to four regions by flop count: west of the center column (the
port registers and the completion buffer, 2,514 flops, five chains), east (579, one), above the fetch
(540, one) and below it (427, one); the ``hclk`` flops keep chain 27. The stitch checks that every
partition chain runs from its bit of ``scan_in`` to the same bit of ``scan_out`` by the bit map, and
its port pairs are matched to clusters by the least largest distance. The first try, with two pairs under
the west column, matched a west cluster to a pair under the east column (508 um); the top's pairs now
follow its flops.

The ECO region (the west strip's southern quarter) holds the spare cells and spare flops by a placement
region, and a partial blockage at 20% keeps other cells out during global placement alone. The first
try fixed the tie cell in the strip, but a row that holds a fixed cell is not cut around the macros, so
the grid failed::

  [ERROR PDN-0008] partitions - u_fetch halo overlaps row ROW_179 (and 0 other row(s))
  pdn: the VDD grid leaves pins or shapes unconnected (build/wqe_cache/reports/pdn.VDD.floating)

The region holds 2.2% of its area in cells after detailed placement (``eco_region_density_pct``).

Legalization moved the repair's long-wire buffers up to 67 um and cost 126 ps (+52.5 ps after repair,
-73.6 ps after detailed placement, on the fill path from the completion buffer to ``u_bank1``). Detailed
placement now legalizes, repairs setup once more and legalizes again.

=====================  ===========  ===========  ==============  ==============
Top                    Global       Stitch       Repair          Detailed
=====================  ===========  ===========  ==============  ==============
WNS                    -275.9 ps    -305.6 ps    +61.1 ps        -0.9 ps
TNS                    -4.54 ns     -6.02 ns     0               -0.001 ns
Cells                  39,077       39,068       41,122          41,122
=====================  ===========  ===========  ==============  ==============

Global routing (M2 to M7, the partitions' M1 to M5 obstructed) ends with no overflow after 10 rounds
that start from 316,826 tracks over. The channels carry the load: the picture
(``wqe_cache_congestion.png``, each gcell by its fullest layer above any obstruction) shows the bank-row
channels and the channels beside the fetch at 80 to 100%, and 4.1% of the die is above what detailed
routing can fill, the worst at the west bank-row channel where the 1,024 data nets of banks 0 and 2
meet::

  [INFO GRT-9011] Tightest area (76.4, 198.4) (78.7, 200.6) um: 120% of what detailed routing can fill; 4.1% of the die is above 100%.

With wires from the global routes, setup reads -47.1 ps (TNS -0.19 ns).

Left open:

- Chains of the west region that lie in the upper half start and end up to 400 um from their ports on
  the south edge, and the ``hclk`` chain 380 um; repair buffers them, and they meet timing.
- The fill paths from the completion buffer to the east banks cross the die through a mux (OA331, 190 ps);
  they are the worst paths after global routing.
- The bank-row channels are the place to watch at detailed routing.
