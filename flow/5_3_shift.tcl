# Hold and removal repair in scan shift mode, after the functional repair
source flow/common.tcl
source $platform/liberty_suppressions.tcl
set reports $flow_dir/reports
file mkdir $reports

load_stage $flow_dir/5_2_cts.odb $::env(CTS_CORNERS)
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement

# Shift timing before repair
set timing $reports/5_3_shift_timing.rpt
report_worst_slack -min -digits 1 > $timing
report_checks -path_delay min -group_path_count 5 -format end >> $timing

# With test_mode high the reset synchronizers are bypassed, so each reset
# port reaches its domain's registers within one shift cycle and gets a
# removal check. Hold repair covers removal as well.
for {set round 0} {$round < 3} {incr round} {
  repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
  if {[sta::worst_slack_cmd min] >= 0.0} {
    break
  }
}
global_connect
detailed_placement
check_placement
estimate_parasitics -placement

set report [open $timing a]
puts $report "After repair"
close $report
report_worst_slack -min -digits 1 >> $timing
report_worst_slack -max -digits 1 >> $timing
report_checks -path_delay min -group_path_count 5 -format end >> $timing
report_checks -path_delay min -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $timing
save_stage 5_cts
