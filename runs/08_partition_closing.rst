Partitions: SRAM clock taps, hold cells and a routable fetch
============================================================

Both partitions now reach their final database, GDS and hand-off views on the current RTL, and pass
sign-off's electrical, slack and layout checks. The bank ends at 53.4% utilization. The fetch ends at
56.5%, half a point over its band (see the last section).

Bank run r1 is the flow as it stood at ba31d37. Run r2 adds the SRAM clock taps and the delay cells
below, r3 the hold repair of failing ends alone, and r4 takes commit 1c3ff77, whose bank RTL clears the
set deny count on a fill (its core is 0.108 um wider for it). Fetch run r1 is the flow at ba31d37, r2
adds the pin layer and placement density below, and r3 everything else at 1c3ff77, which leaves the
fetch netlist as it was.

SRAM clock taps
---------------

Every SRAM was clocked about 30 ps ahead of its registers. The data SRAMs of the bank have some 600 ps
of setup to spare on their write data, so at that lead their 512 write-data pins still took about 800
hold buffers. The tag SRAMs, whose address comes from ``lkup_set`` late in the cycle, had 10 to 25 ps of
setup left. The tree stage now tries each net from the register leaf up to the root for each SRAM, and
takes the one whose worse margin is largest: input setup slack over ``sram_setup_reserve`` (0 ps) or
input hold slack over ``sram_hold_reserve`` (15 ps), both on the placement estimate before repair. The
constraints are read with the tree built before this choice, so the port budgets already count. From
the tree stage of bank run r2::

  cts: u_data.g_data\[0\].u_data.u_ram on clknet_2_1_0_clk leads by 31.0 ps, input setup 33.9 ps, hold 5.7 ps
  cts: u_data.g_data\[0\].u_data.u_ram on clknet_1_1_0_clk leads by 72.2 ps, input setup -2.1 ps, hold 27.9 ps
  cts: u_lookup.g_tag\[0\].u_tag.u_ram on clknet_3_1__f_clk leads by -30.5 ps, input setup 27.6 ps, hold -28.9 ps
  cts: u_lookup.g_tag\[0\].u_tag.u_ram on clknet_2_1_0_clk leads by 15.1 ps, input setup -10.7 ps, hold -0.8 ps

In bank run r4 the data SRAMs lead by 63 to 102 ps and the tag SRAMs by 22 to 24 ps. In the fetch, whose
pointer SRAM inputs are tight both ways, the taps lead by 0 to 5 ps.

Hold cells
----------

Two changes cut the hold cells of the bank from 2,283 to 480:

- Hold repair may use the kit's delay cells ``HB1xp67`` to ``HB4xp67`` (``hold_cells`` in the level
  settings), which the general don't-use list bars with every fractional drive. At FF an HB4 gives 35 ps
  for 0.10 um2 against 14 ps for 0.07 um2 of a BUFx2. The router met no marker on them, and the deck
  found no fault.
- Both hold repairs pad only the ends under the margin (``-hold_missed_only``). Without it the routed
  repair of the fetch put 1,566 buffers on 228 failing ends; with it, 257.

Sign-off's hold stays at +9.5 ps in the bank (a ``fill_data`` input, whose budget starts at the mean
clock arrival) and +11.1 ps on internal paths, so the 4 to 6 ps that flat timing loses are still covered.

Fetch routing
-------------

The first fetch run on this RTL stopped after routing with 90 router markers and setup at -145.2 ps.
All markers lay at the south edge, where 136 pins on M5 were packed into 13 um between the supply
straps, which reach the die edge. Vertical pins now go on M3 alone. Global routing also found 13.5% of
the die over what the router can fill, with the cells gathered in the middle at a placement density of
0.64, and the detours cost the cfg_rdata paths from the pointer SRAMs over 100 ps. At 0.50 that share
is 7.6% and setup is met.

======  =========  =======  ==========  =========  =============  ========  ===========
Trial   Density    Pins     Markers     Setup SS   Over 100%      Hold FF   Utilization
======  =========  =======  ==========  =========  =============  ========  ===========
r1      0.64       M3, M5   90          -145.2     13.5%          n/a       56.50%
A       0.55       M3, M5   108         n/a        8.0%           n/a       n/a
A2      0.55       M3       0           -19.5      6.2%           +14.1     56.77%
C       0.50       M3       0           +3.3       7.6%           +12.0     56.82%
======  =========  =======  ==========  =========  =============  ========  ===========

Trials A to C ran in a scratch folder on four threads from the fetch's scan swap (A) or floorplan, before
the hold changes above. Setup and hold are the flow's, extracted after the routed repair, and the share
over 100% is that of global routing.

Figures
-------

Final databases on six threads. Slack is sign-off's, setup at SS and hold at FF, the worst of ``func``
and ``shift``.

=====================  ============  ============  ============
Figure                 Bank r1       Bank r4       Fetch r3
=====================  ============  ============  ============
Setup SS (sign-off)    +17.9         +41.5         +5.9
Hold FF (sign-off)     +11.9         +9.5          +9.1
Slew and load misses   0             0             0
Ports without buffer   0             0             0
Router markers         0             0             0
DRC (deck)             pass          pass          pass
Hold cells             2,283         480           1,424
Cells                  19,803        18,314        57,296
Utilization            54.26%        53.36%        56.47%
=====================  ============  ============  ============

Left open
---------

The fetch ends 0.47 points over its band. Its core is sized for 54% with every flop at its scan size, and
the implementation adds 2.7 points (627 um2): timing repair buffers 1.6 (382 um2, of which 39 um2 buffer
``scan_en`` to the slew limit), hold cells 0.36 (1,424 cells), the clock tree 0.36 (513 buffers) and port
buffers 0.15. Trials with no repair during global placement (56.41%), with no hold margin behind the tree
(56.47%), with repair spending spare slack on area (56.54%) and with area priced higher against period
(56.5% behind the tree) did not gain. Of the hold cells, 1,376 drive scan inputs. The chains are stitched
by place before the tree exists, and the sampled scan paths join flops that the tree clocks about 20 ps
apart, so an order of the chains that follows the tree might save up to 0.3 points; that is not tried.

The sign-off lines are in ``signoff_wqe_bank.txt`` and ``signoff_wqe_fetch.txt``. The scan shift of both
final netlists passes (``make scan-shift-wqe_bank scan-shift-wqe_fetch``: 3 and 7 chains). Not run here:
bench, mutants, gatesim, equivalence, rtl, structure, crossings, power, ir, sdc, constrained, exceptions
and flat timing.
