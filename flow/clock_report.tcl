# Clock arrival reports of the clock tree stages

# Clock arrival at the register clock pins of one clock: min, mean, max
proc register_arrivals {clock} {
  set values {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 1.0e9} {
      lappend values $arrival
    }
  }
  if {[llength $values] == 0} {
    utl::error FLW 51 "no register clock pin of $clock has an arrival"
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::max {*}$values] [llength $values]]
}

proc report_arrivals {label} {
  foreach clock {clk s_axi_aclk} {
    lassign [register_arrivals $clock] low mean high count
    puts [format "Clock arrival %s %s: %d registers, min %.1f mean %.1f max %.1f ps" \
      $label $clock $count $low $mean $high]
  }
}
