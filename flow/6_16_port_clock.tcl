# Port register clock arrival: early branches to their RVT twins
source flow/common.tcl
set script [file normalize [info script]]

proc ps {value} { return [format %.1f $value] }

# Registers with a timed path from a data input or to an output, by clock
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk s_axi_aclk}} {
      lappend inputs $port
    }
  }
  set found [dict create]
  foreach {side pins} [list endpoint [list -from $inputs] startpoint [list -to [all_outputs]]] {
    foreach path [find_timing_paths {*}$pins -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] {
      set pin [get_property $path $side]
      if {[$pin is_top_level_port] || [catch {get_name [get_property $path ${side}_clock]} clock]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
        continue
      }
      dict set found [[sta::sta_to_db_inst $cell] getName] $clock
    }
  }
  return $found
}

# Clock-pin arrival of every register of a clock that is not a macro
proc arrivals {clock} {
  set result [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1.0e9} {
      utl::error FLW 90 "[get_full_name $pin] has no clock arrival"
    }
    dict set result [[sta::sta_to_db_inst $cell] getName] $arrival
  }
  return $result
}

proc is_clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

# The buffers above a register's clock pin, leaf first, up to its gate
proc clock_buffers {name} {
  set chain {}
  set term [[[ord::get_db_block] findInst $name] findITerm CLK]
  while {1} {
    set net [$term getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} break
    set inst [$driver getInst]
    lappend chain [$inst getName]
    set term ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
        set term $iterm
      }
    }
    if {$term eq ""} break
  }
  return $chain
}

