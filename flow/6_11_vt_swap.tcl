# Threshold-voltage swap on the filled, routed and extracted database
#
# The kit's RVT, LVT and SLVT twins of a cell have the same outline, pins and
# obstructions; only their implant layers differ. A swap between twins
# therefore changes no wire, no via and no placement, and the extraction of
# the input database stays valid: only the Liberty view of the cell changes.
# That makes it the last repair that does not move every net again, as each
# route on the kept guides does (20 to 30 ps on endpoints near the limit).
#
# VT_INPUT names the filled and extracted stage (its .odb and .spef),
# VT_NAME the stage written. Data path cells of every endpoint whose setup
# slack is below VT_SETUP_MARGIN go to SLVT, worst path first, as long as
# the hold slack through the cell stays above VT_HOLD_GUARD; the drivers of
# nets whose load pins come within VT_SLEW_MARGIN of their slew limit go to
# SLVT too. Clock cells and macros are left, and registers unless
# VT_REGISTERS = 1. A swap that leaves a hold miss is undone.
source flow/common.tcl
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl
source flow/resize_procs.tcl
set reports $flow_dir/reports
file mkdir $reports

set name $::env(VT_NAME)
set input $::env(VT_INPUT)
file delete $flow_dir/$name.odb
load_stage $flow_dir/$input.odb $::env(CTS_CORNERS)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_derates
set_propagated_clock [all_clocks]
foreach corner $::env(CTS_CORNERS) {
  read_spef -corner $corner $flow_dir/$input.spef
}

set setup_margin [expr {$::env(VT_SETUP_MARGIN) * 1.0}]
set hold_guard [expr {$::env(VT_HOLD_GUARD) * 1.0}]
set slew_margin [expr {$::env(VT_SLEW_MARGIN) * 1.0}]
set passes $::env(VT_PASSES)

set timing $reports/${name}.rpt
set report [open $timing w]
proc summary {title} {
  global report
  puts $report $title
  foreach corner $::env(CTS_CORNERS) {
    set scene [sta::find_scene $corner]
    set line [format "  %-3s" $corner]
    foreach min_max {max min} check {setup hold} {
      set worst [sta::format_time [sta::worst_slack_scene $scene $min_max] 1]
      set total [sta::format_time [sta::total_negative_slack_scene_cmd $scene $min_max] 1]
      append line [format "  %s WNS %7s TNS %9s" $check $worst $total]
    }
    puts $report $line
  }
  puts $report "  failing endpoints: setup [sta::endpoint_violation_count max],\
    hold [sta::endpoint_violation_count min]; slew misses [sta::max_slew_violation_count],\
    capacitance misses [sta::max_capacitance_violation_count]"
  flush $report
}
summary "Input ($input), its extraction"

# The SLVT twin of a cell, or "" where it is SLVT already or has no twin.
# A twin that falls under a DONT_USE pattern which the cell itself does not
# fall under is refused (the scan flops fall under SDF* in both flavors).
proc slvt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavor]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_SL
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $twin] && ![string match $pattern $master]} {
      return ""
    }
  }
  return $twin
}

# An instance that a swap may take: a placed standard cell, not a macro, not
# dont_touch and not driving or gating a clock net. Registers (the flip-flops,
# not clock gates or latches) only with VT_REGISTERS = 1.
# VT_ONLY_CELLS names a file of cells that alone may be swapped: the B
# stepping's cells added or resized by its patch, whose count the ECO's
# budget already holds (flow/eco_b_changed_cells.py)
set only_cells [dict create]
if {[info exists ::env(VT_ONLY_CELLS)] && $::env(VT_ONLY_CELLS) ne ""} {
  set file [open $::env(VT_ONLY_CELLS)]
  foreach line [split [read $file] "\n"] {
    if {$line ne ""} {
      dict set only_cells $line 1
    }
  }
  close $file
  if {[dict size $only_cells] == 0} {
    utl::error FLW 77 "VT_ONLY_CELLS $::env(VT_ONLY_CELLS) names no cell"
  }
}

