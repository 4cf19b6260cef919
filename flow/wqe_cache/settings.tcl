set top wqe_cache
set macro_masters {}

# PARTITION VIEWS
# Every stage reads the partitions' hand-off views, so that the floorplan is made for the blocks that the GDS
# takes in. A stage that times one corner reads the SS views.
set partitions {wqe_bank wqe_fetch}
set partition_lefs [lmap partition $partitions { file join $::env(BUILD) $partition final $partition.lef }]
set partition_corner_liberty {}
foreach corner {ss tt ff} {
  dict set partition_corner_liberty $corner \
    [lmap partition $partitions { file join $::env(BUILD) $partition final ${partition}_$corner.lib }]
}
set partition_liberty [dict get $partition_corner_liberty ss]

# FLOORPLAN
# Banks in two columns of two around the center column, which holds the fetch partition at mid-height.
# The outline follows the partitions' abstracts. Across: 6 um port strips west and east, two bank columns of
# 88.9 um and the 82.2 um fetch with a 12 um channel on each side, 300 um with the margins. Up: 1.3 times
# that, 390 um. The bank stack (two 182.5 um banks and a 12 um channel) leaves strips of about 4 um north
# and south, and the 292 um fetch leaves about 47 um above it (bus slave, registers) and below it
# (completion buffer, merge).
set core_margin 2.16
set west_strip 6.0
set east_strip 6.0
set channel 12.0
set aspect 1.3
set macro_halo 2.16
set utilization_target 0.0
set utilization_band 1.0

# ECO REGION
# The southern quarter of the west strip holds spare cells, so that the revision B pins, their buffers
# and new flops fit without new clock cells. Global placement keeps other cells to a fifth of its area.
set spare_cells {
  NAND2x1_ASAP7_75t_L 16
  NOR2x1_ASAP7_75t_L 16
  INVx2_ASAP7_75t_L 16
  BUFx4_ASAP7_75t_L 16
  AO22x1_ASAP7_75t_L 8
  DFFHQNx1_ASAP7_75t_L 16
}
set eco_density 20

# Lower left and upper right corner of the ECO region, in microns.
proc eco_region {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x [expr {[$core xMin] / double($dbu)}]
  set y [expr {[$core yMin] / double($dbu)}]
  list $x $y [expr {$x + $::west_strip}] [expr {$y + [$core dy] / 4.0 / $dbu}]
}

# PINS
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_sides {
  db_* left
  rdreq_* left
  cpl_* left
  cons_* right
  desc_* right
  ahb_* top
  hclk top
  hresetn top
  * bottom
}

# POWER GRID
set grid_script flow/wqe_cache/pdn.tcl

# SCAN
set scan_chains {clk {19 20 21 22 23 24 25 26} hclk {27}}
set partition_scan_bits {u_bank0 0 u_bank1 3 u_bank2 6 u_bank3 9 u_fetch 12}
set scan_chain_limit 1200
set synchronizer_first_stage {*.stage1*}

# PLACEMENT
set place_density 0.55

# TIMING REPAIR
# Limits are repaired with the test controls switching, since sign-off checks them in every mode: under
# the functional case analysis the scan enable tree to the clock gates reached 850 ps of slew. Every
# repair keeps the port buffers.
set switching_ports {scan_en test_mode}
set keep_port_buffers 1
# The test control nets are repaired apart behind the clock tree, on the layers where they run.
set control_wire_layers {M2 M3}
set control_slew_margin 40
# The routed repair leaves the nets of ports under case analysis as they are, and two test control nets
# that routing took round the fetch partition came out at 348 ps against the limit of 320, so it buffers
# them too. Sign-off reads long repeater chains across the die up to 27 ps slower for setup than the
# routed stage's own extraction, so the routed repair keeps 35 ps of setup in hand.
set routed_design_options {-case_ports}
set routed_setup_margin 35
# The port delays count from the mean clock arrival at the registers. Taken on the estimated wires, that
# mean came 8 ps later than on the extracted ones, and the routed stage read hold from the scan inputs
# 8 ps better than sign-off, so the constraints are read again once the wires are extracted. The router's
# extraction still reads that path 4 ps better than sign-off's, and the repair keeps 20 ps of hold in hand.
set routed_constraints_extracted 1
set routed_hold_margin 20

# PARASITICS
# Long top nets cross the partitions on M6 and M7 and the channels on M4 and M5, so
# M2 and M3 would overprice them.
set signal_wire_layers {M4 M5}
set clock_wire_layer M5

# CLOCK TREE
# Skew from the earliest to the latest register of clk over the top and the partitions, at SS and at FF,
# and the most trim buffers ahead of one partition clock pin.
set hierarchy_skew_limit 100
set trim_buffer_limit 6

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7

