# Floorplan: die, SRAM placement, keep-outs, taps and pins
source flow/common.tcl
source $platform/liberty_suppressions.tcl

read_kit_lefs
read_kit_liberty {ss}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints $::env(FUNC_SDC)

if {![file exists $::env(SCAN_SWAP_TCL)]} {
  utl::error FLW 10 "$::env(SCAN_SWAP_TCL) is missing: the scan swap comes with synthesis"
}
source $::env(SCAN_SWAP_TCL)

# Flops that drive a port carry the port's name after synthesis, and a SPEF
# node of that port's net (hint_data[211]:8) then reads as a pin of the flop,
# which leaves the net without parasitics. Such flops get a suffix.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set escaped [string map {[ \\[ ] \\]} [$bterm getName]]
  set inst [$block findInst $escaped]
  if {$inst ne "NULL"} {
    $inst rename "${escaped}_reg"
    incr renamed
  }
}
puts "Floorplan: $renamed instances named like ports renamed"

# One tie cell for each constant pin, placed beside its load
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]

# Die from the netlist's area at the starting utilization
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set row_pair 0.54
set site_step 0.432
set die_height [expr {$row_pair * round(sqrt($core_area / $::env(ASPECT_RATIO)) / $row_pair)}]
set die_width [expr {$site_step * round($core_area / $die_height / $site_step)}]

# The outline is fixed at RTL freeze (DIE_SIZE). Sized from the netlist, the
# die grew by one row pair to 62,672 um2 once synthesis kept every register.
if {$::env(DIE_SIZE) ne ""} {
  lassign $::env(DIE_SIZE) die_width die_height
}
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um" \
  $cell_area $macro_area $die_width $die_height]

