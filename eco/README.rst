Revision B
==========

Revision B has no RTL of its own. The completion inputs and the host read request outputs have port
registers in ``wqe_west_ports``, and the new budgets of 550 ps are met by a layout ECO on revision A's
final top, so revision B's RTL is revision A's and ``build/wqe_cache/1_synth.v`` stays the reference of
both.

The ECO
-------

``make final-wqe_cache_rev_b`` copies revision A's final database and DEF to
``build/wqe_cache_rev_b/start`` and runs the stages in ``flow/wqe_cache/eco_rev_b``:

* ``pins.tcl`` records revision A (cells, nets, clock wires and arrivals, pin shapes and status) and
  moves the host read pins to the region and order that ``flow/wqe_cache/pins_rev_b.tcl`` gives their
  group. Every other pin is fixed while the pins are placed, and every pin keeps its own placement
  status.
* ``repair.tcl`` gives each moved output a chain of its own from its register: an inverter or buffer
  and a driver beside the register, and a buffer at the pin inside the ECO region. The old paths turn
  through inverters in the center channel that also drive the registers' enables, and their cells that
  then drive nothing are removed. Far loads of the register go onto a buffer beside it. The moved
  input's buffer goes to its pin at a higher drive, and the buffers behind it go, so that it drives the
  first gate over the bank partition on M6 and M7. The paths of the changed ports are then sized and
  buffered on estimated wires, with everything else, the registers and the clock network held with
  dont_touch and locked, and no logic rebuilt.
* ``route.tcl`` takes up the wires of every net that is new or reaches a new, moved or resized cell,
  routes them again with the chains' long nets on M6 and M7, and repairs once more on extracted wires:
  setup on the changed ports' paths, hold to 20 ps on the moved ports' paths and to 6 ps on every
  changed port's paths, since the completion inputs' clock arrivals move by a few ps. Paths elsewhere that
  the routing leaves under 0 ps at SS are sized up, drive by drive, toward 15 ps with the clock network
  and the registers held, since the setup repair takes its steps back on long repeater chains.
* ``flow/scripts/final.tcl`` fills the rows and writes the database, DEF and netlist, and
  ``check.tcl`` checks the final database against revision A.

Each stage writes ``reports/STAGE.eco`` with the cells added, moved, resized and removed, and fails if
more than 1,500 cells are added or moved or if any clock cell or clock net connection differs from
revision A. The route and the check fail on router or antenna violations, on setup slack under 27 ps
at SS on a path to or from the changed ports, on negative setup at SS or hold at FF anywhere, on a
pin out of place, order or status, and (the check) on a register clock arrival more than 5 ps from
revision A's.

The router moves wires of other nets to make way, clock wires among them (65 clock nets and an arrival
9.9 ps off on the revision A of run 47), and dont_touch does not stop it. The routing therefore holds
every clock wire as special wires while the router runs, with a blockage for the tree's double spacing
beside each segment on M4 and above that no kept signal wire crosses, as the pause's routing does
(``eco_route_held`` in ``flow/wqe_cache/eco.tcl``). Revision B adds a blockage one track wide beyond
each of those, left out on its own where a kept wire crosses it: at the double spacing alone, its host
read chains on M6 and M7 ran along the trunks of the completion FIFO's gated tree and moved 40 arrivals
by up to 6.2 ps (``runs/20_rare_consumer.rst``). No clock net is rewired, and the arrivals stay within
3.6 ps of revision A's (run 52); ``reports/eco_final.clocks`` lists any rewired net.

Sign-off
--------

``signoff/wqe_cache_rev_b.toml`` holds revision B to the budgets of
``signoff/wqe_cache_rev_b.limits.toml``, which come ahead of revision A's limits, and freezes the clock
tree, outline, logic and pins of revision A's final DEF, except the moved host read pins. Its goal
bounds the added and moved cells at 1,500. ``make equivalence-wqe_cache_rev_b`` proves the ECO netlist
equal to the RTL with the partitions as black boxes, and ``make signoff`` builds and signs off revision
B after revision A.

Revisions A1 and B1
===================

Revisions A1 and B1 add the host read pause of ``doc/interface.rst`` to revisions A and B as a
functional ECO on each released top: A1 on revision A's final database, B1 on revision B's. Revisions A
and B stay as released, and ``make`` still builds them from their own RTL and scripts.

