# Pin-access trial: detailed routing to every pin of one field SRAM and its channel neighbour
source flow/common.tcl
read_db $flow_dir/3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The trial SRAM is the north-edge field SRAM nearest the middle of the
# field. Its neighbour is the field SRAM that shares its pin channel: the
# inner one below it when turned, the south one across the channel when
# upright. Both are wired, since they compete for the same tracks.
set die [$block getDieArea]
set candidates {}
foreach inst [field_srams] {
  set box [$inst getBBox]
  if {[$box yMax] > [$die yMax] - $dbu} {
    lappend candidates [list [expr {[$box xMin] + [$box xMax]}] $inst]
  }
}
set candidates [lsort -integer -index 0 $candidates]
set trial [lindex $candidates [expr {[llength $candidates] / 2}] 1]
set trial_box [$trial getBBox]
set clock_pin [[$trial findITerm clk] getBBox]
set pins_east [expr {[$clock_pin xMax] == [$trial_box xMax]}]
set pins_south [expr {[$clock_pin yMin] == [$trial_box yMin]}]
set neighbour ""
set best 0
foreach inst [field_srams] {
  set box [$inst getBBox]
  set own_pin [[$inst findITerm clk] getBBox]
  if {$inst eq $trial || ($pins_east && [$box xMin] < [$trial_box xMax]) ||
      ($pins_east && [$own_pin xMax] == [$box xMax]) ||
      ($pins_south && [$box yMax] > [$trial_box yMin])} {
    continue
  }
  set distance [expr {abs([$box xMin] + [$box xMax] - [$trial_box xMin] - [$trial_box xMax]) +
                      abs([$box yMin] + [$box yMax] - [$trial_box yMin] - [$trial_box yMax])}]
  if {$neighbour eq "" || $distance < $best} {
    set neighbour $inst
    set best $distance
  }
}
puts "Trial SRAM [$trial getName] [$trial getOrient], neighbour [$neighbour getName] [$neighbour getOrient]"

# Only the macros, taps and grid stay
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    odb::dbInst_destroy $inst
  }
}

# One buffer per signal pin, placed just outside the pin's edge and then
# legalized into the nearest rows
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set reach [expr {round(($::env(MACRO_HALO) + 1.0) * $dbu)}]
set pins 0
foreach sram [list $trial $neighbour] {
  set box [$sram getBBox]
  foreach term [$sram getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$term getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[$pin xMin] == [$box xMin]} {
      set x [expr {$x - $reach}]
    } elseif {[$pin xMax] == [$box xMax]} {
      set x [expr {$x + $reach}]
    } elseif {[$pin yMin] == [$box yMin]} {
      set y [expr {$y - $reach}]
    } else {
      set y [expr {$y + $reach}]
    }
    set name "trial_[incr pins]"
    set net [odb::dbNet_create $block $name]
    set cell [odb::dbInst_create $block $buffer $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
      $term connect $net
      [$cell findITerm A] connect $net
    } else {
      [$cell findITerm Y] connect $net
      $term connect $net
      set input [odb::dbNet_create $block "${name}_in"]
      [$cell findITerm A] connect $input
    }
  }
}
global_connect
detailed_placement
check_placement

# Markers already in the database (the grid's skipped vias) are not the router's
set markers_before 0
foreach category [$block getMarkerCategories] {
  incr markers_before [$category getMarkerCount]
}

set_routing_layers -signal $::env(ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
global_route -allow_congestion
detailed_route -output_drc $flow_dir/reports/sram_access_trial.drc -droute_end_iter 20 -verbose 1

set markers [expr {-$markers_before}]
foreach category [$block getMarkerCategories] {
  incr markers [$category getMarkerCount]
}
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
    incr open
  }
}
puts "Pin-access trial: $pins SRAM pins, $markers DRC markers, $open unrouted nets"
if {$markers > 0 || $open > 0} {
  utl::error FLW 30 "pin access to [$trial getName] failed"
}
