# Databases for the self-test of flow/eco_b_wires.tcl, made from tiny.def:
# the base as read, or one of its ECO variants (VARIANT)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_def [file dirname [info script]]/tiny.def
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

proc route {net paths} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  add_paths [odb::dbWire_create $net] $paths 0
}

# Each path is a layer and its points, with an optional via at its end
proc add_paths {wire paths append} {
  global tech
  set encoder [odb::dbWireEncoder]
  if {$append} {
    $encoder append $wire
  } else {
    $encoder begin $wire
  }
  foreach path $paths {
    lassign $path layer points via
    $encoder newPath [$tech findLayer $layer] ROUTED
    foreach {x y} $points {
      $encoder addPoint $x $y
    }
    if {$via ne ""} {
      $encoder addTechVia [$tech findVia $via]
    }
  }
  $encoder end
}

# A register of the leaf swapped to its SLVT twin, a data net routed again
# on another track, and a new register on the clock leaf, whose wire keeps
# its shapes and gains a branch to it (none in the variant "open")
set variant $::env(VARIANT)
if {$variant ne "base"} {
  [$block findInst capture] swapMaster [$db findMaster DFFHQNx1_ASAP7_75t_SL]
  route [$block findNet q_launch] {{M2 {3348 864 4428 864}}}
  set extra [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] extra]
  $extra setLocation 2160 2160
  $extra setPlacementStatus PLACED
  set leaf [$block findNet clk_leaf]
  [$extra findITerm CLK] connect $leaf
  [$extra findITerm D] connect [$block findNet in]
  [$extra findITerm QN] connect [odb::dbNet_create $block extra_q]
  if {$variant ne "open"} {
    add_paths [$leaf getWire] {{M3 {1728 1836 1728 2376} VIA23} {M2 {1728 2376 2268 2376}}} 1
  }
}
if {$variant eq "typed"} {
  # The clock port's net, of signal type CLOCK, on another track
  route [$block findNet clk] {{M2 {96 1404 1188 1404} VIA23} {M3 {1188 1404 1188 1188}}}
} elseif {$variant eq "traced"} {
  # The leaf, of signal type SIGNAL and a clock net only by the traced
  # clock network, routed again
  route [$block findNet clk_leaf] {{M2 {1404 1188 1836 1188} VIA23} {M3 {1836 756 1836 2376}}}
}
write_db $::env(OUT)
