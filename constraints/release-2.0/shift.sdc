# CLOCKS
# Crossings keep the functional core period as their bound.
set core_period 1000
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# MODE
# Shift mode selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers with the reset pins.
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc
