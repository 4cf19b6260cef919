Partitions: SRAM clock taps, hold cells and a routable fetch
============================================================

Both partitions reach their final database, GDS and hand-off views on the current RTL. The bank passes
sign-off's electrical and slack checks at 53.5% utilization, and the fetch its slack check at 53.8%. The
fetch fails the slew limit on one pin, and the DRC of the bank and the layout checks of the fetch were
still running when this was written (see the last section).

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

SRAM lead and partition height
------------------------------

Flat timing measured 137.5 ps of skew of ``clk`` over the hierarchy at SS, against 100 ps, with the
registers alone at 63 ps. The bank's data SRAMs, whose inputs have setup to spare, took their clock from
high up the tree, 63 to 102 ps ahead of the register mean, so that each bank's own clock pins spread
over 109.5 ps. The tap choice of the tree stage now stops climbing at the first net that leads the
register mean by more than ``sram_lead_limit`` (40 ps, in ``flow/settings.tcl``). Every SRAM of the bank
now hangs one level lower, 29 to 36 ps ahead on the estimate, and the hold repair behind the tree pays
for the margin given up on the write data with 403 more hold cells. The fetch taps lead by 1 to 39 ps.

The fetch core was sized for 54% of its synthesized cells at scan size, and implementation added 627
um2 to 6,841, so the fetch ended at 56.5%. The core sizing of the floorplan now adds each level's
growth allowance (``cell_growth``) to the synthesized area first. The fetch's is 9.2%, measured on fetch
run r3, and its core grows from 291.6 to 306.45 um at the same width. The bank keeps its size, since it
ends inside its band.

The spread is the latest minus the earliest arrival of the rising edge of ``clk`` over the level's own
register and SRAM clock pins, each midway between early and late, as flat timing takes it, on the
final database with extracted wires (``flow/scripts/sink_spread.tcl``, reports ``sink_spread_ss.rpt``
and ``sink_spread_ff.rpt``). Sign-off slack is the worst of ``func`` and ``shift``. Bank run r5 and
fetch run r4 are this round, on six threads. Fetch run r5 repeated r4 with a routed slew margin of 25%
and came out with the same cells, hold cells and slack, so the margin was taken out again. Sign-off's
slack and electrical checks of the fetch ran on r4, its layout checks on r5.

=========================  ==========  ==========  ==========  ==========
Figure                     Bank r4     Bank r5     Fetch r3    Fetch r4
=========================  ==========  ==========  ==========  ==========
SRAM lead, estimate (ps)   22 to 102   29 to 36    0 to 5      1 to 39
Sink spread SS (ps)        109.5       44.5        23.7        45.8
Sink spread FF (ps)        66.9        27.7        19.7        29.2
Setup SS (sign-off)        +41.5       +43.7       +5.9        +11.7
Hold FF (sign-off)         +9.5        +8.5        +9.1        +10.5
Worst slew SS (ps)         290         288         281         352
Hold cells                 480         883         1,424       1,271
Cells                      18,314      18,713      57,296      57,302
Utilization                53.36%      53.51%      56.47%      53.81%
Die (um)                   89.586 x    89.586 x    82.188 x    82.188 x
                           182.52      182.52      293.76      308.61
=========================  ==========  ==========  ==========  ==========

The checks of this round are in ``build/sb/wqe_bank_se5``, ``wqe_bank_layout5``, ``wqe_bank_drc5``,
``wqe_fetch_se5`` and ``wqe_fetch_layout5``, and their lines in ``signoff_wqe_bank.txt`` and
``signoff_wqe_fetch.txt``. The layout checks of the bank passed but for DRC, which was stopped with
another run and started again on its own in ``wqe_bank_drc5``.
The target check passes both levels' utilization (53.514% and 53.807%), and the scan shift of both
final netlists passes (3 and 7 chains).

Left open
---------

