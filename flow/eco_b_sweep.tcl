# B stepping: remove the A cells that the patch left without loads, and
# their own inputs in turn, from the patched database (flow/eco_b.tcl writes
# the candidate nets). Runs on the database alone, without timing or global
# route loaded, since destroying cells and nets in the patch session
# corrupted the heap.
source flow/common.tcl
set reports $flow_dir/reports
set placed $flow_dir/6_3_eco_placed.odb
if {![file exists $placed]} {
  utl::error FLW 79 "eco_b_sweep: $placed is missing"
}
read_db $placed
set block [ord::get_db_block]

proc has_loads {net} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

set file [open $flow_dir/eco_b_sweep.txt]
set old_nets {}
foreach name [split [string trim [read $file]] "\n"] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 80 "eco_b_sweep: no net $name in $placed"
  }
  lappend old_nets $net
}
close $file

set swept {}
set destroyed [dict create]
while {[llength $old_nets] > 0} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[dict exists $destroyed $net] || [has_loads $net]} {
    continue
  }
  set driver ""
  foreach term [$net getITerms] {
    set driver [$term getInst]
  }
  dict set destroyed $net 1
  odb::dbNet_destroy $net
  if {$driver eq "" || [regexp {^(SDF|DFF|ICG|fakeram)} [[$driver getMaster] getName]]} {
    continue
  }
  set live 0
  foreach term [$driver getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [has_loads [$term getNet]]} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  foreach term [$driver getITerms] {
    set input [$term getNet]
    if {$input ne "NULL" && [$term isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
      $term disconnect
      lappend old_nets $input
    }
  }
  lappend swept [$driver getName]
  odb::dbInst_destroy $driver
}
# New cells whose connections a freed cell of A took (flow/eco_b.tcl,
# ECO_B_RECYCLE_DISTANCE): each must be left without a signal connection
set orphans {}
set orphan_file $flow_dir/eco_b_orphans.txt
if {![file exists $orphan_file]} {
  utl::error FLW 81 "eco_b_sweep: $orphan_file is missing"
}
set file [open $orphan_file]
foreach name [split [string trim [read $file]] "\n"] {
  if {$name eq ""} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 82 "eco_b_sweep: no instance $name in $placed"
  }
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
      utl::error FLW 83 "eco_b_sweep: $name, listed as left by the patch, still has [[$term getMTerm] getName] connected"
    }
  }
  lappend orphans $name
  odb::dbInst_destroy $inst
}
close $file
save_stage 6_3_eco_placed
set report [open $reports/eco_b.rpt a]
puts $report "Removed after the patch (flow/eco_b_sweep.tcl): [llength $swept] cells without loads: [lsort $swept]"
puts $report "Removed after the patch: [llength $orphans] new cells whose connections a cell of A took: [lsort $orphans]"
close $report
puts "ECO B: [llength $swept] cells left without loads removed"
