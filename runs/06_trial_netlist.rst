Trial netlist on the fixed RTL
==============================

Run 21 takes every level from synthesis to detailed placement, and the top to global route, on commit
988efe8: the RTL after the timing pass, the fixes from the bench and the Murphi models, and the way lists
built at fixed bit positions. It ran from a clean checkout with 4 threads and took 4 minutes for the
three levels and the top's global route. The flow is the one of the partition routing record, with ports
buffered at repair. Every figure is at SS with ideal clocks and estimated wires, so it is an estimate.

=========  =============  ==========  ==========  ============  ============  ============  =====
Level      Synthesis      Registers   Placed      Utilization   WNS placed    WNS global    SLVT
=========  =============  ==========  ==========  ============  ============  ============  =====
wqe_bank   12,753         3,382       16,882      52.8%         +46.3 ps      n/a           11.5%
wqe_fetch  46,750         7,897       55,151      55.5%         +1.2 ps       n/a           5.8%
wqe_cache  11,985         4,652       41,482      82.0%         +96.2 ps      -48.8 ps      6.2%
=========  =============  ==========  ==========  ============  ============  ============  =====

The synthesized cells add up to 109,747 over the levels (four banks), against the estimate of 106,000.
The placed instances add up to 164,161, since taps, port buffers and the repair of the long buses
come on top: 11,466 of the top's cells are taps in its channel rows, and most of the rest are buffers on
the 512-bit buses that cross the die. The fetch partition's RTL timing pass paid for itself here: it
went from -78 ps after global placement to +1.2 ps after repair and legalization, where the first run
stood at -240 ps.

The top's worst path at global route is a fill bus into ``u_bank3`` (-48.8 ps, TNS -0.09 ns), within
the 50 ps that the trial netlist allows. Global route has no overflow. Utilization at the top counts
the partitions as macros.

Not run here: clock trees, detailed routing and sign-off of the top (the partitions' are in
``05_partition_route.rst``), and hold.
