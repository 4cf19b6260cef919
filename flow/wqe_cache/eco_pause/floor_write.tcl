set corners {ss}
source flow/scripts/load.tcl
read_db $results/$::env(INPUT)

# The routed top's netlist, and its DEF for the open extractor, which flat timing's parasitics come from:
# this router's own extraction has no cut resistance and read the chains from the completion FIFO into
# u_bank3 about 10 ps faster.
file mkdir $results/floor
write_verilog $results/floor/wqe_cache.v
write_def $results/floor/wqe_cache.def
