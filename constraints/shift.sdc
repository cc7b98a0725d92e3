# hint_mapper scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]

# The tester's 100 MHz shift clock reaches both clock ports, so s_axi_aclk is the same
# clock as clk, taken at its own port.
create_generated_clock -name s_axi_aclk -source [get_ports clk] -divide_by 1 [get_ports s_axi_aclk]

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
# Shift mode: every scan flop takes its scan input, and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival s_axi_aclk]

# Core ports
# Chain 15 holds the s_axi_aclk registers, so its ports count from that clock.
set core_inputs [get_ports {rst_n rec_valid rec_data hint_ready scan_en test_mode}]
set core_outputs [get_ports {rec_ready hint_valid hint_data}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# AXI4-Lite and chain 15
set axi_inputs [get_ports {
    s_axi_aresetn
    s_axi_awvalid s_axi_awaddr s_axi_awprot
    s_axi_wvalid s_axi_wdata s_axi_wstrb
    s_axi_bready
    s_axi_arvalid s_axi_araddr s_axi_arprot
    s_axi_rready
    scan_in[15]
}]
set axi_outputs [get_ports {
    s_axi_awready s_axi_wready
    s_axi_bvalid s_axi_bresp
    s_axi_arready
    s_axi_rvalid s_axi_rdata s_axi_rresp
    scan_out[15]
}]
set_input_delay {*}$axi_clock -max 4000 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 4000 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs
