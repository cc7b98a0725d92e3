# hint_mapper functional mode (ps, fF)

# Clocks
create_clock -name clk -period 943 [get_ports clk]

# s_axi_aclk is clk divided by two outside the block with rising edges aligned, so it is
# a clock generated from clk at its own port and every path between the two is timed.
create_generated_clock -name s_axi_aclk -source [get_ports clk] -divide_by 2 [get_ports s_axi_aclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The integration may skew the two clock ports by up to 20 ps either way, which the
# paths between the clocks take as extra uncertainty in both directions.
set_clock_uncertainty -setup 50 -from [get_clocks clk] -to [get_clocks s_axi_aclk]
set_clock_uncertainty -setup 50 -from [get_clocks s_axi_aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks s_axi_aclk]
set_clock_uncertainty -hold 28 -from [get_clocks s_axi_aclk] -to [get_clocks clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM models have a typical view only, so their own delays get twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Test inputs
# Scan shift and the reset synchronizer bypass are off in functional use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival s_axi_aclk]

# Block records from the abutting decoder
set_input_delay {*}$core_clock -max 380 [get_ports {rec_valid rec_data}]
set_input_delay {*}$core_clock -min 0 [get_ports {rec_valid rec_data}]
set_output_delay {*}$core_clock -max 380 [get_ports rec_ready]
set_output_delay {*}$core_clock -min 0 [get_ports rec_ready]

# Hint records to the encoder across the channel
set_input_delay {*}$core_clock -max 470 [get_ports hint_ready]
set_input_delay {*}$core_clock -min 0 [get_ports hint_ready]
set_output_delay {*}$core_clock -max 470 [get_ports {hint_valid hint_data}]
set_output_delay {*}$core_clock -min 0 [get_ports {hint_valid hint_data}]

# AXI4-Lite
set axi_inputs [get_ports {
    s_axi_awvalid s_axi_awaddr s_axi_awprot
    s_axi_wvalid s_axi_wdata s_axi_wstrb
    s_axi_bready
    s_axi_arvalid s_axi_araddr s_axi_arprot
    s_axi_rready
}]
set axi_outputs [get_ports {
    s_axi_awready s_axi_wready
    s_axi_bvalid s_axi_bresp
    s_axi_arready
    s_axi_rvalid s_axi_rdata s_axi_rresp
}]
set_input_delay {*}$axi_clock -max 850 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 850 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# Test ports
# Chain 15 holds the s_axi_aclk registers, so its ports count from that clock.
set core_test_inputs [get_ports {scan_en test_mode}]
set core_test_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_test_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_test_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 470 $core_test_inputs
set_input_delay {*}$core_clock -min 0 $core_test_inputs
set_output_delay {*}$core_clock -max 470 $core_test_outputs
set_output_delay {*}$core_clock -min 0 $core_test_outputs
set_input_delay {*}$axi_clock -max 470 [get_ports {scan_in[15]}]
set_input_delay {*}$axi_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_clock -max 470 [get_ports {scan_out[15]}]
set_output_delay {*}$axi_clock -min 0 [get_ports {scan_out[15]}]

# Resets
# Both resets are asynchronous. With test_mode low each reaches only the flops of the reset_sync
# chains of its own domain (rst_n two: the core's and the hint port's), so it has no removal check, and its delay is bounded to 1886 ps (two clk periods,
# one s_axi_aclk period), well inside a minimum length of four edges. The bound counts from the
# port's input delay, which follows the mean register clock arrival once the tree is built.
set_input_delay {*}$core_clock -max 470 [get_ports rst_n]
set_max_delay 1886 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$axi_clock -max 850 [get_ports s_axi_aresetn]
set_max_delay 1886 -ignore_clock_latency -from [get_ports s_axi_aresetn]
set_false_path -hold -from [get_ports s_axi_aresetn]