# Registers below a clock buffer
proc buffer_registers {name} {
  set found {}
  set queue [list [[[ord::get_db_block] findInst $name] findITerm Y]]
  while {[llength $queue] > 0} {
    set term [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$term getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        lappend queue [$inst findITerm Y]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

proc rvt_twin {master} {
  if {[regsub {_ASAP7_75t_(SL|L)$} $master {_ASAP7_75t_R} twin]} {
    return $twin
  }
  return ""
}

proc swap_list {file} {
  set names {}
  if {$file ne "" && [file exists $file]} {
    set handle [open $file]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
  }
  return [lsearch -all -inline -not -exact $names ""]
}

# Each corner is timed in a session of its own, as sign-off does, because a
# generated clock's latency mixes between corners loaded together
if {[info exists ::env(PORT_CLOCK_CORNER)]} {
  set corner $::env(PORT_CLOCK_CORNER)
  load_stage $flow_dir/$::env(PORT_CLOCK_INPUT).odb $corner
  set block [ord::get_db_block]
  foreach name [swap_list $::env(PORT_CLOCK_SWAPS)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 91 "swap list names $name, which is not in the block"
    }
    set twin [[ord::get_db] findMaster [rvt_twin [[$inst getMaster] getName]]]
    if {$twin eq "NULL"} {
      utl::error FLW 92 "$name ([[$inst getMaster] getName]) has no RVT twin"
    }
    $inst swapMaster $twin
  }
  # The parasitics go in ahead of the constraints, whose port budgets count
  # from the registers' mean clock arrival when they are read
  read_spef $flow_dir/$::env(PORT_CLOCK_SPEF).spef
  set ::clock_tree_built 1
  read_constraints $::env(FUNC_SDC)
  set_derates
  set_propagated_clock [all_clocks]
  set ports [port_registers]
  foreach clock {clk s_axi_aclk} {
    set period [get_property [get_clocks $clock] period]
    set limit [expr {$::env(PORT_SKEW_LIMIT_FRACTION) * $period - $::env(PORT_SKEW_MARGIN)}]
    puts "RESULT limit $corner $clock [ps $limit]"
    set times [arrivals $clock]
    set mean [expr {[::tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    set low 1e9
    set high -1e9
    set over 0
    set early {}
    dict for {name owner} $ports {
      if {$owner ne $clock} continue
      if {![dict exists $times $name]} {
        utl::error FLW 93 "port register $name has no clock arrival of $clock"
      }
      set distance [expr {[dict get $times $name] - $mean}]
      set low [expr {min($low, $distance)}]
      set high [expr {max($high, $distance)}]
      if {abs($distance) > $limit} {
        incr over
      }
      if {$distance < -$limit} {
        lappend early $name
      }
    }
    puts "RESULT skew $corner $clock [ps $mean] [ps $low] [ps $high] $over"
    # candidate buffers by level
    if {[llength [swap_list $::env(PORT_CLOCK_SWAPS)]] == 0} {
      foreach name $early {
        set level 0
        foreach buffer [clock_buffers $name] {
          incr level
          puts "RESULT candidate $corner $clock $level $buffer [join [buffer_registers $buffer] ,]"
        }
      }
      foreach name $early {
        puts "RESULT early $corner $clock $name"
      }
    }
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  puts "RESULT slack $corner [sta::format_time [sta::worst_slack_cmd max] 2] [sta::format_time [sta::worst_slack_cmd min] 2]"
  exit 0
}

# Parent session
set name $::env(PORT_CLOCK_NAME)
set corners $::env(PORT_CLOCK_CORNERS)
set hold_guard [expr {$::env(PORT_CLOCK_HOLD_GUARD) * 1.0}]
set reports $flow_dir/reports
file mkdir $reports $flow_dir/port_clock
file delete $flow_dir/$name.odb
set report [open $reports/$name.rpt w]
puts $report "Port register clock arrival, [clock format [clock seconds] -format %Y-%m-%d] (flow/6_16_port_clock.tcl)"

# Runs one session for each corner side by side; returns their RESULT lines
proc evaluate {label swaps} {
  global corners script flow_dir report
  set file $flow_dir/port_clock/$label.txt
  set handle [open $file w]
  puts $handle [join $swaps "\n"]
  close $handle
  # one shell runs the sessions side by side and waits for them all; each
  # log ends with its session's exit status
  set jobs {}
  foreach corner $corners {
    set log $flow_dir/logs/port_clock_${label}_$corner.log
    append jobs "(env PORT_CLOCK_CORNER=$corner PORT_CLOCK_SWAPS='$file' THREADS=2\
      '[info nameofexecutable]' -no_init -no_splash -exit '$script' > '$log' 2>&1; echo \"EXIT \$?\" >> '$log') & "
  }
  exec sh -c "${jobs}wait"
  set lines {}
  foreach corner $corners {
    set handle [open $flow_dir/logs/port_clock_${label}_$corner.log]
    set text [read $handle]
    close $handle
    if {![regexp {EXIT (\d+)\s*$} $text -> status] || $status != 0} {
      utl::error FLW 94 "the $corner session of $label failed (see logs/port_clock_${label}_$corner.log)"
    }
    set found 0
    foreach line [split $text "\n"] {
      if {[string match "RESULT slack *" $line]} {
        set found 1
      }
      if {[string match "RESULT *" $line]} {
        # fields as printed: a name may hold backslashes
        lappend lines [lrange [regexp -all -inline {\S+} $line] 1 end]
      }
    }
    if {!$found} {
      utl::error FLW 95 "the $corner session of $label printed no slack line"
    }
  }
  puts $report "\n$label: [llength $swaps] buffers swapped"
  foreach line $lines {
    if {[lindex $line 0] in {skew slack limit}} {
      puts $report "  $line"
    }
  }
  flush $report
  return $lines
}

proc judge {lines} {
  set state [dict create fits 1]
  foreach line $lines {
    switch [lindex $line 0] {
      skew {
        lassign $line - corner clock mean low high over
        if {$over > 0} {
          dict set state fits 0
        }
      }
      slack {
        lassign $line - corner setup hold
        dict set state setup $corner $setup
        dict set state hold $corner $hold
      }
    }
  }
  return $state
}

puts $report "Columns: limit CORNER CLOCK PS; skew CORNER CLOCK MEAN LOWEST HIGHEST OVER (ps from the clock's mean; OVER counts port registers beyond the limit); slack CORNER SETUP HOLD (ps)"
set before [evaluate before {}]
set start [judge $before]
if {[dict get $start fits]} {
  puts $report "\nEvery port register is within the limit: nothing swapped"
  close $report
  read_db $flow_dir/$::env(PORT_CLOCK_INPUT).odb
  save_stage $name
  exit 0
}

# Candidate buffers by level, from every corner's early registers
set early [dict create]
set levels [dict create]
set feeds [dict create]
foreach line $before {
  if {[lindex $line 0] eq "early"} {
    dict set early [lindex $line 3] 1
  } elseif {[lindex $line 0] eq "candidate"} {
    lassign $line - corner clock level buffer registers
    dict set feeds $buffer [split $registers ,]
    if {![dict exists $levels $buffer] || [dict get $levels $buffer] > $level} {
      dict set levels $buffer $level
    }
  }
}
read_db $flow_dir/$::env(PORT_CLOCK_INPUT).odb
set block [ord::get_db_block]
set by_level [dict create]
dict for {buffer level} $levels {
  set shared 0
  foreach register [dict get $feeds $buffer] {
    if {![dict exists $early $register]} {
      set shared 1
    }
  }
  set master [[[$block findInst $buffer] getMaster] getName]
  if {$shared} {
    puts $report "left: $buffer ($master) also clocks registers that are not early"
  } elseif {[rvt_twin $master] eq ""} {
    puts $report "left: $buffer ($master) is RVT already"
  } else {
    dict lappend by_level $level $buffer
  }
}
if {[dict size $by_level] == 0} {
  close $report
  utl::error FLW 96 "port registers beyond the limit, but no clock buffer above them can be swapped (see $reports/$name.rpt)"
}

set swaps {}
set chosen ""
foreach level [lsort -integer [dict keys $by_level]] {
  set swaps [concat $swaps [lsort [dict get $by_level $level]]]
  set state [judge [evaluate level$level $swaps]]
  set fits [dict get $state fits]
  foreach corner $corners {
    set setup_floor [expr {min([dict get $start setup $corner], 0.0)}]
    set hold_floor [expr {min([dict get $start hold $corner], $hold_guard)}]
    if {[dict get $state setup $corner] < $setup_floor || [dict get $state hold $corner] < $hold_floor} {
      puts $report "  level $level costs $corner slack below its floor (setup $setup_floor, hold $hold_floor)"
      set fits -1
    }
  }
  if {$fits == -1} {
    break
  }
  if {$fits} {
    set chosen $level
    break
  }
}
if {$chosen eq ""} {
  close $report
  utl::error FLW 97 "no tree level brings the port registers within the limit at every corner without a slack loss (see $reports/$name.rpt)"
}
foreach buffer $swaps {
  set inst [$block findInst $buffer]
  set from [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster [rvt_twin $from]]
  puts $report "swapped: $buffer $from -> [rvt_twin $from]"
}
puts $report "\nTaken: levels 1 to $chosen, [llength $swaps] buffers"
close $report
save_stage $name
