source tests/cases/chip_top/chip_top_func.sdc

# The consume request's valid bit loses its budget.
unset_input_delay -clock clk_neighbor [get_ports cons_valid]
