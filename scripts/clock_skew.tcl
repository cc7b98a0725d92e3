# Clock insertion delay and skew of the built trees at the slow and fast corners

# Limits in ps
# Skew among the registers of one clock comes straight off the setup margin or adds hold buffers.
set skew_limit 60.0
# The two clock ports are aligned at the boundary, so the trees must deliver them aligned too.
set exchange_limit 30.0

set clocks {clk s_axi_aclk}
set corners {ss ff}
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

proc fail_now {message} {
  puts "FAIL clock_skew: $message"
  exit 1
}

proc format_ps {value} {
  return [format %.1f $value]
}

# Settings of flow/config.mk for whatever the environment leaves unset
proc read_flow_settings {path} {
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      continue
    }
    if {[info exists ::env($name)]} {
      continue
    }
    while {[regexp {\$\((\w+)\)} $value -> inner]} {
      set replacement [expr {[info exists ::env($inner)] ? $::env($inner) : ""}]
      regsub "\\\$\\($inner\\)" $value $replacement value
    }
    set ::env($name) $value
  }
  close $handle
}

if {![info exists ::env(CLOCK_SKEW_CORNER)]} {
  # One OpenROAD session for each corner, because a generated clock's
  # latency mixes between corners that are loaded together
  if {![info exists ::env(ODB)]} {
    fail_now "set ODB to the routed database"
  }
  set ::env(ODB) [file normalize $::env(ODB)]
  if {![file isfile $::env(ODB)]} {
    fail_now "$::env(ODB) is missing"
  }
  foreach corner $corners {
    set variable SPEF_[string toupper $corner]
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      set ::env($variable) [file normalize $::env($variable)]
      if {![file isfile $::env($variable)]} {
        fail_now "$variable names $::env($variable), which is missing"
      }
    }
  }
  cd $root
  if {![info exists ::env(FLOW_DIR)]} {
    set ::env(FLOW_DIR) build/flow
  }
  read_flow_settings flow/config.mk
  set log_dir [file join $::env(FLOW_DIR) logs]
  file mkdir $log_dir

  set passed 1
  set summary {}
  foreach corner $corners {
    set ::env(CLOCK_SKEW_CORNER) $corner
    catch {exec [info nameofexecutable] -no_init -no_splash -exit $script 2>@1} output
    set log [file join $log_dir clock_skew_$corner.log]
    set handle [open $log w]
    puts $handle $output
    close $handle
    set verdict ""
    foreach line [split $output "\n"] {
      if {[string match "$corner *" $line]} {
        puts $line
      }
      regexp "^$corner: (PASS|FAIL) (.*)\$" $line -> verdict detail
    }
    if {$verdict eq ""} {
      puts [join [lrange [split $output "\n"] end-15 end] "\n"]
      set verdict FAIL
      set detail "no result, see $log"
    }
    if {$verdict ne "PASS"} {
      set passed 0
    }
    lappend summary "$corner $detail"
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}] clock_skew: [join $summary {; }]"
  exit [expr {$passed ? 0 : 1}]
}

# One corner
set corner $::env(CLOCK_SKEW_CORNER)
cd $root
source flow/common.tcl
source $platform/liberty_suppressions.tcl
load_stage $::env(ODB) $corner

set ::clock_tree_built 1
set sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
read_constraints $sdc
set_derates
set_propagated_clock [all_clocks]

set_wire_parasitics
set spef_variable SPEF_[string toupper $corner]
if {[info exists ::env($spef_variable)] && $::env($spef_variable) ne ""} {
  read_spef $::env($spef_variable)
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::teeStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    set unannotated "an unknown number of"
  }
  # Drivers are listed with one leading space, their loads with two
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set bare_clock_nets 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)\s*$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      if {$name in $clock_ports} {
        incr bare_clock_nets
      }
      continue
    }
    # The tree's dummy loads (clkload) drive nothing, so they need no parasitics
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -of_objects $net]] > 1 && [sta::is_clock $driver]} {
      incr bare_clock_nets
    }
  }
  puts "$corner parasitics: read from $::env($spef_variable), $unannotated drivers left without, $bare_clock_nets of them on clock nets"
} else {
  # The clock tree stage estimates clock wires on its own layer, and so do we
  set clock_wires "the platform's clock wire RC"
  if {[info exists ::env(CLOCK_WIRE_LAYER)] && $::env(CLOCK_WIRE_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    set clock_wires "clock wires on $::env(CLOCK_WIRE_LAYER)"
  }
  estimate_parasitics -placement
  puts "$corner parasitics: estimated from placement ($clock_wires), since $spef_variable is not set"
}

# Macro masters
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}

# A leaf net of a built tree drives one cluster of sinks (CTS_CLUSTER_SIZE),
# far below this
set tree_fanout_limit 64

