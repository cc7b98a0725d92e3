# Routed ECO, last resort: when the incremental route stopped, the block is
# routed again on its kept guides in a fresh session
source flow/common.tcl
set_thread_count $::env(ROUTE_THREADS)
set reports $flow_dir/reports
set eco $::env(ECO_NAME)
set timing $reports/${eco}_timing.rpt

if {![file exists $flow_dir/${eco}_unrouted.odb]} {
  if {![file exists $flow_dir/$eco.odb]} {
    utl::error FLW 65 "the ECO route wrote neither $eco.odb nor ${eco}_unrouted.odb"
  }
  puts "ECO full route: not needed"
  exit
}
read_db $flow_dir/${eco}_unrouted.odb
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
set drc_report $reports/${eco}_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(DRT_ITERATIONS) -verbose 1
if {![design_is_routed]} {
  utl::error FLW 66 "the design has unrouted nets after the ECO's full route"
}
save_stage $eco
set file [open $drc_report]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
set report [open $timing a]
puts $report "ECO route: full route on the kept guides, router markers after it: $markers"
close $report
