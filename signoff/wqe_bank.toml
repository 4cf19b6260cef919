include = "signoff/wqe_bank.limits.toml"
design = "designs/wqe_bank.json"

[files]
synth = "build/wqe_bank/1_synth.v"
def = "build/wqe_bank/final/wqe_bank.def"
gds = "build/wqe_bank/final/wqe_bank.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/wqe_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wqe_bank_shift.sdc"]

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

# PARTITION PORT BUDGETS
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# TEST
[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "scan enable is held low in functional operation and high while the chains shift, and changes only between the two"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"
