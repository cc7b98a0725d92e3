# Sizing helpers of the routed repairs (flow/6_3_eco.tcl, flow/eco_b_repair.tcl)

# Load pins over their slew limit, from the timer's own report
proc slew_violator_pins {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -digits 1
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc next_drive {master} {
  if {![regexp {^(.*?)x(p?[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> family drive suffix]} {
    return ""
  }
  set current [lindex [get_lib_cells */$master] 0]
  set area [get_property $current area]
  set best ""
  set best_area 0
  foreach cell [get_lib_cells */${family}x*_$suffix] {
    set cell_area [get_property $cell area]
    if {$cell_area <= $area || ![sta::equiv_cells $current $cell]
        || [lsearch -exact $::env(DONT_USE) [get_name $cell]] >= 0} {
      continue
    }
    if {$best eq "" || $cell_area < $best_area} {
      set best [get_name $cell]
      set best_area $cell_area
    }
  }
  return $best
}

proc net_driver {pin} {
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      return $other
    }
  }
  return ""
}

# The drivers of nets with a load pin over its slew limit, sized up one drive
# strength at a time within their family and threshold voltage (up to 8
# passes); dont_touch cells and registers are left. Returns the cells sized.
proc upsize_slew_drivers {tag} {
  set upsized [dict create]
  for {set pass 0} {$pass < 8} {incr pass} {
    set changed 0
    foreach name [slew_violator_pins] {
      set driver [net_driver [get_pins $name]]
      if {$driver eq ""} {
        continue
      }
      set inst [[sta::sta_to_db_pin $driver] getInst]
      if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential]} {
        continue
      }
      set bigger [next_drive [[$inst getMaster] getName]]
      if {$bigger eq ""} {
        continue
      }
      replace_cell [$inst getName] $bigger
      dict set upsized [$inst getName] $bigger
      puts "$tag: $name, driver [$inst getName] now $bigger"
      incr changed
    }
    if {$changed == 0} {
      break
    }
  }
  return $upsized
}
