# Pins, wires and clock nets as the B stepping's route and wire check see them

# Each pin of a net with its cell's place and orientation and its shapes in
# the cell, so that a pin of a moved cell or a resized one whose pin shapes
# differ counts as changed, and one of a threshold twin (the same outline
# and pins) or of a wider size with the same pins does not
proc pin_places {net} {
  global master_pins
  set pins {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set mterm [$term getMTerm]
    set key [[$inst getMaster] getName]/[$mterm getName]
    if {![dict exists $master_pins $key]} {
      set shapes {}
      foreach pin [$mterm getMPins] {
        foreach box [$pin getGeometry] {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict set master_pins $key [lsort $shapes]
    }
    lappend pins [list [$inst getName]/[$mterm getName] [$inst getLocation] [$inst getOrient] \
      [dict get $master_pins $key]]
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    lappend pins [list [$term getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $pins]
}
set master_pins [dict create]

# Shapes of a net's wire, by layer or via name and coordinates
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# Clock nets of the loaded block: the nets of signal type CLOCK and every net
# that timing traces from the clocks' sources, so liberty and constraints
# must be loaded. The tree's buffered nets need not carry the type.
proc clock_nets {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set found [$net getName] 1
    }
  }
  set traced [sta::find_all_clk_nets]
  if {[llength $traced] == 0} {
    utl::error FLW 90 "no clock net is traced from the clocks of the constraints"
  }
  foreach net $traced {
    dict set found [$net getName] 1
  }
  return $found
}

proc read_base {path} {
  if {![file exists $path]} {
    utl::error FLW 91 "the base database $path is missing"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return [[$database getChip] getBlock]
}
