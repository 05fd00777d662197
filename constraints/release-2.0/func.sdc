# CLOCKS
set core_period 1000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# MODE
# Functional mode holds the scan muxes and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers drive the resets in functional mode.
set_case_analysis 0 [get_ports test_mode]

source constraints/common.sdc

# SCAN PORTS
# Every scan input and output passes an AND gate with scan_en at the stitch, so with scan_en held
# low they carry a constant and have no timed path in this mode.
