Set hold of a queue whose consumer asks seldom
=============================================

A bank's set hold ended once 512 cycles passed without a consume that found the holder waiting in the
held set, while the request that names a victim needs only one such consume since the queue's last deny.
A consumer that asked less often than once in 512 cycles therefore caused a flush at every ask and never
kept the hold that the flush made (row VR-16 of ``doc/design_review.rst``). Queue 504, asked for once
every 656 cycles in set 44 of bank 0, had no host read in 30,000 cycles while its victims were read again
and again. Run 52 is the RTL mend, the new layouts of every level and revision that it asks for, and one
sign-off run of each level with ``--record`` on the work build, with the project's own checks of every
revision beside them.

RTL and bench
-------------

Every eighth deny of the holder in its held set now reads the victim tags again, marked or not, so the
one ask that started the hold carries it to the grant. The hold ends with that grant, at once when a
request or an empty consume of the holder concerns a line outside the held set, or once the bank has taken
64 requests of one other queue or 2,048 of other queues since the holder last requested the set or was
found waiting there. The new case ``rare_consumer`` also showed that most of the rare consumer's asks
were lost: a consume that set WANTED after the row read of the request in flight was cleared by that
request's deny (VR-17). A deny now clears WANTED only if its request read it set.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``rare_consumer``
     - RTL of b0241ff
     - Pointer cache mended alone
     - Run 52's RTL
   * - Queue 504, asked for once every 656 cycles (bound 1,624)
     - no read in 1,885 cycles, no flush
     - no read, both victims read again
     - read after 871 cycles, 2 flushes
   * - Queue 602 in bank 2, once every 1,999 cycles (bound 2,967)
     - no read in 3,228 cycles, 1 flush
     - no read, one victim read again
     - read after 2,224 cycles, 2 flushes

With the bank mended alone, queue 504 is still not read in 1,885 cycles (its asks are lost). The earlier
cases pass: ``slow_holder`` reads queue 66 after 1,372 cycles (bound 2,504), ``stale_hold`` the waiters
after 344, 343 and 159 cycles (bound 1,124), and ``hold_release`` refetches the victim 675 cycles after its
holder's disable. Every bench run passes in the simulator's four states. The pause patch was rebased on
the bench's new list of runs.

Layout trials
-------------

The bank grew by three sites (89.586 x 181.440 um at 53.44% in the flow's final), so the die is
301.698 x 392.310 um, 118,359 um2, under the locked 118,400. The fetch partition and the top took the new
RTL with the flow of run 51.

.. list-table::
   :header-rows: 1
   :widths: 8 16 42 34

   * - Trial
     - Level
     - Change and cause
     - Result
   * - 52a
     - revision B
     - The ECO of run 51 on the new revision A.
     - The last check failed: 40 registers of the completion FIFO's gated tree of entry 2 moved by 5.6 to
       6.2 ps against the bound of 5. The host read chains ran beside its trunks on M6 and M7 at the
       trunks' double spacing, 88 um of one chain beside one trunk.
   * - 52b
     - revision B
     - The blockages beside the trunks one track wider.
     - 2,639 of them crossed base wires and were left out; hold at FF -6.2 ps.
   * - 52c
     - revision B
     - A blockage of one track beyond each double-spacing blockage, left out on its own.
     - Arrivals within 3.6 ps of revision A's; setup at SS +16.7 ps, hold at FF +8.0 ps on the router's
       extraction.
   * - 52d
     - revision A1
     - The pause ECO of run 51.
     - The route stage missed setup at SS by 2.4 ps on the pause register's reset, from the west port's
       reset register through six base buffers and new gates already at SLVT.
   * - 52e
     - revisions A1, B1
     - While the worst path through a new net keeps less than 15 ps at SS, a gate on it, base or new,
       steps to a faster flavor where its hold paths keep 15 ps.
     - A1 routed at +12.2 ps. B1 missed by 0.4 ps on a base path from bank 1's ``fill_ready`` to the
       completion FIFO and left 18 router markers south of the register block.
   * - 52f
     - revisions A1, B1
     - The same steps on the worst path of the whole design, and the nets that the router's markers name
       routed again up to three times.
     - B1 routed clean at +15.4 ps. A1's first floor round upsized the tap of ``rdreq_ready``'s path to
       the pause gates, whose net came back 267 um long against 178 at twice the spacing, and the round
       failed at -13.0 ps.
   * - 52g
     - revisions A1, B1
     - A floor change's net that grows by more than 20% at twice the spacing is routed again at the
       layers' own spacing.
     - A1's tap net routed again at the layers' spacing; both floors ended at 11.3 ps of flat setup at SS, every
       interface within 5 ps of the base (A1 at most 1.1 ps lost, B1 1.2 ps), and A1's quick sign-off of
       slack and electrical passed with no pin over the slew limit.
