Runs
====

Every run is at the slow corner with ideal clocks and wires estimated from the placement, or from the
global routes where the stage reached is the global route, so all figures are estimates. Hold is not
judged before the clock tree, and DRC not before detailed routing. Area is the core area; utilization
counts cells, taps and macros (partitions at the top). All runs are on the commit below with the flow
changes of these records in the work tree. The pictures ``LEVEL_place.png`` come from ``make pictures``
and ``wqe_cache_congestion.png`` from the global routing stage (``make route-wqe_cache``), both scaled
to 800 pixels.

===  =========  =============  ========  ========  =========  ========  ===  ==========  ======  ==========  =======  ==========================
Run  Level      Stage reached  WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC  Area (um2)  Cells   Date        Commit   Record
===  =========  =============  ========  ========  =========  ========  ===  ==========  ======  ==========  =======  ==========================
1    wqe_bank   place_detail   -79.8     -0.18     n/a        n/a       n/a  15,641      15,669  2026-12-19  fe92675  ``01_first_placement.rst``
1    wqe_fetch  place_detail   -240.0    -21.96    n/a        n/a       n/a  23,170      52,119  2026-12-19  fe92675  ``01_first_placement.rst``
1    wqe_cache  place_detail   -486.9    -11.40    n/a        n/a       n/a  158,275     40,779  2026-12-19  fe92675  ``01_first_placement.rst``
2    wqe_bank   place_detail   +43.9     0         n/a        n/a       n/a  15,641      15,662  2026-12-19  fe92675  ``02_bank_repair.rst``
3    wqe_bank   place_detail   +45.8     0         n/a        n/a       n/a  15,641      15,684  2026-12-19  fe92675  ``02_bank_repair.rst``
4    wqe_bank   route_global   +30.6     0         n/a        0         n/a  15,641      15,759  2026-12-19  fe92675  ``02_bank_repair.rst``
5    wqe_fetch  place_detail   -32.5     -2.83     n/a        n/a       n/a  23,185      54,068  2026-12-19  fe92675  ``03_fetch_outline.rst``
6    wqe_fetch  place_detail   +6.3      0         n/a        n/a       n/a  23,185      54,359  2026-12-19  fe92675  ``03_fetch_outline.rst``
7    wqe_fetch  place_detail   +19.1     0         n/a        n/a       n/a  23,120      54,095  2026-12-19  fe92675  ``03_fetch_outline.rst``
8    wqe_cache  floorplan      failed    n/a       n/a        n/a       n/a  114,276     21,927  2026-12-19  fe92675  ``04_top_outline.rst``
9    wqe_cache  pdn            failed    n/a       n/a        n/a       n/a  114,317     21,949  2026-12-19  fe92675  ``04_top_outline.rst``
10   wqe_cache  route_global   -85.5     -0.60     n/a        0         n/a  114,317     39,527  2026-12-19  fe92675  ``04_top_outline.rst``
11   wqe_bank   place_detail   +52.1     0         n/a        n/a       n/a  15,651      15,703  2026-12-19  fe92675  ``04_top_outline.rst``
11   wqe_fetch  place_detail   +26.5     0         n/a        n/a       n/a  23,293      54,678  2026-12-19  fe92675  ``04_top_outline.rst``
11   wqe_cache  place_detail   -0.9      -0.001    n/a        n/a       n/a  114,317     41,122  2026-12-19  fe92675  ``04_top_outline.rst``
11   wqe_cache  route_global   -47.1     -0.19     n/a        0         n/a  114,317     41,122  2026-12-19  fe92675  ``04_top_outline.rst``
12   wqe_bank   cts            failed    n/a       -24.8      n/a       n/a  15,651      19,082  2026-12-20  5846b12  ``05_partition_route.rst``
13   wqe_bank   route_detail   +19.0     0         +5.0       0         0    15,651      19,352  2026-12-20  5846b12  ``05_partition_route.rst``
14   wqe_bank   route_detail   +11.4     0         +10.1      0         0    15,651      22,068  2026-12-20  5846b12  ``05_partition_route.rst``
15   wqe_bank   cts            failed    n/a       n/a        n/a       n/a  15,651      n/a     2026-12-20  5846b12  ``05_partition_route.rst``
16   wqe_bank   route_detail   +21.8     0         +10.7      0         0    15,651      21,161  2026-12-20  5846b12  ``05_partition_route.rst``
17   wqe_bank   route_detail   +18.6     0         +0.7       0         0    15,651      17,845  2026-12-20  5846b12  ``05_partition_route.rst``
18   wqe_bank   sign-off       +21.3     0         +11.1      0         60   15,651      18,457  2026-12-20  5846b12  ``05_partition_route.rst``
19   wqe_bank   sign-off       +25.3     0         +10.4      0         0    15,651      19,331  2026-12-20  5846b12  ``05_partition_route.rst``
20   wqe_fetch  sign-off       -24.8     -0.60     +3.0       0         0    23,315      57,384  2026-12-20  5846b12  ``05_partition_route.rst``
21   wqe_bank   place_detail   +46.3     0         n/a        n/a       n/a  15,651      16,882  2026-12-20  988efe8  ``06_trial_netlist.rst``
21   wqe_fetch  place_detail   +1.2      0         n/a        n/a       n/a  23,293      55,151  2026-12-20  988efe8  ``06_trial_netlist.rst``
21   wqe_cache  place_detail   +96.2     0         n/a        n/a       n/a  114,317     41,482  2026-12-20  988efe8  ``06_trial_netlist.rst``
21   wqe_cache  route_global   -48.8     -0.09     n/a        0         n/a  114,317     41,482  2026-12-20  988efe8  ``06_trial_netlist.rst``
22   wqe_bank   sign-off       +41.5     0         +9.5       0         0    15,768      18,314  2026-12-20  1c3ff77  ``08_partition_closing.rst``
22   wqe_fetch  sign-off       +5.9      0         +9.1       0         0    23,336      57,296  2026-12-20  1c3ff77  ``08_partition_closing.rst``
23   wqe_bank   sign-off       +43.7     0         +8.5       0         0    15,768      18,713  2026-12-20  93e59c4  ``08_partition_closing.rst``
23   wqe_fetch  sign-off       +11.7     0         +10.5      0         0    24,525      57,302  2026-12-20  93e59c4  ``08_partition_closing.rst``
24   wqe_fetch  sign-off       +11.7     0         +10.5      0         0    24,525      57,305  2026-12-20  1c48d04  ``08_partition_closing.rst``
25   wqe_cache  sign-off       -6.4      -0.007    -0.1       0         0    115,379     49,332  2026-12-20  93e59c4  ``09_top_route.rst``
26   wqe_bank   sign-off       +43.7     0         +8.5       0         0    15,768      18,713  2026-12-20  3c13755  ``signoff_wqe_bank.txt``
26   wqe_fetch  sign-off       +11.7     0         +10.5      0         0    24,525      57,305  2026-12-20  3c13755  ``signoff_wqe_fetch.txt``
27   wqe_cache  sign-off       +12.9     0         +2.7       0         0    115,379     53,089  2026-12-20  8df86e4  ``09_top_route.rst``
28   wqe_bank   sign-off       +43.7     0         +8.5       0         0    15,768      18,713  2026-12-20  ff0e78d  ``signoff_wqe_bank.txt``
28   wqe_fetch  sign-off       +11.7     0         +10.5      0         0    24,525      57,305  2026-12-20  ff0e78d  ``signoff_wqe_fetch.txt``
29   wqe_cache  sign-off       +12.9     0         +2.7       0         0    115,379     53,089  2026-12-20  ff001c6  ``signoff_wqe_cache.txt``
30   wqe_cache  flat timing    +11.7     0         +5.0       n/a       n/a  115,379     n/a     2026-12-20  12b56a8  ``10_closure.rst``
31   wqe_cache  final          +33.2     0         +20.1      0         0    115,379     54,251  2026-12-20  12b56a8  ``10_closure.rst``
32   wqe_cache  final          -43.0     -0.38     +4.0       0         0    115,379     48,138  2026-12-20  235daa7  ``10_closure.rst``
33   wqe_bank   sign-off       +43.7     0         +8.5       0         0    15,768      18,713  2026-12-20  cdbd482  ``signoff_wqe_bank.txt``
33   wqe_fetch  sign-off       +11.7     0         +10.5      0         0    24,525      57,305  2026-12-20  cdbd482  ``signoff_wqe_fetch.txt``
33   wqe_cache  sign-off       failed    n/a       n/a        0         n/a  115,379     54,251  2026-12-20  cdbd482  ``10_closure.rst``
34   wqe_cache  sign-off       +24.1     0         +16.4      0         0    115,379     54,251  2026-12-20  5742a8b  ``signoff_wqe_cache.txt``
35   rev B      sign-off       +24.1     0         +13.8      0         0    115,379     54,263  2026-12-20  5742a8b  ``11_rev_b.rst``
36   wqe_bank   sign-off       +43.7     0         +8.5       0         0    15,768      18,713  2026-12-20  e8dc294  ``10_closure.rst``
36   wqe_fetch  sign-off       +11.7     0         +10.5      0         0    24,525      57,305  2026-12-20  e8dc294  ``10_closure.rst``
37   wqe_cache  sign-off       +24.1     0         +16.4      0         0    115,379     54,251  2026-12-20  36823c5  ``signoff_wqe_cache.txt``
37   rev B      sign-off       +24.1     0         +13.8      0         0    115,379     54,263  2026-12-20  36823c5  ``signoff_wqe_cache_rev_b.txt``
38   wqe_bank   sign-off       +43.7     0         +8.5       0         0    15,768      18,713  2026-12-21  33efa97  ``12_release.rst``
38   wqe_fetch  sign-off       +11.7     0         +10.5      0         0    24,525      57,305  2026-12-21  33efa97  ``12_release.rst``
38   wqe_cache  sign-off       +24.1     0         +16.4      0         0    115,379     54,251  2026-12-21  33efa97  ``12_release.rst``
38   rev B      sign-off       +24.1     0         +13.8      0         0    115,379     54,263  2026-12-21  33efa97  ``12_release.rst``
39   wqe_bank   sign-off       +43.7     0         +8.5       0         0    15,768      18,713  2026-12-21  e01f182  ``12_release.rst``
39   wqe_fetch  sign-off       +11.7     0         +10.5      0         0    24,525      57,305  2026-12-21  e01f182  ``12_release.rst``
39   wqe_cache  sign-off       +24.1     0         +16.4      0         0    115,379     54,251  2026-12-21  e01f182  ``12_release.rst``
39   rev B      sign-off       +24.1     0         +13.8      0         0    115,379     54,263  2026-12-21  e01f182  ``12_release.rst``
40   rev A1     eco check      +29.5     0         +18.9      0         0    115,379     54,305  2026-12-21  f9d8ab5  ``13_pause.rst``
40   rev B1     eco check      +27.4     0         +16.8      0         0    115,379     54,309  2026-12-21  f9d8ab5  ``13_pause.rst``
41   rev A1     sign-off       +22.1     0         +15.1      0         0    115,379     54,317  2026-12-21  33323ca  ``signoff_wqe_cache_rev_a1.txt``
41   rev B1     sign-off       +7.9      0         +9.6       0         0    115,379     54,321  2026-12-21  33323ca  ``signoff_wqe_cache_rev_b1.txt``
42   wqe_bank   sign-off       +43.7     0         +8.5       0         0    15,768      18,713  2026-12-21  3ab1263  ``14_release.rst``
42   wqe_fetch  sign-off       +11.7     0         +10.5      0         0    24,525      57,305  2026-12-21  3ab1263  ``14_release.rst``
42   wqe_cache  sign-off       +24.1     0         +16.4      0         0    115,379     54,251  2026-12-21  3ab1263  ``14_release.rst``
42   rev B      sign-off       +24.1     0         +13.8      0         0    115,379     54,263  2026-12-21  3ab1263  ``14_release.rst``
42   rev A1     sign-off       +22.1     0         +15.1      0         0    115,379     54,317  2026-12-21  3ab1263  ``14_release.rst``
42   rev B1     sign-off       +7.9      0         +9.6       0         0    115,379     54,321  2026-12-21  3ab1263  ``14_release.rst``
43f  rev A1     eco check      +14.9     0         +19.7      0         0    115,379     54,325  2026-12-21  75494d3  ``13_pause.rst``
43f  rev B1     eco check      +27.8     0         +16.4      0         0    115,379     54,337  2026-12-21  75494d3  ``13_pause.rst``
44   wqe_bank   sign-off       +43.7     0         +8.5       0         0    15,768      18,713  2026-12-21  a915e59  ``14_release.rst``
44   wqe_fetch  sign-off       +11.7     0         +10.5      0         0    24,525      57,305  2026-12-21  a915e59  ``14_release.rst``
44   wqe_cache  sign-off       +24.1     0         +16.4      0         0    115,379     54,251  2026-12-21  a915e59  ``14_release.rst``
44   rev B      sign-off       +24.1     0         +13.8      0         0    115,379     54,263  2026-12-21  a915e59  ``14_release.rst``
44   rev A1     sign-off       +22.2     0         +16.2      0         0    115,379     54,325  2026-12-21  a915e59  ``14_release.rst``
44   rev B1     sign-off       +24.1     0         +11.7      0         0    115,379     54,337  2026-12-21  a915e59  ``14_release.rst``
45e  rev A1     eco check      +24.6     0         +19.2      0         0    115,379     54,326  2026-12-21  e61caca  ``13_pause.rst``
45e  rev B1     eco check      +27.4     0         +15.5      0         0    115,379     54,338  2026-12-21  e61caca  ``13_pause.rst``
45   wqe_bank   sign-off       +43.7     0         +8.5       0         0    15,768      18,713  2026-12-21  6f34596  ``14_release.rst``
45   wqe_fetch  sign-off       +11.7     0         +10.5      0         0    24,525      57,305  2026-12-21  6f34596  ``14_release.rst``
45   wqe_cache  sign-off       +24.1     0         +16.4      0         0    115,379     54,251  2026-12-21  6f34596  ``14_release.rst``
45   rev B      sign-off       +24.1     0         +13.8      0         0    115,379     54,263  2026-12-21  6f34596  ``14_release.rst``
45   rev A1     sign-off       +21.0     0         +16.7      0         0    115,379     54,326  2026-12-21  6f34596  ``14_release.rst``
45   rev B1     sign-off       +20.0     0         +14.5      0         0    115,379     54,338  2026-12-21  6f34596  ``14_release.rst``
46i  rev A1     eco check      +27.1     0         +18.9      0         0    115,379     54,349  2026-12-22  30a235e  ``13_pause.rst``
46i  rev B1     eco check      +19.3     0         +15.6      0         0    115,379     54,362  2026-12-22  30a235e  ``13_pause.rst``
46   wqe_bank   sign-off       +43.7     0         +8.5       0         0    15,768      18,713  2026-12-22  350671f  ``14_release.rst``
46   wqe_fetch  sign-off       +11.7     0         +10.5      0         0    24,525      57,305  2026-12-22  350671f  ``14_release.rst``
46   wqe_cache  sign-off       +24.1     0         +16.4      0         0    115,379     54,251  2026-12-22  350671f  ``14_release.rst``
46   rev B      sign-off       +24.1     0         +13.8      0         0    115,379     54,263  2026-12-22  350671f  ``14_release.rst``
46   rev A1     sign-off       +22.4     0         +16.4      0         0    115,379     54,349  2026-12-22  350671f  ``signoff_wqe_cache_rev_a1.txt``
46   rev B1     sign-off       +18.8     0         +14.5      0         0    115,379     54,362  2026-12-22  350671f  ``signoff_wqe_cache_rev_b1.txt``
47a  wqe_bank   sign-off       +25.3     0         +11.0      0         0    15,914      18,686  2026-12-22  2709ba6  ``15_victims.rst``
47   wqe_bank   sign-off       +6.2      0         +10.7      0         0    15,914      19,120  2026-12-23  70a2909  ``signoff_wqe_bank.txt``
47   wqe_fetch  sign-off       +9.1      0         +10.8      0         0    24,697      58,821  2026-12-23  70a2909  ``signoff_wqe_fetch.txt``
47   wqe_cache  sign-off       +27.0     0         +13.0      0         0    116,573     52,305  2026-12-23  70a2909  ``signoff_wqe_cache.txt``
47   rev B      sign-off       +21.6     0         +12.1      0         0    116,573     52,311  2026-12-23  70a2909  ``signoff_wqe_cache_rev_b.txt``
47   rev A1     sign-off       +26.9     0         +13.3      0         0    116,573     52,410  2026-12-23  70a2909  ``signoff_wqe_cache_rev_a1.txt``
47   rev B1     sign-off       +21.5     0         +12.5      0         0    116,573     52,416  2026-12-23  70a2909  ``signoff_wqe_cache_rev_b1.txt``
48a  wqe_cache  sign-off       -32.9     -0.29     -0.0       n/a       n/a  115,052     n/a     2026-12-23  f009e50  ``16_stale_hold.rst``
48   wqe_bank   sign-off       +20.1     0         +5.4       0         0    15,924      18,687  2026-12-23  e8e1996  ``signoff_wqe_bank.txt``
48   wqe_fetch  sign-off       +9.1      0         +10.8      0         0    24,697      58,825  2026-12-23  e8e1996  ``signoff_wqe_fetch.txt``
48   wqe_cache  sign-off       +12.8     0         +10.6      0         0    115,052     53,359  2026-12-23  e8e1996  ``signoff_wqe_cache.txt``
48   rev B      sign-off       +4.4      0         +4.1       0         0    115,052     53,288  2026-12-23  e8e1996  ``signoff_wqe_cache_rev_b.txt``
48   rev A1     sign-off       +8.0      0         +10.6      0         0    115,052     53,468  2026-12-23  e8e1996  ``16_stale_hold.rst``
48   rev B1     sign-off       +4.2      0         +3.1       0         0    115,052     53,397  2026-12-23  e8e1996  ``16_stale_hold.rst``
49b  rev B1     flat timing    +9.7      0         +6.6       n/a       n/a  115,052     53,397  2026-12-23  5ad5771  ``17_setup_floor.rst``
49   rev A1     sign-off       +10.9     0         +10.6      0         0    115,052     53,468  2026-12-23  5ad5771  ``signoff_wqe_cache_rev_a1.txt``
49   rev B1     sign-off       +9.6      0         +3.1       0         0    115,052     53,397  2026-12-23  5ad5771  ``signoff_wqe_cache_rev_b1.txt``
50   wqe_bank   sign-off       +20.1     0         +5.4       0         0    15,924      18,687  2026-12-23  1b92c3d  ``18_release.rst``
50   wqe_fetch  sign-off       +9.1      0         +10.8      0         0    24,697      58,825  2026-12-23  1b92c3d  ``18_release.rst``
50   wqe_cache  sign-off       +12.8     0         +10.6      0         0    115,052     53,359  2026-12-23  1b92c3d  ``18_release.rst``
50   rev B      sign-off       +4.4      0         +4.1       0         0    115,052     53,288  2026-12-23  1b92c3d  ``18_release.rst``
50   rev A1     sign-off       +10.9     0         +10.6      0         0    115,052     53,468  2026-12-23  1b92c3d  ``18_release.rst``
50   rev B1     sign-off       +9.6      0         +3.1       0         0    115,052     53,397  2026-12-23  1b92c3d  ``18_release.rst``
51a  wqe_fetch  final          -24.6     -0.44     +12.1      0         0    24,719      59,512  2026-12-23  922a929  ``19_slow_holder.rst``
51c  wqe_cache  route_detail   +36.6     0         n/a        0         1    115,094     47,805  2026-12-23  4d9bf8c  ``19_slow_holder.rst``
51   wqe_bank   sign-off       +34.4     0         +9.9       0         0    15,934      19,162  2026-12-23  a67e747  ``signoff_wqe_bank.txt``
51   wqe_fetch  sign-off       +12.9     0         +10.9      0         0    24,719      59,598  2026-12-23  a67e747  ``signoff_wqe_fetch.txt``
51   wqe_cache  sign-off       +19.7     0         +12.8      0         0    115,094     47,805  2026-12-23  a67e747  ``signoff_wqe_cache.txt``
51   rev B      sign-off       +16.9     0         +9.3       0         0    115,094     47,830  2026-12-23  a67e747  ``signoff_wqe_cache_rev_b.txt``
51   rev A1     sign-off       +10.0     0         +12.7      0         0    115,094     47,939  2026-12-23  515471c  ``signoff_wqe_cache_rev_a1.txt``
51   rev B1     sign-off       +12.1     0         +9.6       0         0    115,094     47,968  2026-12-23  515471c  ``signoff_wqe_cache_rev_b1.txt``
52a  rev B      final          +20.0     0         +7.4       0         0    115,380     51,055  2026-12-25  dea79a5  ``20_rare_consumer.rst``
52d  rev A1     route_detail   -2.4      -0.002    +11.5      0         0    115,380     51,128  2026-12-25  dea79a5  ``20_rare_consumer.rst``
52f  rev A1     floor          -13.0     -0.013    +11.5      0         0    115,380     51,128  2026-12-25  ac97daa  ``20_rare_consumer.rst``
52   wqe_bank   sign-off       +15.9     0         +10.2      0         0    15,963      19,162  2026-12-25  dea79a5  ``signoff_wqe_bank.txt``
52   wqe_fetch  sign-off       +11.5     0         +9.8       0         0    24,697      58,542  2026-12-25  dea79a5  ``signoff_wqe_fetch.txt``
52   wqe_cache  sign-off       +17.5     0         +7.4       0         0    115,380     51,012  2026-12-25  dea79a5  ``signoff_wqe_cache.txt``
52   rev B      sign-off       +6.6      0         +5.3       0         0    115,380     51,054  2026-12-25  ac97daa  ``signoff_wqe_cache_rev_b.txt``
52   rev A1     sign-off       +11.5     0         +7.4       0         0    115,380     51,128  2026-12-25  417fbc5  ``signoff_wqe_cache_rev_a1.txt``
52   rev B1     sign-off       +6.1      0         +5.3       0         0    115,380     51,211  2026-12-25  417fbc5  ``signoff_wqe_cache_rev_b1.txt``
===  =========  =============  ========  ========  =========  ========  ===  ==========  ======  ==========  =======  ==========================

