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

* ``pins.tcl`` moves the host read pins to 0.04 to 0.22 of the die height on the west edge, in
  revision A's order, and takes their port buffers along. Every other pin is fixed while the pins are
  placed and is checked against revision A.
* ``repair.tcl`` buffers and sizes the paths between the changed ports and their registers on
  estimated wires. Everything else, the registers and the clock network are held with dont_touch and
  locked, and only new and changed cells are legalized.
* ``route.tcl`` takes up the wires of every net that is new or reaches a new, moved or resized cell,
  and routes them again around the wires that stay.
* ``flow/scripts/final.tcl`` fills the rows and writes the database, DEF and netlist, and
  ``check.tcl`` counts the final cells against revision A.

Each stage writes ``reports/STAGE.eco`` with the cells added, moved, resized and removed, and fails if
more than 1,500 cells are added or moved or if any clock cell or clock net differs from revision A.
Give make ``-o`` with revision A's final database and DEF, so that it reads them as they are.

Sign-off
--------

``signoff/wqe_cache_rev_b.toml`` holds revision B to the budgets of
``signoff/wqe_cache_rev_b.limits.toml``, which come ahead of revision A's limits, and freezes the clock
tree, outline, logic and pins of revision A's final DEF, except the moved host read pins. Its goal
bounds the added and moved cells at 1,500. ``make equivalence-wqe_cache_rev_b`` proves the ECO netlist
equal to the RTL with the partitions as black boxes.
