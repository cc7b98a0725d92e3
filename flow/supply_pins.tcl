# The block's supply pins are its SUPPLY_PIN_LAYER straps alone. pdngen
# also makes pin shapes where lower straps reach the die's edge (the node
# SRAMs' own M5 straps on the south edge: 32 shapes of 0.12 x 0.024 um on the
# third pass), so each supply pin is made again from its shapes on that
# layer. Wires and vias stay as they are. Sourced by the power-grid stage,
# and by the final stage for databases whose grid predates this step (the
# run of record's layout, runs/third_pass.rst); there it finds nothing on a
# database built by the current power-grid stage.
proc supply_pins_on_layer {layer} {
  set removed 0
  foreach net_name {VDD VSS} {
    foreach term [[[ord::get_db_block] findNet $net_name] getBTerms] {
      foreach pin [$term getBPins] {
        set kept {}
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] eq $layer} {
            lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          } else {
            incr removed
          }
        }
        if {[llength $kept] == [llength [$pin getBoxes]]} {
          continue
        }
        set status [$pin getPlacementStatus]
        odb::dbBPin_destroy $pin
        if {$kept ne ""} {
          set pin [odb::dbBPin_create $term]
          foreach shape $kept {
            odb::dbBox_create $pin {*}$shape
          }
          $pin setPlacementStatus $status
        }
      }
    }
  }
  puts "Supply pin shapes removed off $layer: $removed"
  return $removed
}
