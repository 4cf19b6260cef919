kind = "block"
kit = "asap7"
cells = 24000

# REVISION B PORT BUDGETS
# The DMA engine takes 550 ps on the completion inputs and the host read request outputs. These entries
# come ahead of revision A's, so they bind on these ports; cpl_credit and rdreq_ready keep revision A's.
[[timing.port]]
name = ["cpl_valid", "cpl_tag*", "cpl_beat*", "cpl_data*"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["rdreq_valid", "rdreq_addr*", "rdreq_tag*"]
modes = ["func"]
output_ns = [0.0, 0.55]

# ECO
# At most 1,500 cells added or moved against revision A's final.
[[goal]]
figure = "eco_cells_added_moved"
value = "cells_added + cells_moved"
max = 1500
