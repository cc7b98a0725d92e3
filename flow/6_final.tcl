# Fill, final database, DEF for the GDS stream, and the final reports
source flow/common.tcl
source flow/extraction.tcl
source $platform/liberty_suppressions.tcl
set reports $flow_dir/reports
file mkdir $reports

# FINAL_INPUT names the routed stage, FINAL_NAME the filled and extracted
# database (6_final, or the first ECO round's 6_4_eco_final when a second
# round follows)
set name $::env(FINAL_NAME)
load_stage $flow_dir/$::env(FINAL_INPUT).odb $::env(CTS_CORNERS)
set block [ord::get_db_block]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Supply pins from the M7 straps alone (flow/supply_pins.tcl)
source flow/supply_pins.tcl
supply_pins_on_layer $::env(SUPPLY_PIN_LAYER)

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage $name
write_def $flow_dir/$name.def
write_verilog $flow_dir/$name.v

set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_derates
set_propagated_clock [all_clocks]

# Extracted parasitics, read once for each corner, since the kit has one set
# of extraction rules
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/$name.spef
foreach corner $::env(CTS_CORNERS) {
  read_spef -corner $corner $flow_dir/$name.spef
}

set timing $reports/${name}_timing.rpt
report_worst_slack -max -digits 1 > $timing
report_worst_slack -min -digits 1 >> $timing
report_tns -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout >> $timing
report_checks -path_delay max -group_path_count 5 -format end >> $timing
report_checks -path_delay min -group_path_count 5 -format end >> $timing
utl::teeStringBegin
report_design_area
set area [utl::teeStringEnd]
set report [open $timing a]
puts $report $area
close $report

