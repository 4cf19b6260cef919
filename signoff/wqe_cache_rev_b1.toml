include = ["signoff/wqe_cache_rev_b.limits.toml", "signoff/wqe_cache.limits.toml"]
design = "build/pause/design.json"

# HARDENED PARTITIONS
[[macro]]
name = "wqe_bank"
lef = "build/wqe_bank/final/wqe_bank.lef"
gds = "build/wqe_bank/final/wqe_bank.gds"
lib = { slow = "build/wqe_bank/final/wqe_bank_ss.lib", typical = "build/wqe_bank/final/wqe_bank_tt.lib", fast = "build/wqe_bank/final/wqe_bank_ff.lib" }

[[macro]]
name = "wqe_fetch"
lef = "build/wqe_fetch/final/wqe_fetch.lef"
gds = "build/wqe_fetch/final/wqe_fetch.gds"
lib = { slow = "build/wqe_fetch/final/wqe_fetch_ss.lib", typical = "build/wqe_fetch/final/wqe_fetch_tt.lib", fast = "build/wqe_fetch/final/wqe_fetch_ff.lib" }

# Revision B1 is revision B with the host read pause, made as an ECO on revision B's final layout. Its RTL
# is the patched copy, and its reference netlist the synthesis of that copy.
[files]
synth = "build/pause/wqe_cache/1_synth.v"
def = "build/wqe_cache_rev_b1/final/wqe_cache.def"
gds = "build/wqe_cache_rev_b1/final/wqe_cache.gds"

# MODES
[vars]
func_sdc = "constraints/wqe_cache_rev_b_func.sdc"

[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wqe_cache_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["model/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["model/fakeram7_64x28.v"]

# ECO
# Revision B1 changes revision B's final layout in place, which make copies to the start folder.
[frozen]
start = "build/wqe_cache_rev_b1/start/wqe_cache.def"
keep = ["clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["u_regs.pause_rd$_DFFE_PP_", "u_west.rdreq_held$_DFFE_PP_"]
reason = "the two new registers of the pause join existing clock leaves, beside the register block's read data and beside rdreq_valid, as the clock tree's only change"

# At most 300 cells added or moved against revision B's final.
[[goal]]
figure = "pause_cells_added_moved"
value = "cells_added + cells_moved"
max = 300

# SCAN AND SHIFT PORT BUDGETS
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, synchronized by two flops in the core clock"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "asynchronous AHB reset pin, synchronized by two flops in the AHB clock"

[[crossing]]
scheme = "static"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "the tester holds both reset pins inactive while the chains shift, and test mode takes them around the synchronizers"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test controls are held for the whole of a mode and change only between modes"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req"]
reason = "AHB access request, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.ack", "u_ahb_bridge.active"]
reason = "acknowledge and busy level of the access, returned to the AHB clock"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.req_addr", "u_ahb_slave.req_write", "u_ahb_slave.req_wdata"]
reason = "address, direction and write data stay stable from before the request rises until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.resp_rdata", "u_ahb_bridge.resp_error"]
reason = "read data and error stay stable while the acknowledge is high, and the slave takes them only then"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot", "ahb_trans[0]"]
reason = "the AHB-Lite slave serves every transfer as a single one and ignores its protection, so HBURST and HPROT are not read, and HTRANS[1] alone tells a transfer from IDLE and BUSY"
