Flat setup floor of the pause revisions
=======================================

Revisions A1 and B1 hold their flat setup at SS to a floor of their own, 10 ps. Run 48 left A1 at +8.6 ps
and B1 at +6.1 ps, both on the chains of buffers from the completion FIFO's head register into
``u_bank3``'s fill line. Run 49 adds a floor stage to the pause ECO that times the routed top flat, as the
check does, and mends those chains; every other level and revision is run 48's layout, rebuilt unchanged.

Cause
-----

The ECO stages time the top on the partitions' timing views, which leave out the 5% derates inside a
partition. On the chains into ``u_bank3`` the views read 2 to 23 ps more setup than flat timing
(``fill_data[416]`` +21.8 ps against +6.1 ps on ``fill_line[416]``, ``fill_data[372]`` over +29 ps
against +6.9 ps), so no repair of the ECO saw those endpoints. The chains lost their margin twice:

- Revision B's own ECO laid new nets beside them. On ``fill_line[372]`` three nets gained 0.7 to 1.9 fF of
  coupling from ECO nets (``net50117``, ``net50119``, ``net50140``), and the endpoint went from +17.1 ps
  (A) to +7.1 ps (B). Every gate of that chain is SLVT already.
- The pause's new nets on A1 took ``fill_line[384]`` from +15.5 to +8.6 ps in the same way.

::

   Endpoint: u_bank3/u_data.fill_line[416]$_DFF_P_   (revision B1, run 48, flat at SS)
     rebuffer11806/Y (BUFx2_ASAP7_75t_SL)   37.8   658.9
     rebuffer11791/Y (BUFx2_ASAP7_75t_L)    51.5   710.5
     rebuffer11807/Y (BUFx2_ASAP7_75t_L)    72.8   783.2
     ... seven more BUFx2_ASAP7_75t_L ...
     u_bank3/input1299/Y (BUFx2_ASAP7_75t_R) 67.9  1337.1
                                 6.1   slack (MET)

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Trial
     - Change
     - Result
   * - 49a
     - A floor stage after routing: the routed top's netlist and the router's own extraction, timed flat
       with the partitions' final netlists and parasitics; the worst endpoint under 13 ps takes the
       change on its path that gains it most.
     - Nothing chosen: worst +16.8 ps on B1, where the check read +6.1 ps. The router's SPEF has no cut
       resistance, and launch and data on the ``[416]`` chain came out 18 ps earlier.
   * - 49b
     - The same on the open extractor's SPEF, as flat timing reads it, target 12 ps, each change the
       best gain of a faster threshold voltage or the next larger drive.
     - B1: six BUFx2 to BUFx3 and twelve nets routed again at the layers' spacing, flat +9.7 ps:
       ``fill_line[311]``, not touched, lost 3.1 ps when ``max_length23190``'s net gained 1.1 fF beside
       a chain routed again. A1: two BUFx2 to BUFx3, +12.5 ps.
   * - 49c
     - A faster threshold voltage, which changes no pin, before any larger drive; nets routed again at
       twice the spacing over 30 um; up to three rounds, each on the last one's result.
     - B1: five steps to SLVT and one BUFx2 to BUFx3 (``rebuffer11046``, on the all-SLVT chain of
       ``[372]``), two nets routed again; round 2 chooses nothing at +12.1 ps. A1: two steps to SLVT,
       +12.5 ps. Kept.

Results
-------

Flat timing and interface margins (``make checks-rev_a1``, ``-rev_b1``) on the final layouts of run 49:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure
     - A1, run 48
     - A1, run 49
     - B1, run 48
     - B1, run 49
   * - Flat setup at SS (func)
     - +8.6 ps
     - +12.5 ps
     - +6.1 ps
     - +12.1 ps
   * - Flat hold at FF (func)
     - +10.1 ps
     - +10.1 ps
     - +7.3 ps
     - +7.0 ps
   * - Worst interface loss against the base
     - 4.6 ps
     - 4.6 ps
     - 4.0 ps
     - 4.0 ps
   * - Cells added or moved, resized
     - 122, 16
     - 122, 18
     - 122, 22
     - 122, 28

Each pause revision was then signed off once with ``--record`` on the work build of 5ad5771
(``runs/signoff_wqe_cache_rev_a1.txt``, ``runs/signoff_wqe_cache_rev_b1.txt``):

.. list-table::
   :header-rows: 1
   :widths: 20 24 12 12 32

   * - Level
     - Verdict
     - Setup, SS
     - Hold, FF
     - Other figures
   * - revision A1
     - SIGNOFF PASS, 30 checks
     - +10.9 ps (run 48: +8.0)
     - +10.6 ps
     - 122 added or moved of 300; mutants 29 of 30, 19 of 20
   * - revision B1
     - SIGNOFF PASS, 30 checks
     - +9.6 ps (run 48: +4.2)
     - +3.1 ps
     - 122 added or moved of 300; mutants 29 of 30, 19 of 20

The target checks of both now pass (``make check-targets-rev_a1``, ``-rev_b1``: 0 of 7 and 0 of 8
failed), and ``signoff/pending`` is empty. The mutant runs include the bank-0 case of ``stale_hold`` that
c210b42 added, and catch survivor 100 of run 48.

The flat skew of ``clk`` stays 67.7 ps (A1) and 68.1 ps (B1) at SS, and the scan shift and four-state runs
of both pass. Revision B itself keeps +6.4 ps of flat setup on the same chains; its targets set no floor,
and its layout is unchanged.

Not run on this build: sign-off of the partitions, revision A and revision B, whose layouts are run 48's
(their final DEFs were written again, byte for byte the same), and ``make signoff`` from a clean clone,
which run 50 then gave (``18_release.rst``).