# Arrival at each register clock pin, midway between early and late so
# that the derates do not count as skew
set problems {}
if {[info exists bare_clock_nets] && $bare_clock_nets > 0} {
  lappend problems "$bare_clock_nets clock net drivers have no parasitics in $::env($spef_variable)"
}
set results {}
puts "$corner arrivals: midway between early and late at each register clock pin, with the SDC's derates"
foreach clock $clocks {
  set flops {}
  set srams {}
  set skipped 0
  set unreached 0
  set untreed 0
  set loads {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      incr skipped
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
      incr unreached
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $loads $net]} {
      dict set loads $net [llength [get_pins -of_objects [get_nets -of_objects $pin]]]
    }
    if {[dict get $loads $net] > $tree_fanout_limit} {
      incr untreed
    }
    set arrival [expr {($late + $early) / 2.0}]
    if {[get_property $cell ref_name] in $macros} {
      dict set srams [get_full_name $cell] $arrival
    } else {
      dict set flops [get_full_name $cell] $arrival
    }
  }
  if {[dict size $flops] == 0} {
    lappend problems "$clock reaches no register"
    continue
  }
  if {$unreached > 0} {
    lappend problems "$clock has no arrival at $unreached register clock pins"
  }
  if {$untreed > 0} {
    set largest [lindex [lsort -integer -decreasing [dict values $loads]] 0]
    lappend problems "$untreed registers of $clock sit on clock nets of up to $largest pins, so its tree is not built"
  }
  set values [dict values $flops]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set results $clock [list $low $mean $high [expr {$high - $low}]]
  set arrivals($clock) $flops
  puts [format "%s %-12s %6d registers  min %6.1f  mean %6.1f  max %6.1f  skew %6.1f ps" \
    $corner $clock [llength $values] $low $mean $high [expr {$high - $low}]]
  if {[dict size $srams] > 0} {
    set values [dict values $srams]
    set sram_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%s %-12s %6d SRAMs      min %6.1f  mean %6.1f  max %6.1f  (%+.1f ps from the registers' mean, no limit)" \
      $corner $clock [llength $values] [tcl::mathfunc::min {*}$values] $sram_mean \
      [tcl::mathfunc::max {*}$values] [expr {$sram_mean - $mean}]]
  }
  if {$skipped > 0} {
    puts "$corner $clock: $skipped clock gates or dividers left out as inner nodes of the tree"
  }
}

# Registers that exchange data, found by timing paths in both directions
set path_cap 100000
set exchanging {}
foreach {launch capture} [list {*}$clocks [lindex $clocks 1] [lindex $clocks 0]] {
  if {![info exists arrivals($launch)] || ![info exists arrivals($capture)]} {
    continue
  }
  set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
    -group_path_count [expr {10 * $path_cap}] -endpoint_path_count $path_cap -unique_paths_to_endpoint]
  set per_endpoint {}
  set pairs {}
  set other 0
  foreach end $ends {
    set start_cell [get_full_name [get_cells -quiet -of_objects [get_property $end startpoint]]]
    set end_pin [get_property $end endpoint]
    set end_cell [get_full_name [get_cells -quiet -of_objects $end_pin]]
    dict incr per_endpoint [get_full_name $end_pin]
    if {![dict exists $arrivals($launch) $start_cell] || ![dict exists $arrivals($capture) $end_cell]} {
      incr other
      continue
    }
    dict set pairs "$start_cell $end_cell" \
      [expr {[dict get $arrivals($capture) $end_cell] - [dict get $arrivals($launch) $start_cell]}]
    dict set exchanging $launch $start_cell 1
    dict set exchanging $capture $end_cell 1
  }
  if {[llength $ends] >= 10 * $path_cap || ([dict size $per_endpoint] > 0 &&
      [tcl::mathfunc::max {*}[dict values $per_endpoint]] >= $path_cap)} {
    lappend problems "the path search from $launch to $capture stopped at its cap"
  }
  set worst 0.0
  set worst_pair "none"
  dict for {pair offset} $pairs {
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pair [join $pair " to "]
    }
  }
  puts [format "%s exchange %s to %s: %d register pairs, largest offset %+.1f ps (%s)%s" \
    $corner $launch $capture [dict size $pairs] $worst $worst_pair \
    [expr {$other ? ", $other paths from ports or to clock gates left out" : ""}]]
}

set exchange_detail "no registers exchange data"
set exchange_gap 0.0
if {[dict size $exchanging] == 2} {
  set means {}
  foreach clock $clocks {
    set values {}
    foreach cell [dict keys [dict get $exchanging $clock]] {
      lappend values [dict get $arrivals($clock) $cell]
    }
    lappend means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]
  }
  lassign $means first_mean first_count second_mean second_count
  set exchange_gap [expr {$second_mean - $first_mean}]
  puts [format "%s mean arrival at exchanging registers: %s %.1f ps (%d), %s %.1f ps (%d), offset %+.1f ps" \
    $corner [lindex $clocks 0] $first_mean $first_count [lindex $clocks 1] $second_mean $second_count \
    $exchange_gap]
  set exchange_detail "exchange offset [format_ps $exchange_gap] ps"
} elseif {[llength [array names arrivals]] == 2} {
  lappend problems "no register pair between [join $clocks { and }] was found"
}

# Verdict
set misses {}
set skews {}
dict for {clock figures} $results {
  set skew [lindex $figures 3]
  lappend skews "$clock [format_ps $skew]"
  if {$skew > $skew_limit} {
    lappend misses "skew of $clock over [format_ps $skew_limit] ps"
  }
}
if {abs($exchange_gap) > $exchange_limit} {
  lappend misses "exchange over [format_ps $exchange_limit] ps"
}
set verdict [expr {[llength $misses] || [llength $problems] ? "FAIL" : "PASS"}]
set detail "skew [join $skews {, }] ps, $exchange_detail"
if {[llength $misses] || [llength $problems]} {
  append detail " ([join [concat $misses $problems] {; }])"
}
puts "$corner: $verdict $detail"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
