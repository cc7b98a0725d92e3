# Routed ECO, second part: incremental detailed route of the nets that the
# repair touched, in a session of its own. A pin can be left without an
# access point in a routing window (DRT-1231), even on a net that the repair
# did not touch; that net's wire is then removed and the route runs again, up
# to ECO_ROUTE_ATTEMPTS times. If the route still stops, or ends with router
# markers, every signal wire is removed, the guides are kept, and
# flow/6_3_eco_full.tcl routes the block again in a fresh session.
source flow/common.tcl
set_thread_count $::env(ROUTE_THREADS)
set reports $flow_dir/reports
set eco $::env(ECO_NAME)
set timing $reports/${eco}_timing.rpt

if {![file exists $flow_dir/${eco}_placed.odb]} {
  # ECO_REPAIR = 0: the repair stage passed the routed database on
  if {![file exists $flow_dir/$eco.odb]} {
    utl::error FLW 64 "neither ${eco}_placed.odb nor $eco.odb was written"
  }
  puts "ECO route: nothing to route"
  exit
}
read_db $flow_dir/${eco}_placed.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

set drc_report $reports/${eco}_drc.rpt
set rerouted_untouched 0
# Pins that stopped an earlier incremental route with DRT-1231 while their
# net kept its old wire (ECO_ROUTE_FRESH_PINS): their nets are routed afresh
# from the first attempt on
foreach pin [regexp -all -inline {\S+} $::env(ECO_ROUTE_FRESH_PINS)] {
  # the database keeps hierarchical names with escaped brackets
  set term [$block findITerm [string map {[ \\[ ] \\]} $pin]]
  if {$term eq "NULL"} {
    set term [$block findITerm $pin]
  }
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    puts "ECO route: $pin not found, left"
    continue
  }
  set net [$term getNet]
  if {[$net getWire] ne "NULL" && [llength [$net getITerms]] <= $::env(ECO_ROUTE_NET_PINS)} {
    puts "ECO route: net [$net getName] of $pin routed afresh"
    odb::dbWire_destroy [$net getWire]
    incr rerouted_untouched
  }
}
# An incremental attempt may stop after fewer iterations
# (ECO_ROUTE_ITERATIONS), so that a route that keeps its markers falls back
# to the route on the kept guides early
set iterations $::env(DRT_ITERATIONS)
if {[info exists ::env(ECO_ROUTE_ITERATIONS)] && $::env(ECO_ROUTE_ITERATIONS) ne ""} {
  set iterations $::env(ECO_ROUTE_ITERATIONS)
}
set routed 0
set tried 0
set reason "stopped with DRT-1231"
for {set attempt 1} {$attempt <= $::env(ECO_ROUTE_ATTEMPTS)} {incr attempt} {
  incr tried
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    # An incremental route can end with markers that no further iteration
    # removes (982 on the B stepping's layout, from the fifth iteration to
    # the 64th): the block is then routed again on its kept guides
    set file [open $drc_report]
    set left [regexp -all -line {^violation type} [read $file]]
    close $file
    if {$left > 0} {
      puts "ECO route attempt $attempt: $left router markers left; the block is routed again on its guides"
      set reason "ended with $left router markers"
      break
    }
    set routed 1
    break
  }
  set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {$pins eq ""} {
    error $message
  }
  # A net with more than ECO_ROUTE_NET_PINS pins (scan_en has 17,000) is
  # not routed again on its own: the second pass did so once, and the next
  # attempt stopped on another of its pins.
  set destroyed 0
  foreach {line pin} $pins {
    set term [$block findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      continue
    }
    set net [$term getNet]
    set count [llength [$net getITerms]]
    puts "ECO route attempt $attempt: DRT-1231 on $pin, net [$net getName] with $count pins"
    if {[$net getWire] ne "NULL" && $count <= $::env(ECO_ROUTE_NET_PINS)} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted_untouched
      incr destroyed
    }
  }
  if {$destroyed == 0} {
    break
  }
}

set report [open $timing a]
if {$routed} {
  if {![design_is_routed]} {
    utl::error FLW 62 "the design has unrouted nets after the ECO"
  }
  save_stage $eco
  set file [open $drc_report]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
  puts $report "ECO route: incremental, attempt $tried, $rerouted_untouched untouched nets routed again for pin access"
  puts $report "Router markers after the ECO route: $markers"
} else {
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  save_stage ${eco}_unrouted
  if {$tried == 0} {
    puts $report "ECO route: no incremental attempt (ECO_ROUTE_ATTEMPTS = 0);\
      the wires of all $removed signal nets are removed for a route on the kept guides"
  } else {
    puts $report "ECO route: the incremental route $reason after $tried attempts;\
      the wires of all $removed signal nets are removed for a route on the kept guides"
  }
}
close $report