The RTL difference
------------------

``pause.patch`` is applied by ``make pause-source`` to a copy of ``rtl/``, ``tb/``, ``model/`` and
``design.json`` in ``build/pause/source``, and ``build/pause/design.json`` names the copied files. The
RTL changes three files:

* ``wqe_regs.sv``: ``CTRL`` at word 0xC with ``PAUSE_RD``, written in the decode cycle of a global
  write and cleared by the host read port's reset; ``STATUS[1]`` = ``PAUSE_RD`` and not
  ``rdreq_valid``; ``ID`` 0x5143_0002.
* ``wqe_west_ports.sv``: the flag ``rdreq_held`` for a read in the pin register held back by the pause,
  and the pause in the next state of ``rdreq_valid``, ``rdreq_held`` and ``fetch_rdreq_ready``. The
  address and skid registers load as before.
* ``wqe_cache.sv``: the wiring between them.

The bench and model changes are listed below with the runs.

The ECO
-------

``make final-wqe_cache_rev_a1`` and ``make final-wqe_cache_rev_b1`` copy their base's final database to
``build/wqe_cache_REVISION/start`` and run the stages in ``flow/wqe_cache/eco_pause``, one set of
scripts for both:

* ``scripts/eco_cones.py`` compares the base's final netlist with the patched RTL's synthesis
  (``build/pause/wqe_cache/1_synth.v``). Both are simulated on the same 5,120 patterns, with every
  register, input port and partition output a variable drawn at rates from 1% to 99%, so that wide
  decodes are exercised. A register whose next state differs, or that only the synthesis has, is
  changed. Its fan-in cone is taken from the synthesis, and every net of it whose values match a net of
  the base, with the same variables, is taken from the base. For a changed register the copy in its own
  base cone nearest its data pin comes first, where the logic it replaces tapped the signal. A new
  register takes the copy that any changed register's cone carries nearest that register's data pin, so
  that both tap the signal at one net. Otherwise the earliest copy by logic depth and distance is taken.
  The patch lists the new cells, their connections and the moved data pins.
* ``patch.tcl`` records the base, adds the cells (a gate that alone feeds a register's data beside that
  register, the others at the center of the base cells they connect to), moves
  the changed registers' data pins onto them and removes the base gates that then drive nothing. Each
  new register joins the clock leaf and scan chain of a register beside it: ``rdreq_held`` beside
  ``rdreq_valid``, ahead of it in its chain, and ``pause_rd`` beside ``done_rdata[0]``. Only new cells
  are legalized, with every base cell locked.
* ``repair.tcl`` first hangs every new load of a base net that does not sit at one of its base pins on a
  tap buffer beside its driver, which keeps its BUFx2 size, then buffers and sizes the new paths on
  estimated wires with every base gate and base net held: no base gate is sized or moved and no base net is buffered again, since that
  changes the base paths and has the nets into a sized gate routed again (revision B1's ``_18497_`` and
  ``rebuffer7655``, ``runs/13_pause.rst``). New nets over 150 um go on M6 and M7.
* ``route.tcl`` routes the touched nets again and repairs once more on extracted wires, setup and then
  hold to 20 ps. A base net that only gains loads, or loses those of removed cells, keeps its routed
  wire, and the router joins the new pins to it; the new cells on such nets keep their size in that
  repair and may change only their threshold voltage, which changes no pin. On the routed database, an
  input port whose hold slack at FF is more than 2 ps under its base's (``reports/base.port_hold``,
  written by ``patch.tcl``) takes the new cells on its worst hold path back towards synthesis's threshold
  voltage, one flavor at a time, while their paths keep 15 ps of setup at SS: the repairs make new gates
  faster for their setup margins, and on a port's path that takes hold margin from the chip top. Then
  a port whose setup slack at SS is more than 2 ps under its base's (``reports/base.port_setup``) takes
  the gates on its worst path, base gates too, to the next faster threshold voltage, one at a time, where
  their hold paths keep 15 ps at FF and an input its hold within 2 ps of the base's: the new loads and
  wires beside the base's paths slow them although every base gate and net is held, and a flavor swap
  changes no pin. Before the router runs, every new net whose pins span more than 30 um takes twice the
  spacing of every layer, and the base nets on the paths from or to any port with less than 60 ps of
  setup at SS keep their wires: the router had laid the scan_in[18] route 2 to 3 um longer and new nets
  beside it, on SLVT buffers that no flavor step mends. The nets that the router's markers name are
  routed again, up to three times. Last, while the worst path through a new net, and then the worst path
  of the whole design, keeps less than 15 ps at SS, a gate on it slower than SLVT, base or new, takes the
  next faster flavor where its hold paths keep 15 ps at FF: on the layouts of run 52 the pause register's
  reset came from the west port's reset register through six base buffers, and the router's moves of base
  wires slowed a base path of B1 to -0.4 ps. While the router runs, every clock net that keeps its connections is held: its wire stands as special wires,
  with a routing blockage beside each segment on M4 and above of a net under the tree's double-spacing
  rule that no kept signal wire crosses, so that the router neither moves it nor lays a new signal wire
  nearer than the rule allows; afterwards the same wire is attached again. Only the two leaves that the
  new registers join are routed again. Held without the blockages the clock nets kept their wires but
  not their spacing, and with blockages over kept wires the router moved those wires off and the
  trunks lost coupling (``runs/15_victims.rst``, trial 47j).
