# BASE
# Revision A1 starts from revision A's final top, revision B1 from revision B's. The patch comes from a
# comparison of the base's final netlist with the patched RTL's synthesis.
set eco_base_label $::env(BASE_LABEL)
set eco_patch $::env(PATCH)

# PATCH PLACES
# A new cell starts at the center of the base cells it connects to, and a cell that connects only to
# other new cells at the center of those, after this many rounds.
set patch_place_rounds 8

# REPAIR
# The new paths are buffered and sized with every base cell held, on estimated wires with the base's
# routed margins in hand, and again on extracted wires. New nets longer than patch_long_net microns are
# laid on the upper layers.
set eco_setup_margin 35
set eco_hold_margin 20
set eco_routed_setup_margin 30
set eco_routed_hold_margin 20
set eco_area_per_period 30
set patch_long_net 150
set patch_layers M6-M7
# New nets whose pins span more than this many microns take twice the spacing of every layer (route.tcl).
set eco_spaced_net 30
# New loads farther than tap_reach microns from every base pin of a base net hang on a tap buffer beside
# its driver, which keeps this size so that the base net sees one small input; the repair buffers the tap's
# own net (repair.tcl). With a reach of 10 um, two new gates 6 um beyond the pins of a net on the rdreq_ready
# path loaded it directly, and a tap sized up to BUFx4 for its 100 um wire loaded another, and A1 lost 11 ps
# of that port's setup. Measured from the box of the base pins instead, a new gate inside that box loaded
# the ready net after rebuffer7731 directly with its own wire (4.3 fF), and A1 lost 9.4 ps.
set tap_reach 0
set tap_buffer BUFx2_ASAP7_75t_SL
# On the routed database, an input port whose hold slack at FF is more than eco_port_hold_loss ps under the
# base's takes new cells on its hold path back towards synthesis's threshold voltage, where their paths
# keep eco_restore_setup_margin ps of setup at SS (route.tcl).
set eco_port_hold_loss 2
set eco_restore_setup_margin 15
# A port whose setup slack at SS is more than eco_port_setup_loss ps under the base's takes gates on
# its worst path to faster threshold voltages, at most eco_restore_limit of them, where their hold paths
# keep eco_restore_hold_margin ps at FF (route.tcl). Flat timing reads a few ps more loss than this timing
# with the partitions' views, so the step ends 3 ps inside the bound of 5.
set eco_port_setup_loss 2
set eco_restore_hold_margin 15
set eco_restore_limit 200

# SETUP FLOOR
# After routing, while flat timing at SS, on the same parasitics as the check, reads less than
# floor_setup_target ps on an endpoint, a gate of the top on its path takes a faster threshold voltage or
# a buffer a larger drive, at most floor_change_limit of them (floor.tcl). The check asks 10 ps; the
# rest covers the fill and the changed cells' nets routed again.
set floor_setup_target 12
set floor_change_limit 80
# A bus whose worst port reads more than floor_port_loss ps of setup under the base's worst port of that bus,
# on the same flat timing, takes the same steps on that port's path. The interface check allows 5 ps; the
# last 1 ps covers the fill and the nets routed again.
set floor_port_loss 4
# A net of a floor change routed at twice the spacing whose wire grows by more than this share, in percent,
# is routed again at the layers' own spacing (floor_apply.tcl).
set floor_detour 20

# GUARDED NETS
# While the router runs, the base nets on the paths from or to any port with less than eco_guard_slack ps
# of setup at SS, and the routed signal nets within eco_guard_gap microns of them on a layer, keep their
# wires where their connections are the base's (route.tcl).
set eco_guard_slack 60
set eco_guard_gap 0

# CHECKS
# A register's clock arrival may differ from the base's by this much at SS and at FF, as in revision B.
# Registers on a leaf that a new register joins, which takes its load and is routed again, are reported
# apart under the same bound. The router held no clock wire at first and moved some to make way for the
# new nets: with the new nets over 60 um on M6 and M7, which put 43 nets of revision B1 beside the trunk in
# the center column, the arrivals moved by up to 20 ps; with only those over 150 um there, by 3.4 to
# 5.6 ps. The routing stage now holds every clock wire but the joined leaves' (route.tcl).
set eco_clock_tolerance 5.0
set eco_joined_leaf_tolerance 5.0

# LIMITS
set eco_instance_limit 300
