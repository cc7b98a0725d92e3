# Clock trees, SRAM clock taps, clock balance and timing repair
source flow/common.tcl
source $platform/liberty_suppressions.tcl
set reports $flow_dir/reports
file mkdir $reports

load_stage $flow_dir/4_place.odb $::env(CTS_CORNERS)
read_constraints $::env(FUNC_SDC)
set_derates
set_wire_parasitics
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# The platform's clock wire estimate is the M2/M3 average, which is about
# three times the resistance of the M5 that the tree runs on.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# SRAM clocks off the tree. The tree builder would give the SRAMs their own
# macro tree, balanced apart from the registers. They are tapped from the
# register tree below, at an arrival chosen for their input hold.
set sram_taps {}
foreach inst [concat [field_srams] [node_srams]] {
  set term [$inst findITerm clk]
  set net [$term getNet]
  if {$net eq "NULL"} {
    utl::error FLW 50 "SRAM [$inst getName] has no clock"
  }
  lappend sram_taps [list $inst [$net getName]]
  $term disconnect
}

# Dummy loads are left out: the tree builder finds no master for its
# INVx5 dummy (CTS-0118), although the LEF has one.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets -dont_use_dummy_load -balance_levels

set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_derates
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock tree walking
proc is_tree_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# Nets of one clock's tree from its root net through buffers, stopping at
# registers and clock gates
proc tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || ![is_tree_buffer $inst]} {
        continue
      }
      set out [output_term $inst]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        continue
      }
      lappend nets [$out getNet]
      lappend queue [$out getNet]
    }
  }
  return $nets
}

proc pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc driver_arrival {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [get_property [get_pins [pin_name $term]] arrival_max_rise]
    }
  }
  return ""
}

source flow/clock_report.tcl

report_worst_slack -max -digits 1
report_arrivals "after tree"

# Branch balance of the core clock. The tree builder balances the clock
# gates' subtrees against the register tree only coarsely: the gated ingest
# groups arrived up to 100 ps after the rest. Every branch, a clock gate or a
# leaf buffer on the ungated tree, gets delay buffers ahead of its input
# until its registers' mean arrival is within half a buffer's delay of the
# late branches' (the percentile CTS_BRANCH_TARGET of the branch means).
proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
}

proc is_register_clock {term} {
  set inst [$term getInst]
  return [expr {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK"
    && ![is_tree_buffer $inst] && ![is_clock_gate $inst]}]
}

proc branch_registers {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[is_tree_buffer $inst] || [is_clock_gate $inst]} {
        set out [output_term $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      } elseif {[is_register_clock $term]} {
        lappend pins [pin_name $term]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival ne "" && $arrival < 1.0e9} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $sum / $count : ""}]
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# Gates and leaf buffers that hang on a clock's ungated tree
proc clock_branches {root} {
  set branches {}
  foreach net [tree_nets $root] {
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[is_clock_gate $inst]} {
        lappend branches $inst
      } elseif {[is_tree_buffer $inst]} {
        set out [output_term $inst]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
          continue
        }
        foreach sink [[$out getNet] getITerms] {
          if {[is_register_clock $sink]} {
            lappend branches $inst
            break
          }
        }
      }
    }
  }
  return $branches
}

proc branch_means {branches} {
  set means {}
  foreach inst $branches {
    set mean [mean_arrival [branch_registers [[output_term $inst] getNet]]]
    if {$mean ne ""} {
      lappend means [list $inst $mean]
    }
  }
  return $means
}

