# Scan order by clock leaf and timing repair against the tree
source flow/common.tcl
source $platform/liberty_suppressions.tcl
set reports $flow_dir/reports
file mkdir $reports

# The chains are stitched again in a session of their own, ahead of any
# timing: after the tree's buffer insertions in the same session, the
# parasitics estimate stopped on the changed nets (EST-0104).
load_stage $flow_dir/5_1_cts.odb $::env(CTS_CORNERS)
source $::env(SCAN_REORDER_TCL)

set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_derates
set_propagated_clock [all_clocks]
set_wire_parasitics
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement
source flow/clock_report.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Timing repair against the tree. Hold is repaired with a wide margin,
# because global routing was seen to take 40 to 60 ps from the hold slack
# that placement parasitics give, and hold repair with global-route
# parasitics ran for over half an hour.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 \
  -max_utilization $::env(MAX_UTILIZATION)

# scan_en is freed so that the shift paths into the scan inputs get their
# hold buffers too. Its own paths to the scan enables are left out: both
# sign-off modes hold it constant, and repairing them put hold buffers on
# the enable of every flop (-68 ps at u_ingest.fill_stat[1061]/SE).
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
set_false_path -from $scan_enable
# One call of the hold repair can stop early (RSZ-0064) with misses that a
# second call then clears, so it runs until none is left or three times.
for {set round 0} {$round < 3} {incr round} {
  repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
  if {[sta::worst_slack_cmd min] >= 0.0} {
    break
  }
}
set_case_analysis 0 $scan_enable
global_connect
detailed_placement
check_placement
estimate_parasitics -placement

# Reports at both corners
set timing $reports/5_cts_timing.rpt
report_arrivals "repaired"
report_worst_slack -max -digits 1 > $timing
report_worst_slack -min -digits 1 >> $timing
report_tns -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout >> $timing
report_checks -path_delay max -group_path_count 5 -format end >> $timing
report_checks -path_delay min -group_path_count 5 -format end >> $timing
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $timing
report_clock_skew -digits 1 >> $timing
utl::teeStringBegin
report_design_area
set area [utl::teeStringEnd]
set report [open $timing a]
puts $report $area
close $report
save_stage 5_2_cts