# VT_EXTRA_CELLS more cells outside that list may be swapped, for the paths
# that the listed cells alone cannot mend, and VT_SLEW_EXTRA_CELLS more for
# the drivers of nets near the slew limit (the B stepping's route on the kept
# guides moves nets of A, runs/b_stepping.rst)
set extra_budget [expr {[info exists ::env(VT_EXTRA_CELLS)] ? $::env(VT_EXTRA_CELLS) : 0}]
set slew_extra_budget [expr {[info exists ::env(VT_SLEW_EXTRA_CELLS)] ? $::env(VT_SLEW_EXTRA_CELLS) : 0}]
set extra_used 0
proc listed {inst} {
  global only_cells
  return [expr {[dict size $only_cells] == 0 || [dict exists $only_cells [$inst getName]]
                || [dict exists $only_cells [string map {\\ {}} [$inst getName]]]}]
}

proc swappable {inst} {
  global extra_budget extra_used
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  if {![listed $inst] && $extra_used >= $extra_budget} {
    return 0
  }
  if {[$master isSequential]} {
    return [expr {$::env(VT_REGISTERS) && [regexp {^(SDFH|DFFH)} [$master getName]]}]
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Worst hold slack through an instance's pins (every corner)
proc hold_through {inst} {
  set worst 1e9
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$term getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set swapped [dict create]
proc swap {inst why} {
  global swapped report
  set from [[$inst getMaster] getName]
  set twin [slvt_twin $from]
  if {$twin eq "" || ![swappable $inst]} {
    return 0
  }
  if {![listed $inst]} {
    incr ::extra_used
  }
  replace_cell [$inst getName] $twin
  dict set swapped [$inst getName] [list $from $twin $why]
  puts $report "  [$inst getName] $from -> $twin ($why)"
  return 1
}

# Setup: the cells of each endpoint's worst path, worst endpoint first
puts $report "Setup swaps (margin $setup_margin ps, hold guard $hold_guard ps)"
for {set pass 0} {$pass < $passes} {incr pass} {
  set changed 0
  set ends [find_timing_paths -path_delay max -group_path_count 1000 \
              -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $setup_margin]
  # Paths first, swaps after: a swap rebuilds the timing graph under the
  # path objects
  set todo {}
  foreach path_end $ends {
    set endpoint [get_full_name [$path_end pin]]
    foreach pin [[$path_end path] pins] {
      if {![$pin is_top_level_port]} {
        lappend todo [list [[sta::sta_to_db_pin $pin] getInst] $endpoint]
      }
    }
  }
  foreach item $todo {
    lassign $item inst endpoint
    if {![dict exists $swapped [$inst getName]] && [hold_through $inst] > $hold_guard} {
      incr changed [swap $inst "setup $endpoint"]
    }
  }
  puts $report "  pass $pass: [llength $ends] endpoints below the margin, $changed cells swapped"
  if {$changed == 0} {
    break
  }
}
summary "After the setup swaps"

# Slew: drivers of nets whose loads come within the margin of their limit.
# The tighter limit is set in this session only, to find them.
puts $report "Slew swaps (margin $slew_margin ps)"
set extra_budget [expr {$extra_used + $slew_extra_budget}]
set limit [expr {$::env(VT_SLEW_LIMIT) - $slew_margin}]
set_max_transition $limit [current_design]
set changed 0
foreach pin_name [slew_violator_pins] {
  set driver [net_driver [get_pins $pin_name]]
  if {$driver eq "" || [$driver is_top_level_port]} {
    continue
  }
  incr changed [swap [[sta::sta_to_db_pin $driver] getInst] "slew $pin_name"]
}
set_max_transition 1e6 [current_design]
puts $report "  $changed drivers swapped"
summary "After the slew swaps"

# Hold: undo every swap on the worst path of an endpoint that misses
puts $report "Hold check"
set undone 0
set todo {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
  foreach pin [[$path_end path] pins] {
    if {![$pin is_top_level_port]} {
      lappend todo [list [[sta::sta_to_db_pin $pin] getInst] [get_full_name [$path_end pin]]]
    }
  }
}
foreach item $todo {
  lassign $item inst endpoint
  if {[dict exists $swapped [$inst getName]]} {
    lassign [dict get $swapped [$inst getName]] from twin why
    replace_cell [$inst getName] $from
    dict unset swapped [$inst getName]
    if {![listed $inst]} {
      incr extra_used -1
    }
    puts $report "  undone [$inst getName] $twin -> $from (hold at $endpoint)"
    incr undone
  }
}
puts $report "  $undone swaps undone"
puts $report "Cells swapped: [dict size $swapped] ($extra_used outside VT_ONLY_CELLS)"
summary "Result"
close $report
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $timing
report_checks -path_delay max -group_path_count 3 -format end >> $timing
report_checks -path_delay min -group_path_count 3 -format end >> $timing

save_stage $name
