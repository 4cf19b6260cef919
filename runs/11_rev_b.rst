Revision B: the I/O ECO on revision A's routed top
==================================================

Revision B moves the 60 host read pins to the southern quarter of the west edge and puts 550 ps of
external delay on the completion inputs and host read outputs, with the clock tree frozen and at most
1,500 instances added or moved. Its RTL is revision A's (``eco/README.rst``). Run 35 is the ECO of commit
5742a8b on run 34's final top, in the clean build of ``10_closure.rst``, with its own sign-off and checks.

What the budgets asked
----------------------

On revision A's final top with the pins moved and the revision B constraints, before any repair, the
ECO's repair stage read setup at SS down to -32.2 ps on the router's extraction, and flat timing by
interface of revision A gives the size of the gap at the new budgets:

=====================================  ==================  ===================
Interface (flat, setup at SS)          Revision A budget   At 550 ps
=====================================  ==================  ===================
Host read outputs (``rdreq_*``)        +67.5 ps at 400 ps  -82.5 ps
Completion inputs (``cpl_*`` data)     +26.4 ps at 450 ps  -73.6 ps
=====================================  ==================  ===================

Each host read output register stands beside its old pin, and the pins move 98 to 115 um south. The
old output paths also turned through inverters in the center channel that drive the registers' enables
(``rdreq_valid``'s drives about 120 flops).

What the ECO changed
--------------------

* Pins: the 60 ``rdreq_*`` pins from 180.492 to 186.156 um to 80.6 to 86.2 um of the west edge, on M4,
  in the order of ``pins_rev_b.tcl``. Every other pin keeps its shape, layer, place and status.
* Host read outputs: each of the 59 outputs got a chain of its own, a driver beside its register and a
  buffer at the pin in the ECO region, with the long wire on M6 and M7. The old path cells that then drove
  nothing were removed, and the registers' other far loads got a buffer of their own.
* ``rdreq_ready``: its input buffer moved to the new pin at a higher drive, and the buffers behind it
  went, so the net reaches its first gate over the bank partition.
* Completion inputs: their paths were sized on estimated and then extracted wires, with every other cell,
  the registers and the clock network held.
* The touched nets were routed again (811, then 1,164 after the routed repair, 217 of them on M6 and M7),
  and the rows filled.

Counts against revision A (``reports/eco_final.eco``, and sign-off's frozen check):

======  =====  ===============  =======  =======  ======================
Added   Moved  Added and moved  Resized  Removed  Clock cells changed
======  =====  ===============  =======  =======  ======================
266     143    409 (of 1,500)   454      254      0
======  =====  ===============  =======  =======  ======================

No cell inside a partition changed, since the partitions are revision A's final views. The router
rewired 56 clock nets to make way, and no register's clock arrival moved more than 3.2 ps (the ECO's own
bound is 5 ps).

Results
-------

Sign-off of ``signoff/wqe_cache_rev_b.toml`` (its own 550 ps port entries ahead of the top's limits, a
``[frozen]`` table on revision A's final DEF, and the goal on added and moved cells), written to the
record (``signoff_wqe_cache_rev_b.txt``):

* 30 checks passed, among them timing in both modes at SS, TT and FF, electrical, equivalence with the
  RTL, frozen (clock tree, outline, logic and pins: 0 changes, the moved pins excepted), DRC, LVS, IR drop
  (0.46%) and the goals (409 of 1,500 added or moved, die area 118,359 um2).
* Setup +24.1 ps at SS and hold +13.8 ps at FF, in both modes. Revision A's top reads +24.1 and +16.4 ps
  on the same build.
* The levels check of this run (run 35) failed for the reason of ``10_closure.rst`` (the partitions' GDS
  were streamed again after their runs). Run 37 repeated the whole run on the partitions' runs of run 36
  and ended in ``SIGNOFF PASS`` (30 checks, the same figures, levels included), and its figures are the
  record of revision B.

Shown once, the same configuration fails revision A's constraints, so the 550 ps entries bind
(``-D func_sdc=constraints/wqe_cache_func.sdc``, on the first trial ECO)::

  FAIL  sdc          19 of 21 items passed, 1505 s
          fail input_delay/func: cpl_beat[0], cpl_beat[1], cpl_data[0] and 518 more: [0, 0.45] ns
            against the mean clock arrival at SS (min at most 0, max at least 0.55)
          fail output_delay/func: rdreq_addr[0], rdreq_addr[10], rdreq_addr[11] and 56 more: [0, 0.4] ns
            against the mean clock arrival at SS (min at most 0, max at least 0.55)

``cpl_credit`` and ``rdreq_ready`` are not listed, so they keep revision A's budgets.

The project's own checks of revision B pass on the same build: equivalence of the ECO netlist with the
RTL (``make equivalence-wqe_cache_rev_b``, EQUIVALENT), flat timing (+14.6 ps of setup at SS and +10.1 ps
of hold at FF in ``func``, shift +5,296 ps and +10.1 ps), ``clk`` skew of 63.6 ps at SS and 70.6 ps at
FF, the scan shift through all 28 chains, the four-state run on the gates, and the pin and instance
targets (``make check-targets-rev_b``), each with its failing case. Flat timing by interface
(``make interface-margins-rev_b``) gives the 550 ps interfaces:

==========================================  ===========  ==========
Interface                                   Setup, SS    Hold, FF
==========================================  ===========  ==========
Host read outputs (550 ps)                  +68.9 ps     +17.2 ps
``rdreq_ready`` (400 ps)                    +37.1 ps     +82.1 ps
Completion inputs (550 ps)                  +30.9 ps     +22.0 ps
``cpl_credit`` (450 ps)                     +197.4 ps    +84.0 ps
==========================================  ===========  ==========


What was not run
----------------

* Revision B's sign-off with the release bars is run 38 (``12_release.rst``), which ended in
  ``SIGNOFF PASS`` with its record in range.
* The 5 ps bound on clock arrivals is the ECO's own, not a requirement; the router rewired 56 clock nets.

