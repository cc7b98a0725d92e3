# Kit views and helpers shared by the OpenROAD stages

set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

proc read_kit_lefs {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram7_128x64.lef
}

# The cell libraries are read ahead of the SRAMs, because the first Liberty
# read sets the SDC's units (ps and fF) and the SRAM views are in ns and pF.
# The SRAMs ship one typical view, which serves at every corner.
proc read_kit_liberty {corners} {
  global platform
  set lib_dir $platform/lib/NLDM
  set corner_tags {ss SS tt TT ff FF}
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    foreach vt {RVT LVT SLVT} {
      foreach group {AO OA SIMPLE} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
  }
  foreach corner $corners {
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $lib_dir/fakeram7_128x64.lib
  }
}

# Reads an SDC and stops on any object that it names and the design lacks.
# OpenSTA only warns about those, so its messages are caught and counted.
proc read_constraints {sdc} {
  utl::teeStringBegin
  # one file or a list (the B stepping adds its own to the functional one)
  foreach file $sdc {
    read_sdc $file
  }
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|matched nothing|no .* matched)} $messages]
  if {$unmatched > 0} {
    utl::error FLW 1 "$sdc: $unmatched constraint(s) match nothing"
  }
}

# Derates that sign-off times with: 5% on cells and nets, 10% on views that
# are typical only (the SRAMs). The functional SDC sets the same; they are
# repeated here so that no stage ever times without them.
proc set_derates {} {
  set ocv $::env(OCV_DERATE)
  set typical $::env(TYPICAL_ONLY_DERATE)
  set_timing_derate -early [expr {1.0 - $ocv}]
  set_timing_derate -late [expr {1.0 + $ocv}]
  set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
  set_timing_derate -cell_delay -early [expr {1.0 - $typical}] $srams
  set_timing_derate -cell_delay -late [expr {1.0 + $typical}] $srams
}

proc set_wire_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
}

proc load_stage {odb corners} {
  read_db $odb
  read_kit_liberty $corners
}

proc field_srams {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend found $inst
    }
  }
  return $found
}

proc node_srams {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
}
