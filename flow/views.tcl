# Hand-off views of the final block, one part per session (VIEWS_PART)
source flow/common.tcl
source $platform/liberty_suppressions.tcl
set design $::env(DESIGN)
set part $::env(VIEWS_PART)
set stage $::env(VIEWS_STAGE)
set views $flow_dir/views
set odb $flow_dir/6_final.odb
set corners {ss tt ff}

if {$part ni [concat $corners interface readback]} {
  utl::error FLW 70 "VIEWS_PART is $part, not one of $corners interface readback"
}
if {$stage ni {final placed}} {
  utl::error FLW 71 "VIEWS_STAGE is $stage, not final or placed"
}

# Readback: the logical netlist links, the SDC view matches it, and the
# timing models parse
if {$part eq "readback"} {
  read_kit_lefs
  read_kit_liberty ss
  read_verilog $views/$design.v
  link_design $design
  read_constraints $views/$design.sdc
  utl::teeStringBegin
  check_setup -verbose
  set setup_report [utl::teeStringEnd]
  set setup_warnings [regexp -all -line {^Warning:} $setup_report]
  if {$setup_warnings > 0} {
    utl::error FLW 75 "check_setup on the netlist and SDC views: $setup_warnings warnings"
  }
  foreach corner $corners {
    read_liberty $views/${design}_$corner.lib
    puts "Read [get_full_name [get_lib_cells ${design}_$corner/$design]]"
  }
  exit
}

if {$part eq "interface"} {
  load_stage $odb $corners
} else {
  load_stage $odb $part
}
set block [ord::get_db_block]

# Signal routing
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "Nets with routing: $routed"
if {$stage eq "final" && $routed == 0} {
  utl::error FLW 72 "$odb has no signal routing to extract"
}

# Parasitics
# A placed database (VIEWS_STAGE placed, for trials only) has no wires and no
# clock tree, so its parasitics are estimated and its clocks stay ideal.
if {$stage eq "placed"} {
  set_wire_parasitics
  if {$part eq "interface"} {
    estimate_parasitics -placement
  } else {
    utl::warn FLW 73 "the SPEF of $part is estimated from placement, not extracted"
    estimate_parasitics -placement -spef_file $views/${design}_$part.spef
  }
} elseif {$part eq "interface"} {
  foreach corner $corners {
    read_spef -corner $corner $views/${design}_$corner.spef
  }
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/${design}_$part.spef
  read_spef $views/${design}_$part.spef
}

# The SDC's port budgets count from the mean clock arrival once the tree is
# built; sdc.tcl then also propagates the clocks.
if {$stage eq "final"} {
  set ::clock_tree_built 1
}

# Timing model of one corner
# Only one corner is loaded, because with several the fast model takes the
# slow clock-to-output. The model is written from the functional SDC files
# (FUNC_SDC, the B stepping's own after the A stepping's) with every
# set_driving_cell command dropped, because write_timing_model counts the
# clock port's driver into every arc and the chip times its own driver
# again. Port delays, loads and derates are set aside by write_timing_model.
if {$part ne "interface"} {
  set kept ""
  set dropped 0
  foreach sdc $::env(FUNC_SDC) {
    set source [open $sdc]
    set text [read $source]
    close $source
    set command ""
    foreach line [split $text "\n"] {
      append command $line "\n"
      if {[regexp {\\$} $line] || ![info complete $command]} {
        continue
      }
      if {[regexp {^\s*set_driving_cell\M} $command]} {
        incr dropped
      } else {
        append kept $command
      }
      set command ""
    }
    if {[string trim $command] ne ""} {
      utl::error FLW 74 "$sdc ends inside a command"
    }
  }
  file mkdir $flow_dir/reports
  set model_sdc $flow_dir/reports/views_model.sdc
  set sink [open $model_sdc w]
  puts -nonewline $sink $kept
  close $sink
  puts "Timing model SDC: $model_sdc, $dropped set_driving_cell command(s) dropped"

  read_constraints $model_sdc
  if {$stage eq "final"} {
    set_propagated_clock [all_clocks]
  }
  report_clock_latency
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_timing_model -library_name ${design}_$part -cell_name $design $views/${design}_$part.lib
  exit
}

# Interface SDC: the functional mode as the tree sets its port budgets
read_constraints $::env(FUNC_SDC)
if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
}
write_sdc -no_timestamp $views/$design.sdc

# Abstract: pins, and a full obstruction on every layer that the block uses
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Netlists: a logical one for simulation and timing, without the cells that
# have no signal pins (taps, fill, decap), and one with supply pins and every
# cell for LVS and power
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_pg.v
