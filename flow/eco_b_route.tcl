# B stepping's ECO route: only the nets that changed against the base
# database (ECO_ROUTE_BASE) are routed, and every other net keeps its wire
source flow/common.tcl
source flow/eco_b_nets.tcl
source $platform/liberty_suppressions.tcl
set_thread_count $::env(ROUTE_THREADS)
set reports $flow_dir/reports
file mkdir $reports
set eco $::env(ECO_NAME)
file delete $flow_dir/$eco.odb $flow_dir/${eco}_markers.odb

load_stage $flow_dir/${eco}_placed.odb [lindex $::env(CTS_CORNERS) 0]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set clocks [clock_nets]
set base [read_base $::env(ECO_ROUTE_BASE)]

# Nets against the base
# A new or changed data net loses what wire it has. A clock net keeps its
# wire. One that gained pins (a new register on its leaf) gets a branch to
# them (below); one whose pins went or moved would lose its wire, which the
# frozen tree does not allow.
set new_nets 0
set held {}
set extended {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set clock [dict exists $clocks $name]
  set old [$base findNet $name]
  if {$old eq "NULL"} {
    if {$clock} {
      utl::error FLW 92 "$name is a new clock net; the clock tree is frozen"
    }
    incr new_nets
    continue
  }
  set pins [pin_places $net]
  set old_pins [pin_places $old]
  if {!$clock} {
    if {$pins ne $old_pins && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  if {[$net getWire] eq "NULL"} {
    if {[$old getWire] ne "NULL"} {
      utl::error FLW 94 "clock net $name has lost its wire"
    }
    continue
  }
  foreach pin $old_pins {
    if {$pin ni $pins} {
      utl::error FLW 93 "clock net $name: pin [lindex $pin 0] went or moved, so its wire would have to go"
    }
  }
  if {$pins eq $old_pins} {
    lappend held $net
  } else {
    lappend extended $net
  }
}

# Pins that stopped earlier incremental routes with DRT-1231 while their net
# kept its wire (ECO_ROUTE_FRESH_PINS): their data nets are routed afresh
# from the first attempt on
proc route_afresh {pin reason} {
  global block clocks
  set term [$block findITerm [string map {[ \\[ ] \\]} $pin]]
  if {$term eq "NULL"} {
    set term [$block findITerm $pin]
  }
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    puts "ECO B route: $pin not found, left"
    return 0
  }
  set net [$term getNet]
  set count [llength [$net getITerms]]
  puts "ECO B route: $reason on $pin, net [$net getName] with $count pins"
  if {[dict exists $clocks [$net getName]]} {
    utl::error FLW 95 "$reason on $pin of clock net [$net getName]: its wire would have to go"
  }
  # A net with more than ECO_ROUTE_NET_PINS pins (scan_en has 17,000) is not
  # routed again: on the second pass that moved the failure to another pin
  if {[$net getWire] eq "NULL" || $count > $::env(ECO_ROUTE_NET_PINS)} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}
set afresh 0
foreach pin [regexp -all -inline {\S+} $::env(ECO_ROUTE_FRESH_PINS)] {
  incr afresh [route_afresh $pin "earlier DRT-1231"]
}

# Held clock nets
# The router rips up and moves neighbouring wires, clock wires among them,
# and their wire type (FIXED) does not stop it. Each clock net is therefore
# made special for the route, with its shapes as special wires, which the
# router keeps clear of. Its own wire is detached, because the router
# rewrites the wires of special nets, and its guides and its pins' access
# points are set aside, because the router rejects a special net's guides
# (DRT-0218) and stops at its pins' access points (DRT-0300).
proc hold {net} {
  global tech block guides wires
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - name x y
      set via [$tech findVia $name]
      if {$via eq "NULL"} {
        set via [$block findVia $name]
      }
      odb::dbSBox_create $special $via $x $y IOWIRE
    } else {
      lassign $shape name x0 y0 x1 y1
      odb::dbSBox_create $special [$tech findLayer $name] $x0 $y0 $x1 $y1 IOWIRE
    }
  }
  set saved {}
  foreach guide [$net getGuides] {
    lappend saved [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set guides $net $saved
  $net clearGuides
  set wire [$net getWire]
  $wire detach
  dict set wires $net $wire
  foreach term [$net getITerms] {
    $term clearPrefAccessPoints
  }
  $net setSpecial
}

proc release {net} {
  global guides wires
  $net destroySWires
  $net clearSpecial
  [dict get $wires $net] attach $net
  $net clearGuides
  foreach saved [dict get $guides $net] {
    lassign $saved layer via_layer box congested jumper to_term
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
}

set guides [dict create]
set wires [dict create]

# Branches to the new pins of clock nets
# The router leaves a net that has a wire as it is, so it would not reach a
# register that joined a clock leaf, and routed whole the leaf loses its
# wire. Each new pin therefore moves, with the nearest load pin that the net
# had in the base as its anchor, to a branch net, which is routed while the
# leaf is held. The branch's wire is then appended to the leaf's, and the
# pins go back to it; the two meet on the anchor's pin.
set branches {}
if {[llength $extended] > 0} {
  global_route -start_incremental
  foreach net $extended {
    set old_pins [dict create]
    foreach pin [pin_places [$base findNet [$net getName]]] {
      dict set old_pins [lindex $pin 0] 1
    }
    set anchors {}
    set new_terms {}
    foreach term [$net getITerms] {
      if {![dict exists $old_pins [[$term getInst] getName]/[[$term getMTerm] getName]]} {
        lappend new_terms $term
      } elseif {[$term isInputSignal]} {
        lappend anchors $term
      }
    }
    if {[llength $anchors] == 0} {
      utl::error FLW 101 "clock net [$net getName] has no load pin of the base to join its new pins to"
    }
    hold $net
    set groups [dict create]
    foreach term $new_terms {
      lassign [[$term getInst] getLocation] x y
      set nearest ""
      foreach anchor $anchors {
        lassign [[$anchor getInst] getLocation] anchor_x anchor_y
        set distance [expr {abs($anchor_x - $x) + abs($anchor_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $anchor
          set best $distance
        }
      }
      dict lappend groups $nearest $term
    }
    dict for {anchor terms} $groups {
      set branch [odb::dbNet_create $block eco_b_branch_[llength $branches]]
      $branch setSigType CLOCK
      dict set clocks [$branch getName] 1
      foreach term [concat [list $anchor] $terms] {
        $term disconnect
        $term connect $branch
      }
      lappend branches [list $net $branch]
      puts "ECO B route: [$branch getName] joins [llength $terms] new pins of [$net getName] at\
        [[$anchor getInst] getName]/[[$anchor getMTerm] getName]"
    }
  }
  global_route -end_incremental
}
foreach net $held {
  hold $net
}
set routed_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr routed_nets
  }
}
puts "ECO B route: $routed_nets nets to route ($new_nets new nets), [llength $branches] branches to new pins\
  of [llength $extended] clock nets, [dict size $guides] clock nets held"

# Detailed route
# A pin can be left without access points in a later iteration (DRT-1231),
# on a net that the ECO did not touch. That data net loses its wire too and
# the route runs again, up to ECO_ROUTE_ATTEMPTS times; there is no route of
# the whole block to fall back on.
set drc_report $reports/${eco}_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $drc_report -droute_end_iter $::env(DRT_ITERATIONS) -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {$pins eq ""} {
    error $message
  }
  if {$attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
    utl::error FLW 96 "the route stopped with DRT-1231 in each of its $attempt attempts"
  }
  set destroyed 0
  foreach {line pin} $pins {
    incr destroyed [route_afresh $pin "attempt $attempt: DRT-1231"]
  }
  if {$destroyed == 0} {
    utl::error FLW 97 "the route stopped with DRT-1231, and no net of its pins can be routed again"
  }
  incr afresh $destroyed
}

dict for {net wire} $wires {
  release $net
}
foreach pair $branches {
  lassign $pair net branch
  set wire [$branch getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 102 "[$branch getName] to the new pins of [$net getName] was not routed"
  }
  [$net getWire] append $wire
  foreach term [$branch getITerms] {
    $term disconnect
    $term connect $net
  }
  odb::dbNet_destroy $branch
}
set file [open $drc_report]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
set summary "ECO B route against $::env(ECO_ROUTE_BASE): $routed_nets nets routed ($new_nets new nets),\
  [llength $branches] branches to new pins of [llength $extended] clock nets, [llength $held] clock nets\
  held whole, $afresh nets routed afresh for pin access, $attempt attempts, $markers router markers"
set report [open $reports/${eco}_route.rpt w]
puts $report $summary
close $report
puts $summary
if {$markers > 0} {
  save_stage ${eco}_markers
  utl::error FLW 98 "$markers router markers after the route, see $drc_report and ${eco}_markers.odb"
}
if {![design_is_routed]} {
  save_stage ${eco}_markers
  utl::error FLW 99 "the design has unrouted nets after the route"
}
save_stage $eco