proc balance_branches {root} {
  set delay_cell $::env(CTS_BRANCH_BUFFER)
  set branches [clock_branches $root]
  set means [branch_means $branches]
  set values {}
  foreach entry $means {
    lappend values [lindex $entry 1]
  }
  set target [percentile $values $::env(CTS_BRANCH_TARGET)]
  puts [format "Branch balance: %d branches, means %.1f to %.1f ps, target %.1f ps" \
    [llength $means] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]

  # A buffer goes in only where the branch is still more than half a step
  # early. The step is measured on each branch after its first buffer.
  set steps [dict create]
  set inserted 0
  for {set round 0} {$round < $::env(CTS_BRANCH_ROUNDS)} {incr round} {
    set delayed {}
    foreach entry $means {
      lassign $entry inst mean
      set step [expr {[dict exists $steps $inst] ? [dict get $steps $inst] : $::env(CTS_BRANCH_STEP)}]
      if {$target - $mean < $step / 2.0} {
        continue
      }
      set input [clock_input $inst]
      # Tree buffers that are not legalized yet can sit on the die's edge,
      # where insert_buffer stops on a negative location (RSZ-0086).
      set box [$inst getBBox]
      set x [expr {max(([$box xMin] + [$box xMax]) / 2, 2000)}]
      set y [expr {max(([$box yMin] + [$box yMax]) / 2, 2000)}]
      insert_buffer -buffer_cell $delay_cell -load_pins [list [pin_name $input]] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name clock_branch_delay_$inserted -net_name clock_branch_$inserted
      incr inserted
      lappend delayed [list $inst $mean]
    }
    if {[llength $delayed] == 0} {
      break
    }
    estimate_parasitics -placement
    set means [branch_means $branches]
    set now [dict create]
    foreach entry $means {
      dict set now {*}$entry
    }
    foreach entry $delayed {
      lassign $entry inst before
      dict set steps $inst [expr {max(2.0, [dict get $now $inst] - $before)}]
    }
    set values {}
    foreach entry $means {
      lappend values [lindex $entry 1]
    }
    puts [format "Branch balance round %d: %d branches delayed, means %.1f to %.1f ps" \
      $round [llength $delayed] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  puts "Branch balance: $inserted delay buffers"
}

balance_branches [[$block findBTerm clk] getNet]
estimate_parasitics -placement
report_arrivals "branches balanced"


# Clock balance. The AXI4-Lite tree is far smaller and so arrives earlier,
# which would skew every path between the clocks. Buffers between its port
# and the tree's root bring its mean arrival to the core clock's.
set axi_root [[[$block findBTerm s_axi_aclk] getNet] getName]
set balance_cell [get_lib_cells */$::env(CTS_BALANCE_BUFFER)]
set port_box [[lindex [[$block findBTerm s_axi_aclk] getBPins] 0] getBBox]
set balance_x [expr {[$port_box xMax] / 1000.0 + 2.0}]
set balance_y [expr {[$port_box yMin] / 1000.0}]
for {set count 0} {$count < $::env(CTS_BALANCE_LIMIT)} {incr count} {
  set core_mean [lindex [register_arrivals clk] 1]
  set axi_mean [lindex [register_arrivals s_axi_aclk] 1]
  set gap [expr {$core_mean - $axi_mean}]
  if {$gap < $::env(CTS_BALANCE_STEP)} {
    break
  }
  insert_buffer -net $axi_root -buffer_cell $::env(CTS_BALANCE_BUFFER) \
    -location [list $balance_x $balance_y] -buffer_name clock_balance_$count
  estimate_parasitics -placement
}
puts [format "Clock balance: %d buffers ahead of the s_axi_aclk tree" $count]

# SRAM clock taps. Each SRAM gets its own buffer beside its clock pin, fed
# from the tree net whose arrival lies nearest its lead ahead of the
# registers' mean. The lead starts at CTS_SRAM_LEAD, which with the launching
# registers' clock-to-output covers the SRAM inputs' 50 ps hold.
# The taps' own nets are left out, since a tap fed from one would close a
# loop through its buffer.
proc nearest_tree_net {root target pin_x pin_y} {
  set best NULL
  set best_cost 1.0e12
  set best_arrival 0.0
  foreach net [tree_nets $root] {
    if {[string match sram_clock_* [$net getName]]} {
      continue
    }
    set arrival [driver_arrival $net]
    if {$arrival eq "" || $arrival > 1.0e9} {
      continue
    }
    set distance 1.0e9
    foreach term [$net getITerms] {
      lassign [$term getAvgXY] found x y
      if {$found} {
        set distance [expr {min($distance, abs($x - $pin_x) + abs($y - $pin_y))}]
      }
    }
    # One picosecond off the target weighs like 2 um of wire
    set cost [expr {abs($arrival - $target) + $distance / 2000.0}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_arrival $arrival
    }
  }
  return [list $best $best_arrival]
}

proc clock_pin_center {inst} {
  set pin_box [[$inst findITerm clk] getBBox]
  return [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
}

set tap_cell [[ord::get_db] findMaster $::env(CTS_SRAM_TAP_BUFFER)]
set halo [expr {round(($::env(MACRO_HALO) + 0.5) * 1000)}]
set tap_index 0
set taps {}
foreach entry $sram_taps {
  lassign $entry inst root_name
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    utl::error FLW 53 "clock net $root_name of SRAM [$inst getName] is gone after the tree"
  }
  set target [expr {[lindex [register_arrivals clk] 1] - $::env(CTS_SRAM_LEAD)}]
  lassign [clock_pin_center $inst] pin_x pin_y
  lassign [nearest_tree_net $root $target $pin_x $pin_y] best best_arrival
  if {$best eq "NULL"} {
    utl::error FLW 52 "no tree net found for SRAM [$inst getName]"
  }
  set buffer [odb::dbInst_create $block $tap_cell sram_clock_tap_$tap_index]
  set tap_net [odb::dbNet_create $block sram_clock_$tap_index]
  $tap_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $tap_net
  [$inst findITerm clk] connect $tap_net
  set macro_box [$inst getBBox]
  set tap_x [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - $halo - 2000 : [$macro_box xMax] + $halo}]
  $buffer setLocation $tap_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM clock tap %d: %s from %s, arrival %.1f ps for a target of %.1f ps" \
    $tap_index [$inst getName] [$best getName] $best_arrival $target]
  lappend taps [list $inst $buffer $root]
  incr tap_index
}
estimate_parasitics -placement

# Lead per SRAM. Column 1's read data and column 0's inputs have the least
# setup slack of the block, while the other side of each has a few hundred
# picoseconds to spare. Each tap therefore moves by half the difference
# between the two sides, within CTS_SRAM_LEAD_MIN and CTS_SRAM_LEAD_MAX.
proc worst_setup_slack {args} {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set core_mean [lindex [register_arrivals clk] 1]
foreach entry $taps {
  lassign $entry inst buffer root
  set name [$inst getName]
  set read_slack [worst_setup_slack -through [get_pins $name/rd_out*]]
  set inputs {}
  foreach pattern {addr_in* wd_in* we_in* ce_in*} {
    lappend inputs {*}[get_pins $name/$pattern]
  }
  set input_slack [worst_setup_slack -to $inputs]
  if {$read_slack eq "" || $input_slack eq ""} {
    utl::error FLW 54 "SRAM $name has no timed read or input path"
  }
  set tap_arrival [driver_arrival [[$buffer findITerm A] getNet]]
  set lead [expr {$core_mean - $tap_arrival + ($input_slack - $read_slack) / 2.0}]
  set lead [expr {min(max($lead, $::env(CTS_SRAM_LEAD_MIN)), $::env(CTS_SRAM_LEAD_MAX))}]
  lassign [clock_pin_center $inst] pin_x pin_y
  lassign [nearest_tree_net $root [expr {$core_mean - $lead}] $pin_x $pin_y] best best_arrival
  set input [$buffer findITerm A]
  if {$best ne "NULL" && $best ne [$input getNet]} {
    $input disconnect
    $input connect $best
  }
  puts [format "SRAM lead %s: read slack %.1f ps, input slack %.1f ps, lead %.1f ps, tap from %s at %.1f ps" \
    $name $read_slack $input_slack $lead [[$input getNet] getName] [driver_arrival [$input getNet]]]
}
global_connect
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_arrivals "balanced"

save_stage 5_1_cts