# The rows stop short of the die edges, so that the rails, the straps and
# their vias stay inside the die and only the M7 straps become supply pins.
# The outer SRAMs still sit on the die edge.
set margin_x 0.54
set margin_y 0.27
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]" \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Places a macro and then moves it by less than one track, away from the
# die edge, so that its pins lie on the tracks that reach them: M5 for turned
# SRAMs, whose pin edge is horizontal, and M4 for upright ones.
proc place_on_track {inst x y orient {direction 1}} {
  set dbu 1000.0
  set pitch 0.048
  set offset 0.012
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set pin [[$inst findITerm clk] getBBox]
  set turned [expr {$orient in {R90 R270 MXR90 MYR90}}]
  if {$turned} {
    set centre [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  } else {
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  }
  set shift [expr {fmod(fmod($direction * ($offset - $centre), $pitch) + $pitch, $pitch)}]
  if {$turned} {
    set x [expr {$x + $direction * $shift}]
  } else {
    set y [expr {$y + $direction * $shift}]
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Field SRAMs. The instance path gives the column and the bank within it:
# u_field_store.u_column1.gen_bank[2].u_sram.u_ram is column 1, bank 2.
# Columns 0 and 1 hold statistics banks 0-3 and 4-7, column 2 mode banks
# 0-3, and banks 0 and 2 of each column go north, 1 and 3 south.
set field_name_pattern {u_column([0-9]).*gen_bank[^0-9]*([0-9])}
set field_x $::env(WEST_ZONE_WIDTH)
set sram_long 84.0
set sram_short 16.72
set field_layout $::env(FIELD_ORIENT)

# Turned: two bands of two rows of three, pins facing the centre line, the
# lower bank of each pair in the inner row.
set gap_column $::env(FIELD_COLUMN_GAP)
set gap_row $::env(FIELD_ROW_GAP)

# Upright and row: six pairs along the field, the even bank with its pins
# east, then the shared pin channel, then the odd bank with its pins west.
# Upright puts even banks on the north edge and odd ones on the south edge,
# row puts all twelve on the south edge.
set channel $::env(FIELD_CHANNEL)
set gap_back $::env(FIELD_BACK_GAP)
set pair_pitch [expr {2 * $sram_short + $channel + $gap_back}]

if {$field_layout eq "turned"} {
  set field_end [expr {$field_x + 3 * $sram_long + 2 * $gap_column}]
} elseif {$field_layout in {upright row}} {
  set field_end [expr {$field_x + 6 * $pair_pitch - $gap_back}]
} else {
  utl::error FLW 13 "FIELD_ORIENT must be turned, upright or row, not $field_layout"
}

set placed {}
foreach inst [field_srams] {
  set name [$inst getName]
  if {![regexp $field_name_pattern $name -> column slot] || $column > 2 || $slot > 3} {
    utl::error FLW 11 "field SRAM $name names no column and bank"
  }
  set field [expr {$column == 2 ? "mode" : "stat"}]
  set bank [expr {$column == 2 ? $slot : 4 * $column + $slot}]
  set key $field$bank
  if {[dict exists $placed $key]} {
    utl::error FLW 12 "field SRAM $name: bank $key is doubled"
  }
  dict set placed $key $name
  set group [expr {$field eq "mode" ? 2 : $bank / 4}]
  set north [expr {$bank % 2 == 0}]
  if {$field_layout eq "turned"} {
    set outer [expr {($bank / 2) % 2}]
    set x [expr {$field_x + $group * ($sram_long + $gap_column)}]
    set y [expr {$outer ? 0.0 : $sram_short + $gap_row}]
    if {$north} {
      set y [expr {$die_height - $sram_short - $y}]
      set orient R90
    } else {
      set orient R270
    }
    set direction 1
    set place "group $group [expr {$outer ? "outer" : "inner"}] row"
  } else {
    set pair [expr {2 * $group + ($bank / 2) % 2}]
    set x [expr {$field_x + $pair * $pair_pitch}]
    if {$north && $field_layout eq "row"} {
      set y 0.0
      set orient MY
      set direction 1
    } elseif {$north} {
      set y [expr {$die_height - $sram_long}]
      set orient R180
      set direction -1
    } else {
      set x [expr {$x + $sram_short + $channel}]
      set y 0.0
      set orient R0
      set direction 1
    }
    set place "pair $pair"
  }
  place_on_track $inst $x $y $orient $direction
  puts [format "Field SRAM %-6s %s %s at (%.3f, %.3f) %s: %s" $key \
    [expr {$north ? "north" : "south"}] $place [expr {[[$inst getBBox] xMin] / 1000.0}] \
    [expr {[[$inst getBBox] yMin] / 1000.0}] $orient $name]
}
if {[dict size $placed] != 12} {
  utl::error FLW 14 "found [dict size $placed] field SRAMs, expected 12"
}
puts [format "Zones: west 0 to %.3f, field to %.3f, east to %.3f um" $field_x $field_end $die_width]

# Node SRAMs upright on the north and south edges of the east zone, pins west
set node_x [expr {$field_end + $::env(NODE_SRAM_OFFSET)}]
set nodes [node_srams]
if {[llength $nodes] != 2} {
  utl::error FLW 15 "found [llength $nodes] node SRAMs, expected 2"
}
set node_height 21.6
place_on_track [lindex $nodes 0] $node_x [expr {$die_height - $node_height}] MX -1
place_on_track [lindex $nodes 1] $node_x 0.0 R0
foreach inst $nodes {
  set box [$inst getBBox]
  puts [format "Node SRAM at (%.3f, %.3f) %s: %s" [expr {[$box xMin] / 1000.0}] \
    [expr {[$box yMin] / 1000.0}] [$inst getOrient] [$inst getName]]
}

# Keep-outs and taps. The rows under each macro and its halo are cut, and
# every row piece gets taps at both ends, so short rows beside macros are
# tapped too.
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# The rows between the field SRAMs are held to a low density. Left open, the
# placer spreads the scheduler and lanes along the whole field, and their
# lane-to-lane paths then cross it.
create_blockage -region [list $field_x 0 $field_end $die_height] -max_density $::env(FIELD_DENSITY)

# Walker area, held to its density so that the near-threshold split of the
# later ECO finds room beside the walker's loop. A fence would hold the walker
# tighter, but this global placer diverges on fenced groups (GPL-0304).
lassign $::env(WALKER_X) x0 x1
lassign $::env(WALKER_Y) y0 y1
set x1 [expr {min($field_end + $x1, $die_width)}]
create_blockage -region [list [expr {$field_end + $x0}] $y0 $x1 $y1] -max_density $::env(WALKER_DENSITY)

# Pins on the short edges only, evenly along each, north first
proc bus_bits {name high low} {
  set bits {}
  for {set i $high} {$i >= $low} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc place_edge_pins {edge names die_width die_height} {
  set layer $::env(PIN_LAYER)
  set pitch 0.048
  set length 0.192
  set count [llength $names]
  set step [expr {$pitch * floor(($die_height - 2.0) / $count / $pitch)}]
  set y [expr {0.012 + $pitch * round(($die_height + ($count - 1) * $step) / 2.0 / $pitch)}]
  set x [expr {$edge eq "west" ? $length / 2.0 : $die_width - $length / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list $length 0.024] -force_to_die_boundary -placed_status
    set y [expr {$y - $step}]
  }
}

set axi_write {s_axi_awvalid s_axi_awready}
lappend axi_write {*}[bus_bits s_axi_awaddr 11 0] {*}[bus_bits s_axi_awprot 2 0]
lappend axi_write s_axi_wvalid s_axi_wready {*}[bus_bits s_axi_wdata 31 0] {*}[bus_bits s_axi_wstrb 3 0]
lappend axi_write s_axi_bvalid s_axi_bready {*}[bus_bits s_axi_bresp 1 0]
set axi_read {s_axi_arvalid s_axi_arready}
lappend axi_read {*}[bus_bits s_axi_araddr 11 0] {*}[bus_bits s_axi_arprot 2 0]
lappend axi_read s_axi_rvalid s_axi_rready {*}[bus_bits s_axi_rdata 31 0] {*}[bus_bits s_axi_rresp 1 0]
set west [concat $axi_write {rec_valid rec_ready} [bus_bits rec_data 127 64] \
  {clk rst_n s_axi_aclk s_axi_aresetn} [bus_bits rec_data 63 0] $axi_read \
  {scan_en test_mode} [bus_bits scan_in 15 0]]
set east [concat [bus_bits scan_out 7 0] [bus_bits hint_data 255 128] {hint_valid hint_ready} \
  [bus_bits hint_data 127 0] [bus_bits scan_out 15 8]]
place_edge_pins west $west $die_width $die_height
place_edge_pins east $east $die_width $die_height

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    puts "Port [$bterm getName] has no pin"
    incr unplaced
  }
}
if {$unplaced > 0} {
  utl::error FLW 16 "$unplaced ports are not on the pin lists"
}

save_stage 2_floorplan
