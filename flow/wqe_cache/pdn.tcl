# CORE GRID
# M1 and M2 rails under the top's rows, M5 and M6 straps, and an M7 mesh over the whole core. Over the
# partitions the M6 straps land on each partition's M5 straps. The straps end at the core edge, since
# the ports on M4 to M7 are placed before the grid: M6 straps drawn out to the die edge ran over the
# completion pins on the west edge and shorted them.
define_pdn_grid -name core -voltage_domains CORE -pins {M7}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 8.64 -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 stands closer than the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# PARTITION GRID
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {wqe_bank wqe_fetch} \
  -orient {R0 R180 MX MY} -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid partitions -layers {M5 M6}
