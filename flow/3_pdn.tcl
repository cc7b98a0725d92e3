# Power grid: M1/M2 rails, M5/M6 straps, M7 straps as the block's supply pins
source flow/common.tcl
read_db $flow_dir/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
set strap_pitch $::env(STRAP_PITCH)
set top_pitch $::env(TOP_STRAP_PITCH)
set top_width $::env(TOP_STRAP_WIDTH)
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $::env(RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $::env(RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $top_width \
  -spacing [expr {$top_pitch / 2.0 - $top_width}] -pitch $top_pitch -offset [expr {$top_pitch / 4.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 break the deck's V6 spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(TOP_CUT_PITCH)

# Turned SRAMs have their M4 supply stripes parallel to M5, so the M6 straps
# that cross them reach down with stacked vias. Upright ones take the M5
# straps that cross their stripes.
set halo $::env(MACRO_HALO)
set masters {fakeram_256x128 fakeram7_128x64}
set turned 0
set upright 0
foreach inst [concat [field_srams] [node_srams]] {
  if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    incr turned
  } else {
    incr upright
  }
}
if {$turned > 0} {
  define_pdn_grid -name turned_srams -voltage_domains CORE -macro -cells $masters \
    -orient {R90 R270 MXR90 MYR90} -halo [list $halo $halo $halo $halo]
  add_pdn_connect -grid turned_srams -layers {M4 M6}
}
if {$upright > 0} {
  define_pdn_grid -name upright_srams -voltage_domains CORE -macro -cells fakeram_256x128 \
    -orient {R0 R180 MX MY} -halo [list $halo $halo $halo $halo]
  add_pdn_connect -grid upright_srams -layers {M4 M5}
}

# The node SRAMs are 16.7 um wide, so the core's M5 straps at 5.4 um reach
# their M4 supply stripes with about 84 vias a net, and the sign-off drop
# analysis feeds each macro's current in at one node of one stripe: the
# second pass read 2.44% on VDD there, against 0.7% at the field SRAMs. Their
# own M5 straps at NODE_SRAM_STRAP_PITCH give about 420 vias a net.
define_pdn_grid -name node_srams -voltage_domains CORE -macro -cells fakeram7_128x64 \
  -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid node_srams -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(NODE_SRAM_STRAP_PITCH) -offset 0.3
add_pdn_connect -grid node_srams -layers {M4 M5}
add_pdn_connect -grid node_srams -layers {M5 M6}

pdngen

# Supply pins from the M7 straps alone (flow/supply_pins.tcl)
source flow/supply_pins.tcl
supply_pins_on_layer $::env(SUPPLY_PIN_LAYER)

# Supply vias of each SRAM: none on either net leaves the macro dead
set srams [concat [field_srams] [node_srams]]
set counts {}
foreach net_name {VDD VSS} {
  foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M4"} {
        continue
      }
      foreach inst $srams {
        set box [$inst getBBox]
        if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
            [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          dict incr counts "$net_name [$inst getName]"
          break
        }
      }
    }
  }
}
set dead 0
foreach inst $srams {
  set vdd 0
  set vss 0
  catch {set vdd [dict get $counts "VDD [$inst getName]"]}
  catch {set vss [dict get $counts "VSS [$inst getName]"]}
  puts [format "Supply vias %5d VDD %5d VSS %-4s %s" $vdd $vss [$inst getOrient] [$inst getName]]
  if {$vdd == 0 || $vss == 0} {
    incr dead
  }
}
if {$dead > 0} {
  utl::error FLW 20 "$dead SRAMs have a supply net with no via to the grid"
}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

save_stage 3_pdn
