# Wires of an ECO database (ECO_WIRES_DB) against its base (ECO_WIRES_BASE),
# net by net; it fails when a clock net's wire differs
source flow/common.tcl
source flow/eco_b_nets.tcl
source $platform/liberty_suppressions.tcl

load_stage $::env(ECO_WIRES_DB) [lindex $::env(CTS_CORNERS) 0]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set clocks [clock_nets]
set base [read_base $::env(ECO_WIRES_BASE)]
foreach net [$base getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clocks [$net getName] 1
  }
}

set names [dict create]
foreach database_block [list $base $block] {
  foreach net [$database_block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      dict set names [$net getName] 1
    }
  }
}

# Each net is kept (the same shapes and pins), kept with changed pins (so a
# new pin is not reached), extended (every old shape kept, new ones for
# added pins), routed again with or without changed pins, without a wire,
# new or removed. A clock net passes only kept, or extended to pins that it
# gained while keeping all its old ones.
set kinds {kept "kept, pins changed" extended "routed again, pins changed" "routed again, pins unchanged"
  "without a wire" new removed}
set counts [dict create]
foreach kind $kinds {
  dict set counts $kind 0
}
set clock_kinds $counts
set lines {}
set faults {}
foreach name [lsort [dict keys $names]] {
  set old [$base findNet $name]
  set net [$block findNet $name]
  set clock [dict exists $clocks $name]
  set allowed 0
  if {$old eq "NULL"} {
    set kind new
  } elseif {$net eq "NULL"} {
    set kind removed
  } else {
    set old_shapes [wire_shapes $old]
    set shapes [wire_shapes $net]
    set old_pins [pin_places $old]
    set pins [pin_places $net]
    if {$shapes eq $old_shapes && $pins eq $old_pins} {
      set kind kept
      set allowed 1
    } elseif {$shapes eq $old_shapes} {
      set kind "kept, pins changed"
    } elseif {[llength $shapes] == 0} {
      set kind "without a wire"
    } else {
      set present [dict create]
      foreach shape $shapes {
        dict set present $shape 1
      }
      set lost 0
      foreach shape $old_shapes {
        if {![dict exists $present $shape]} {
          incr lost
        }
      }
      if {$pins eq $old_pins} {
        set kind "routed again, pins unchanged"
      } elseif {$lost == 0 && [llength $old_shapes] > 0} {
        set kind extended
        set now [dict create]
        foreach pin $pins {
          dict set now $pin 1
        }
        set allowed 1
        foreach pin $old_pins {
          if {![dict exists $now $pin]} {
            set allowed 0
          }
        }
      } else {
        set kind "routed again, pins changed"
      }
    }
  }
  dict incr counts $kind
  if {$clock} {
    dict incr clock_kinds $kind
  }
  if {$kind eq "kept"} {
    continue
  }
  set line "[format %-30s $kind] [expr {$clock ? {clock } : {}}]$name"
  lappend lines $line
  if {$clock && !$allowed} {
    lappend faults $line
  }
}

set report [open $::env(ECO_WIRES_REPORT) w]
puts $report "Wires of $::env(ECO_WIRES_DB) against $::env(ECO_WIRES_BASE)"
puts $report "Signal nets: [dict size $names] in either database, [dict size $clocks] clock nets"
foreach kind $kinds {
  puts $report [format "  %-30s %7d  (clock nets %d)" $kind [dict get $counts $kind] [dict get $clock_kinds $kind]]
}
puts $report "Clock nets not kept or extended: [llength $faults]"
foreach line $faults {
  puts $report "  $line"
}
puts $report "Nets whose wire or pins changed:"
foreach line $lines {
  puts $report "  $line"
}
close $report
puts "ECO wires: [dict get $counts kept] of [dict size $names] nets kept their wires and pins, [llength $lines]\
  changed, [llength $faults] clock nets not kept or extended (report $::env(ECO_WIRES_REPORT))"
if {[llength $faults] > 0} {
  utl::error FLW 100 "[llength $faults] clock nets differ from the base, first: [string trim [lindex $faults 0]]"
}
