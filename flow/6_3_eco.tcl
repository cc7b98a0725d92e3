# Timing ECO on the routed database: repair against extracted parasitics,
# legalize only what changed, and route the touched nets again
source flow/common.tcl
set_thread_count $::env(ROUTE_THREADS)
source $platform/liberty_suppressions.tcl
set reports $flow_dir/reports
file mkdir $reports

load_stage $flow_dir/6_2_route.odb $::env(CTS_CORNERS)
set block [ord::get_db_block]
remove_fillers
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_derates
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use $::env(DONT_USE)

foreach corner $::env(CTS_CORNERS) {
  read_spef -corner $corner $flow_dir/6_2_route.spef
}
set timing $reports/6_3_eco_timing.rpt
report_worst_slack -max -digits 1 > $timing
report_worst_slack -min -digits 1 >> $timing
report_tns -digits 1 >> $timing
report_checks -path_delay max -group_path_count 5 -format end >> $timing
report_checks -path_delay min -group_path_count 5 -format end >> $timing

# With ECO_REPAIR = 0 the stage only reports the routed timing and passes
# the routed database on.
if {!$::env(ECO_REPAIR)} {
  save_stage 6_3_eco
  exit
}

# Cells as routed: master and place of each, to find what the repair changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
  -max_utilization $::env(MAX_UTILIZATION)
set test_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $test_inputs
for {set round 0} {$round < 3} {incr round} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
  if {[sta::worst_slack_cmd min] >= 0.0} {
    break
  }
}
set_case_analysis 0 $test_inputs

# Only new and resized cells move in legalization: every cell that the
# repair left alone is locked around it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Wires of every net on a new, resized or moved cell are removed, so that
# the incremental routes below rebuild them.
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  incr changed_cells
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $changed_cells cells new, resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/6_3_eco_congestion.rpt

detailed_route -output_drc $reports/6_3_eco_drc.rpt \
  -droute_end_iter $::env(DRT_ITERATIONS) -verbose 1
if {![design_is_routed]} {
  utl::error FLW 62 "the design has unrouted nets after the ECO"
}
save_stage 6_3_eco
