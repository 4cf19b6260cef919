source constraints/wqe_cache_func.sdc

# REVISION B PORT BUDGETS
# The DMA engine takes 550 ps of the cycle on the completion inputs and the host read request outputs.
# The read ready input and the completion credit output keep their revision A budgets.
set_input_delay {*}$core -max 550 $completion_inputs
set_input_delay {*}$core -min 0 $completion_inputs
set_output_delay {*}$core -max 550 $read_outputs
set_output_delay {*}$core -min 0 $read_outputs
