# PINS
# The host read pins take the span and order that revision B's pin file gives their group, read from
# that file alone.
set moved_pins {rdreq_*}
set moved_pin_file flow/wqe_cache/pins_rev_b.tcl

# REPAIR SCOPE
# Only the paths between these ports and their first registers or partition pins may change: the ports of
# the new budgets and the moved ones.
set eco_ports {cpl_valid cpl_tag* cpl_beat* cpl_data* rdreq_*}

# PORT BRANCHES
# Each moved output is driven by a chain of its own from its register: an inverter or buffer and a driver
# beside the register, a repeater about every branch_spacing microns up the west strip, and a buffer at the
# pin, with the long nets on the upper layers. Revision A's paths from these registers turn through
# inverters in the center channel, about 100 um east, that also drive the registers' own enables. Loads of
# the register farther than branch_reach microns go onto a buffer of their own beside it. A moved input's
# buffer goes to its pin at a higher drive, and the buffers behind it go, so that it drives the first gate
# over the bank partition on the upper layers; round the partition the wire was about 80 um longer.
set branch_inverter INVx2_ASAP7_75t_L
set branch_first_buffer BUFx2_ASAP7_75t_L
set branch_buffer BUFx6f_ASAP7_75t_L
set branch_port_buffer BUFx4_ASAP7_75t_L
set branch_isolation_buffer BUFx2_ASAP7_75t_L
set branch_input_buffer BUFx12f_ASAP7_75t_SL
set branch_spacing 120
set branch_reach 15
set branch_layers M6-M7

# MARGINS
# Setup is repaired on estimated wires with revision A's routed margin in hand, since sign-off reads long
# repeater chains slower than the router's extraction, and again on extracted wires with a little more.
# Hold keeps revision A's routed margin.
set eco_setup_margin 35
set eco_hold_margin 20
set eco_routed_setup_margin 40
set eco_routed_hold_margin 20
# On revision B of run 47 the completion input cpl_data[504] kept 1.3 ps of hold on the router's
# extraction and missed by 0.6 ps at sign-off.
set eco_port_hold_margin 6
# Percent of area that 1% of the period is worth to the repairs. At the default of 1.2 the setup repair
# took back every step on the port paths, since the worst path lies outside its scope, and area counts
# for little in an ECO of a few hundred cells.
set eco_area_per_period 30
# Paths outside the scope that miss at SS on the routed design, the long chains from the completion
# buffer to the bank partitions among them, are sized up toward this slack, in at most so many passes.
set eco_size_target 15
set eco_size_passes 20

# CHECKS
# On the router's extraction, the paths to and from the ECO ports must keep this much setup slack at SS,
# which covers the 27 ps by which sign-off reads long repeater chains slower, and no hold slack may be
# negative. A register's clock arrival may differ from revision A's by this much at SS and at FF, a fifth
# of the tree's skew bound. The router moves some clock wires to make way and new wires run beside
# others, and in two ECO runs on revision A's final that moved arrivals by 3.2 and 4.1 ps.
set eco_port_setup_floor 27
set eco_clock_tolerance 5.0

# The host read chains run on M6 and M7 beside the trunks of the completion FIFO's gated trees. At the
# trunks' own double spacing, 88 um of one chain beside one trunk and others beside the levels under it
# moved 40 registers' clock arrivals by 5.6 to 6.2 ps, so new wires keep one more track off them.
set eco_clock_keepout_pitches 1

# LIMITS
set eco_instance_limit 1500
