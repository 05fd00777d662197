# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x34}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# CLOCK clk
set core [at_mean_arrival clk]

# west: events, commands and responses
set west_inputs [get_ports {its_evt_valid its_evt_data[*] its_cmd_valid its_cmd_data[*] its_rsp_ready}]
set west_outputs [get_ports {its_evt_ready its_cmd_ready its_rsp_valid its_rsp_data[*]}]
set_input_delay {*}$core -max 450 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 450 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# east: virtual interrupts and doorbells
set east_inputs [get_ports {rd_virq_ready rd_db_ready}]
set east_outputs [get_ports {rd_virq_valid rd_virq_data[*] rd_db_valid rd_db_data[*]}]
set_input_delay {*}$core -max 680 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max 680 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# south: AXI4 master
set south_inputs [get_ports {axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid axi_arready
    axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set south_outputs [get_ports {axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awvalid
    axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready axi_arid[*] axi_araddr[*] axi_arlen[*]
    axi_arsize[*] axi_arburst[*] axi_arvalid axi_rready}]
set_input_delay {*}$core -max 560 $south_inputs
set_input_delay {*}$core -min 0 $south_inputs
set_output_delay {*}$core -max 560 $south_outputs
set_output_delay {*}$core -min 0 $south_outputs

# north: test controls and the chains on clk
set test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4500 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 4500 $test_outputs
set_output_delay {*}$core -min 0 $test_outputs

# CLOCK clk_ring
set ring [at_mean_arrival clk_ring]

# north: register ring and the chain on clk_ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame scan_in[7]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame scan_out[7]}]
set_input_delay {*}$ring -max 4500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# CROSSINGS AND RESETS
# clk and clk_ring are asynchronous. Every crossing goes through a two-flop synchronizer or a held
# request/acknowledge word, so the launch is bounded to one core period (core_period, set by the
# mode file) and hold does not apply.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]

# The reset pins assert asynchronously and are released through the reset synchronizers, so they
# are bounded to one core period and have no hold relation to either clock.
set reset_inputs [get_ports {rst_n rst_por_n rst_ring_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# Asynchronous reset pins have no hold relation to either clock.
set_false_path -hold -from $reset_inputs
