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
  setup on the changed ports' paths and hold to 20 ps on the moved ports' paths. Paths elsewhere that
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

The router moves some clock wires to make way (54 and 56 clock nets in two runs on revision A's
final), and dont_touch does not stop it. Making the clock nets special during routing kept every clock
wire, but the router then ignored their non-default spacing at about 1,000 places, and the clock
arrival of completion buffer registers rose by 13 ps. The clock nets are therefore routed as usual,
the rewired ones are listed in ``reports/eco_final.clocks``, and the clock arrivals are held to
revision A's.

Sign-off
--------

``signoff/wqe_cache_rev_b.toml`` holds revision B to the budgets of
``signoff/wqe_cache_rev_b.limits.toml``, which come ahead of revision A's limits, and freezes the clock
tree, outline, logic and pins of revision A's final DEF, except the moved host read pins. Its goal
bounds the added and moved cells at 1,500. ``make equivalence-wqe_cache_rev_b`` proves the ECO netlist
equal to the RTL with the partitions as black boxes, and ``make signoff`` builds and signs off revision
B after revision A.