From run 12 on, the partitions go through the clock tree, routing and fill. Their figures are at
both corners with the tree built, WNS and TNS at SS and hold at FF, the worst of the two; routed
stages are extracted, and DRC counts the router's markers, except for runs 18 to 20, whose figures
are sign-off's (DRC is its deck's count over the windows it checked). Hold buffers behind the tree
decided the bank's runs 12 to 17, and the cells column shows them.

Runs 22 to 24 are the partition runs r3 to r6 of ``08_partition_closing.rst`` (bank r4 and r5, fetch r3,
r4 and r6), and run 25 is top run 3 of ``09_top_route.rst``, each with sign-off's timing and electrical
checks: setup at SS, hold at FF, the worst of both modes. Run 24 clears the fetch's one slew miss of
run 23, and run 25 misses setup and hold by the figures shown and has five slew misses. Run 26 is the
whole sign-off of each partition with ``--record`` (``runs/signoff.csv``), which passes every check but
mutants. Run 27 is top run 5 of ``09_top_route.rst`` and its whole sign-off, which passed every check but
structure, answered since, and levels. Runs 28 and 29 rebuild every level from a clean build folder with
the same figures and run the whole sign-off with ``--record`` on the bench of ff0e78d. Each level ends in
SIGNOFF PASS, mutants and levels included.
Run 30 is flat timing of run 29's finals on the parasitics of the open extractor, and run 31 rebuilds the
top with its constraints read again on extracted wires and 20 ps of routed hold margin; both figures are
the flow's own (flat timing's and the final stage's). Run 32 is the trial of port registers at the pins,
withdrawn. Run 33 is the clean build of 12b56a8 from an empty build folder, with the release bars; the
top's sign-off failed the slew limit and was stopped before its DRC. Run 34 adds the top's routed ECO
stage to that build and signs the top off again, and run 35 is revision B's ECO on it, with its own
sign-off configuration. Run 36 signs the partitions off again on the same build with the GDS streamed
without timestamps, and run 37 signs the top and revision B off on those partition runs, both to the
record. Run 38 is release 1.0, ``make signoff`` on a clean clone of 33efa97, with the release bars. Run 39 repeats it on a clean clone of e01f182, whose later commits change only documents and messages. Runs 40 are the trial ECOs of revisions A1 and B1 on release 1.0's build (figures of the router's extraction at the ECO's last check, run 40g), and run 41 their sign-off with the scripts of that time (``13_pause.rst``). Run 42 is ``make signoff`` on a clean clone of 3ab1263, the state of run 41; runs 43a to 43h are trials on revision B1's misses on its build, of which 43f was kept (figures of the router's extraction at the ECO's last check); run 44 is the first release run of release 1.1, ``make signoff`` on a clean clone of a915e59; runs 45a to 45h are trials on its build, of which 45a and 45e were kept (figures of the router's extraction at the ECO's last check, 45e); run 45 is the second release run of release 1.1, ``make signoff`` on a clean clone of 6f34596; runs 46a to 46i are trials on its build, of which 46i was kept (figures of the router's extraction at the ECO's last check); run 46 is release 1.1, ``make signoff`` on a clean clone of 350671f (``14_release.rst``). Run 47a is the first sign-off of the bank on the RTL of the victim rule, which failed the slew limit, DRC and mutants, and run 47 the sign-off with ``--record`` of each level on the work build of 70a2909, after the trials of ``15_victims.rst``; no clean clone has run ``make signoff`` on it. Run 48a is the slack and electrical sign-off of the top on the bank of 676 rows (trial 48a of ``16_stale_hold.rst``; its hold failed by 0.015 ps), and run 48 the sign-off with ``--record`` of each level on the work build of e8e1996, after the trials of ``16_stale_hold.rst`` (the fetch's layout is run 47's); no clean clone has run ``make signoff`` on it. Run 49b is trial 49b of ``17_setup_floor.rst`` on revision B1 (flat timing, the project's own check), and run 49 the sign-off with ``--record`` of revisions A1 and B1 with the floor stage, on the work build of 5ad5771, whose other levels are run 48's layouts. Run 50 is release 1.2, ``make signoff`` on a clean clone of 1b92c3d with the release bars (``18_release.rst``). Run 51a is the fetch partition of the set hold's new RTL on release 1.2's flow (the flow's own extraction at its final stage), run 51c the top on the fetch of trial 51b, stopped by one router marker, and run 51 the sign-off with ``--record`` of each level on the work build of the following commits (``19_slow_holder.rst``; the cells of run 51 are the flow's final count, fill left out); no clean clone has run ``make signoff`` on it. Their cells count the top's own instances, taps included and fill left out. Run 52a is revision B's ECO of run 51 on the new revision A, which failed its clock arrival check by 1.2 ps, run 52d revision A1's route stage before the faster-flavor steps on new paths, and run 52f A1's first floor round before the detour rule (figures of the router's extraction at the stage's check); run 52 is the sign-off with ``--record`` of each level on the work build of the commits shown (``20_rare_consumer.rst``, cells as in run 51). Run 53 is ``make signoff`` on a clean clone of 9eed564 with the release bars (``21_release_run.rst``); its partitions passed with run 52's figures, and it had not ended when recorded.
DRC is the router's marker count, and sign-off's deck passed every run from 22 on.

Run 8 stopped at the floorplan on the reset synchronizers' first stages, which the timer lists as
unconstrained although a ``set_max_delay`` from the reset pin bounds them; the stage checks now count an
endpoint with a required time as constrained, as sign-off does. Run 9 stopped at the power grid on the
fixed tie cell of the ECO region (``04_top_outline.rst``). Runs 7 and 11 took up RTL changes to the
pointer table and scheduler that landed during the runs.
