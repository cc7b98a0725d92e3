###############################################################################
# Created by write_sdc
###############################################################################
current_design hint_mapper
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 943.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 851.2000 -clock [get_clocks {s_axi_aclk}] -add_delay -max [get_ports {s_axi_aresetn}]
set_input_delay 471.2000 -clock [get_clocks {clk}] -add_delay -max [get_ports {rst_n}]
set_false_path -hold\
    -from [list [get_ports {rst_n}]\
           [get_ports {s_axi_aresetn}]]
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {rst_n}]\
           [get_ports {s_axi_aresetn}]] 1886.0000
###############################################################################
# Environment
###############################################################################
set_load -pin_load 10.0000 [get_ports {hint_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_n}]