* The floor rounds hold the revision's flat setup at SS to its own floor of 10 ps. Each round writes the
  routed top's netlist and DEF (``floor_write.tcl``), extracts it as flat timing does, and times it flat
  with the partitions' final netlists and parasitics (``floor.tcl``), since the partitions' views leave
  out the derates inside them and read the completion FIFO's chains into ``u_bank3`` 2 to 23 ps more
  optimistically. While an endpoint is under 12 ps, a gate of the top on its path takes the next faster
  threshold voltage, or where none gains, a buffer or inverter the next larger drive, whichever gains
  that endpoint the most without lowering the design's worst slack. ``floor_apply.tcl`` applies the
  changes where their hold paths keep 15 ps at FF, legalizes the cells of a new footprint with every
  other cell locked, and routes their nets again, at twice the spacing over 30 um; a net whose wire
  comes back more than 20% longer is routed again at the layers' own spacing, since on A1 of run 52 the
  rule sent the tap net of ``rdreq_ready``'s path round a detour (267 um against 178). A second and third
  round start from the last one's result and end the stage when they choose nothing. Those chains are
  the base's own: revision B reads 6.4 ps there, and the pause's new nets beside them took A1 from
  13.9 to 8.6 ps (run 48). The rounds also hold each bus's worst port to its base: before the first
  round the base is timed flat in the same way (``reports/floor.port_base``), and a bus whose worst
  port reads more than 4 ps of setup under the base's worst port of that bus takes the same steps on
  that port's path. The ECO's timing on the partitions' views had read no such loss where flat timing
  read 14.7 ps on A1's scan outputs and 28.1 ps on B1's ``rdreq_ready`` (run 51). A fast buffer steps
  to the next fast one (BUFx6f to BUFx12f), since on those scan chains a BUFx8 or BUFx10 was slower.
* ``flow/scripts/final.tcl`` fills the rows and writes the database, DEF and netlist, and ``check.tcl``
  checks the final database against the base.

Each stage fails past 300 cells added or moved or on any change to the clock network other than the new
registers' clock pins on their leaves. The route and the check fail on router or antenna violations, on
negative setup at SS or hold at FF, on a pin that moved, and (the check) on a register clock arrival more
than 5 ps from the base's. ``make equivalence-wqe_cache_rev_a1`` and ``-rev_b1`` prove each ECO netlist
equal to the patched RTL with the partitions as black boxes.

Cells, places and paths
-----------------------

Revision A1 adds 129 cells and moves none, and B1 adds 170 and moves 2; 26 (A1) and 94 (B1) cells take
a faster threshold voltage or a larger drive, and 13 base gates that drove only the replaced logic are
removed (run 52, ``runs/20_rare_consumer.rst``). ``runs/wqe_cache_rev_a1_eco.png`` and
``runs/wqe_cache_rev_b1_eco.png`` (``make pause-pictures``) mark them on each top. The new registers stand
beside the registers whose leaves they join: ``pause_rd`` beside ``done_rdata[0]`` in the register block
above the fetch partition, ``rdreq_held`` beside ``rdreq_valid`` near the fetch partition's south edge,
where the host read port's registers stand. A new gate whose output alone feeds a register's data stands
beside that register, and the other new gates at the center of their neighbours, so the port logic sits
beside the host read port registers and the register logic beside the register block. New nets over
150 um go on M6 and M7; the pause from the register block to the host read port,
about 320 um, is buffered by the repair against the slew and capacitance limits. The new nets over 30 um
(53 on A1 and 78 on B1 in run 52) take twice the spacing of every layer, and the other new nets take the
layers the router gives them. Every new load of a base net that does not sit at one of that net's pins
hangs on a tap buffer beside the base driver, 51 in all, and each tap keeps its BUFx2 size while
the repair buffers its own net; the base wires of the nets that only gain or lose loads are kept.

The paths, flat on the final layouts at SS (setup) and FF (hold), each group's worst, with each
revision's own constraints (``make pause-paths`` on the layouts of run 52):

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11 11 11

   * - Paths
     - A setup
     - A1 setup
     - A hold
     - A1 hold
     - B setup
     - B1 setup
     - B hold
     - B1 hold
   * - ``CTRL`` write to ``PAUSE_RD``
     - 
     - 19.1 ps
     - 
     - 39.7 ps
     - 
     - 33.0 ps
     - 
     - 34.1 ps
   * - ``PAUSE_RD`` to the host read port registers
     - 
     - 517.3 ps
     - 
     - 127.7 ps
     - 
     - 457.8 ps
     - 
     - 125.0 ps
   * - ``PAUSE_RD`` to the read data
     - 
     - 407.2 ps
     - 
     - 113.0 ps
     - 
     - 263.7 ps
     - 
     - 110.7 ps
   * - Next state of ``rdreq_valid``, ``rdreq_held``, ``fetch_rdreq_ready``
     - 227.8 ps
     - 44.9 ps
     - 42.7 ps
     - 34.3 ps
     - 225.0 ps
     - 59.4 ps
     - 45.5 ps
     - 29.0 ps
   * - Read data bits 0 and 1
     - 337.1 ps
     - 329.3 ps
     - 39.2 ps
     - 39.0 ps
     - 337.1 ps
     - 213.4 ps
     - 39.2 ps
     - 38.9 ps
   * - From ``rdreq_ready``
     - 29.7 ps
     - 36.5 ps
     - 42.7 ps
     - 82.1 ps
     - 56.1 ps
     - 59.4 ps
     - 60.0 ps
     - 91.8 ps

Counted from the base's reference registers, as the 5 ps bound is judged (``doc/margins.rst``), A1 loses
at most 1.1 ps (``db_ready``'s setup) and B1 1.2 ps (the host read outputs' setup) on these layouts.

Changes to the bench and model
------------------------------

The patch changes these existing runs and files, and nothing else in them:

* ``test=ahb`` writes all ones to 0x0034 and reads 0 back, where it used 0x0030, which is now ``CTRL``.
* The model's ``ID_VALUE`` and the four-state bench expect 0x5143_0002.
* ``design.json`` keeps its twelve runs, sign-off's most, and seven of them take a pause test after their
  own tests: ``pause_set`` (rotate), ``pause_clear`` (one_line), ``pause_long`` (stream), ``pause_drain``
  (starve), ``pause_registers`` and ``pause_ahb_reset`` (ahb), ``pause_core_reset`` and
  ``pause_first_access`` (core_reset), and ``pause_flush`` (reconfig).
* A monitor of the pause rule runs in every run. The model takes each ``CTRL`` write at its start and its
  completion, and counts a line as surely fetched only from a read formed before the pause.

``STATUS`` reads of the old runs are unchanged, since bit 1 is 0 whenever ``PAUSE_RD`` is 0. Every old run
keeps its figures (13.10 bytes per cycle in the sign-off workload run, 1.00 hit lines per cycle, latency 7 on every
request). Each new test fails on revision A's RTL: ``pause_registers`` on the ``ID``, ``pause_set`` on
``STATUS``, and the other seven on a read presented while ``PAUSE_RD`` is set.

The bench sees only the ports, so it cannot see the core edge at which ``CTRL`` changes. ``pause_set`` and
``pause_clear`` sweep the write against the traffic instead, and a probe run once in both simulators, not
kept, showed the sweeps reaching a held pin register with a full skid entry, a skid entry draining as the
pause takes effect, a take with the pin register free, and a take into the skid entry at the clear. Some
of these are reached only one to five times.