Sign-off reads 352 ps against the 320 ps slew limit at SS on ``load_slew6057/A`` in the fetch, at the far
end of a ``scan_en`` net of 100 um with 32 loads, where the flow's extraction gives 246 ps. The routed
repair acts only on nets that break a limit in the flow's own extraction, so a larger routed slew
margin did not reach it (fetch run r5). A trial in a scratch copy cut signal wires over 60 um in the limit
repair behind the tree (``-max_wire_length``): 2,142 buffers on 1,474 nets, 54.06% utilization and +8.9
ps of setup at SS in the flow, but sign-off then found 11 pins over the slew limit (worst 376 ps), so it
is not taken. The gap between the two extractions on long ``scan_en`` nets is the open question.

The DRC of bank run r5 (``wqe_bank_drc5``) and the layout checks of fetch run r5
(``wqe_fetch_layout5``) had not finished when this was written.

In fetch run r3 the implementation added 2.7 points (627 um2): timing repair buffers 1.6 (382 um2, of
which 39 um2 buffer ``scan_en`` to the slew limit), hold cells 0.36 (1,424 cells), the clock tree 0.36
(513 buffers) and port buffers 0.15. Trials with no repair during global placement (56.41%), with no hold
margin behind the tree (56.47%), with repair spending spare slack on area (56.54%) and with area priced
higher against period (56.5% behind the tree) did not gain. Of the hold cells, 1,376 drive scan inputs.
The chains are stitched by place before the tree exists, and the sampled scan paths join flops that the
tree clocks about 20 ps apart, so an order of the chains that follows the tree might save up to 0.3
points; that is not tried.

The sink spread is the partitions' own. Flat timing over the hierarchy waits for the top, which is
rebuilt around the new fetch height.

The sign-off lines are in ``signoff_wqe_bank.txt`` and ``signoff_wqe_fetch.txt``. The scan shift of both
final netlists passes (``make scan-shift-wqe_bank scan-shift-wqe_fetch``: 3 and 7 chains). Not run here:
bench, mutants, gatesim, equivalence, rtl, structure, crossings, power, ir, sdc, constrained, exceptions
and flat timing.

Scan enable slew after routing
------------------------------

The slew miss on ``load_slew6057/A`` left open above came from the case analysis, not from the
extraction. The function constraints hold ``scan_en`` at 0, so the timer gives the scan enable nets no
transition from the port and takes the slew at their loads from the wire alone. On the final database of
fetch run r4, with the flow's extraction, the pin reads 252 ps with the case analysis in place and
366 ps with it lifted, and 352 ps on sign-off's parasitics. The limit repair behind the tree lifts the
case analysis of ``switching_ports``, but the routed repair did not, so it never saw the net.

A level that sets ``routed_switching_repair`` now lifts the case analysis of its switching ports for the
routed repair and reads the constraints again after it (``flow/scripts/route_detail.tcl``). The fetch
sets it. With the case analysis lifted, setup and hold in the flow read the same as with it in place,
since no timed path starts at ``scan_en``. The bank and the top do not set it and route as before. Fetch
run r6 is this change, on six threads, and bank run r6 repeats bank r5 with the new stage script.

=========================  ==========  ==========
Figure                     Fetch r4    Fetch r6
=========================  ==========  ==========
Worst slew SS (ps)         352         272
Worst slew TT (ps)         306         240
Worst slew FF (ps)         288         234
Setup SS (sign-off)        +11.7       +11.7
Setup TT (sign-off)        +75.4       +75.4
Setup FF (sign-off)        +96.3       +96.3
Hold SS (sign-off)         +26.1       +26.1
Hold TT (sign-off)         +17.5       +17.5
Hold FF (sign-off)         +10.5       +10.5
Cells                      57,302      57,305
Utilization                53.81%      53.81%
=========================  ==========  ==========

The worst slew of r6 at SS is on a scan enable pin (``u_issue.size[0]$_DFFE_PP_/SE``), 48 ps under the
limit. Bank run r6 gave the same sign-off figures as r5 (setup +43.7 ps at SS, hold +8.5 ps at FF, worst
slew 288 ps at SS). The checks are in ``build/sb/wqe_fetch_se6`` and ``wqe_bank_se6`` (lock, design, slack and
electrical only). The layout checks were not run again on r6.
