# Placement in two steps: global (with scan stitching and the CI checks) and detailed
source flow/common.tcl
source $platform/liberty_suppressions.tcl
set step $::env(PLACE_STEP)
set reports $flow_dir/reports
file mkdir $reports

if {$step eq "global"} {
  load_stage $flow_dir/3_pdn.odb $::env(PLACE_CORNERS)
} else {
  load_stage $flow_dir/4_1_gpl.odb $::env(PLACE_CORNERS)
}
read_constraints $::env(FUNC_SDC)
set_derates
set_wire_parasitics
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

if {$step eq "global"} {
  # Macros legal: placed, fixed, inside the die, in an orientation their
  # master allows, and clear of each other
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 42 "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      utl::error FLW 43 "macro $name lies outside the die"
    }
    if {$orient in {R90 R270 MXR90 MYR90} && ![$master getSymmetryR90]} {
      utl::error FLW 44 "macro $name is turned $orient, which its LEF does not allow"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 45 "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }

  buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

  # Register groups held in place during global placement only, each in its
  # box (ANCHOR_GROUPS: patterns and x0 y0 x1 y1 in um, groups split by
  # "|"). The aggregator's threshold slots were pulled to the west edge by
  # their loads from the thresholds there, and the path from the slots to
  # lo_gap and hi_gap ran 850 um there and back (-191 ps after placement
  # repair). The field store's read windows went to the west zone as well,
  # and the SRAM read data then crossed the field on M4 and M6 (32,000
  # global-route overflow), so each window stays over its own column.
  # A pattern reads:NETS takes the cells that read those nets, in the order
  # of their drivers' pins from south to north. Column 0's read multiplexers
  # sat in the west zone, and its 512 read data nets then ran west over
  # bank 0 on M6 (696 global-route overflow after the tree), so they are
  # held in the pin channel of their own SRAM pair.
  set anchored {}
  set taken [dict create]
  foreach group [split $::env(ANCHOR_GROUPS) "|"] {
    set patterns [lrange $group 0 end-4]
    lassign [lrange $group end-3 end] x0 y0 x1 y1
    set members {}
    set readers {}
    foreach pattern $patterns {
      if {![string match "reads:*" $pattern]} {
        continue
      }
      set net_pattern [string range $pattern 6 end]
      foreach net [$block getNets] {
        if {![string match $net_pattern [$net getName]]} {
          continue
        }
        set pin_y 0
        foreach term [$net getITerms] {
          if {[$term isOutputSignal]} {
            set pin_y [[$term getBBox] yMin]
          }
        }
        foreach term [$net getITerms] {
          set inst [$term getInst]
          if {[$term isInputSignal] && ![[$inst getMaster] isBlock]
              && ![dict exists $taken [$inst getName]]} {
            dict set taken [$inst getName] 1
            lappend readers [list $pin_y $inst]
          }
        }
      }
    }
    foreach reader [lsort -integer -index 0 $readers] {
      lappend members [lindex $reader 1]
    }
    foreach inst [$block getInsts] {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]] && ![dict exists $taken [$inst getName]]} {
          dict set taken [$inst getName] 1
          lappend members $inst
          break
        }
      }
    }
    if {[llength $members] == 0} {
      utl::error FLW 46 "no cell matches the anchor group $patterns"
    }

    # Two micrometres apart on every other row, closer across where the
    # group would not fit in its box
    set pitch 2.0
    set columns [expr {max(1, int(($x1 - $x0) / $pitch))}]
    set rows [expr {int(($y1 - $y0) / 0.54) + 1}]
    if {[llength $members] > $columns * $rows} {
      set columns [expr {int(ceil([llength $members] / double($rows)))}]
      set pitch [expr {($x1 - $x0) / double($columns)}]
    }
    set index 0
    foreach inst $members {
      $inst setLocation [expr {round(($x0 + $pitch * ($index % $columns)) * 1000)}] \
        [expr {round(($y0 + 0.54 * ($index / $columns)) * 1000)}]
      $inst setPlacementStatus FIRM
      incr index
    }
    puts "Anchor group [lindex $patterns 0]: [llength $members] cells, $columns a row"
    lappend anchored {*}$members
  }
  global_placement -timing_driven -density $::env(PLACE_DENSITY)
  foreach inst $anchored {
    $inst setPlacementStatus PLACED
  }

  if {![file exists $::env(SCAN_STITCH_TCL)]} {
    utl::error FLW 40 "$::env(SCAN_STITCH_TCL) is missing: scan stitching comes with synthesis"
  }
  source $::env(SCAN_STITCH_TCL)
  global_connect

  # Every endpoint constrained, nothing else that check_setup warns about
  utl::teeStringBegin
  check_setup -verbose
  set setup_report [utl::teeStringEnd]
  set setup_warnings [regexp -all -line {^Warning:} $setup_report]
  if {$setup_warnings > 0} {
    utl::error FLW 41 "check_setup: $setup_warnings warnings"
  }

  # Every supply pin on its net
  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
        puts "Unconnected supply pin [$inst getName]/[[$term getMTerm] getName]"
        incr open_supplies
      }
    }
  }
  if {$open_supplies > 0} {
    utl::error FLW 46 "$open_supplies supply pins are not connected"
  }

  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_tns -digits 1
  save_stage 4_1_gpl
  exit
}

# The detailed placer takes every blockage as hard, so the partial blockages
# of the field rows and the walker area, which have served global placement,
# are removed here.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# The functional SDC holds scan_en and test_mode by case analysis, and
# repair_design leaves a held net unbuffered (17,000 loads on scan_en). Both
# are freed for the electrical repair and held again for the reports.
estimate_parasitics -placement
set test_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $test_inputs
repair_design
set_case_analysis 0 $test_inputs
global_connect
detailed_placement
estimate_parasitics -placement

# Setup repair ahead of the clock tree, with the SDC's uncertainty and the
# derates in; the 70% ceiling keeps room for the tree and hold buffers
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70
global_connect
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

# Timing at the slow corner
set timing $reports/4_place_timing.rpt
report_worst_slack -max -digits 1 > $timing
report_tns -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout >> $timing
report_checks -path_delay max -group_path_count 5 -format end >> $timing
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $timing
utl::teeStringBegin
report_design_area
set area [utl::teeStringEnd]
set report [open $timing a]
puts $report "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
puts $report $area
close $report
save_stage 4_place
write_def $flow_dir/4_place.def

# Congestion trial: global route of the placed cells, kept out of the saved
# database, with a bounded number of rip-up rounds. The clock is still one
# ideal net here.
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $reports/4_place_congestion.rpt
set route_log [utl::teeStringEnd]
set summary [open $reports/4_place_overflow.rpt w]
set inside 0
foreach line [split $route_log "\n"] {
  if {[string match "*Final congestion report*" $line]} {
    set inside 1
  }
  if {$inside} {
    puts $summary $line
  }
  if {$inside && [string match "Total *" $line]} {
    break
  }
}
close $summary
