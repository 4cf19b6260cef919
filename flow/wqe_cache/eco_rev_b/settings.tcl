# PINS
# The host read pins move to this span of the west edge, as fractions of the die height. Revision A's
# database keeps their group and its order, so they land in the same order.
set moved_pins {rdreq_*}
set moved_pin_span {0.04 0.22}

# REPAIR SCOPE
# Only the paths between these ports and their first registers or partition pins may change: the ports of
# the new budgets and the moved ones.
set eco_ports {cpl_valid cpl_tag* cpl_beat* cpl_data* rdreq_*}

# MARGINS
# Setup is repaired on estimated wires with revision A's routed margin in hand, since sign-off reads long
# repeater chains slower than the router's extraction, and again on extracted wires with a little more.
# Hold keeps revision A's routed margin.
set eco_setup_margin 35
set eco_hold_margin 20
set eco_routed_setup_margin 40

# LIMITS
set eco_instance_limit 1500
