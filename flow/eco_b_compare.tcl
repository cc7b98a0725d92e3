# B stepping against A: which registers, outputs and macro inputs changed
yosys -import

set a_netlist $::env(ECO_A_NETLIST)
set b_netlist $::env(ECO_B_NETLIST)
set lib_dir $::env(ECO_LIB_DIR)
set out_dir $::env(ECO_OUT_DIR)
set platform_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

# Flops, clock gates and SRAMs stay black boxes, and the logic cells get
# their Liberty functions.
foreach vt {RVT LVT SLVT} {
    read_liberty -lib $platform_lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {INVBUF_%s_SS_nldm_220122 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
        read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_[format $group $vt].lib
    }
}
read_liberty -lib $platform_lib/fakeram_256x128.lib
read_liberty -lib $platform_lib/fakeram7_128x64.lib

# A layout netlist also holds fill and tap cells, which have no Liberty view
read_verilog $a_netlist
yosys rename hint_mapper gold
read_verilog $b_netlist
yosys rename hint_mapper gate
delete t:FILLER* t:TAPCELL*
hierarchy -check

# The floorplan renames the flops that carry a port's name
# (hint_data[211] becomes hint_data[211]_reg), and so is the synthesized
# netlist here.
foreach module {gold gate} {
    set ports [dict create]
    foreach port [split [string trim [tee -q -s result.string select -list $module/x:*]] "\n"] {
        dict set ports [string range $port [string length $module/] end] 1
    }
    yosys cd $module
    foreach cell [split [string trim [tee -q -s result.string select -list c:*]] "\n"] {
        set name [string range $cell [string length $module/] end]
        regsub {\[[0-9]+\]$} $name {} base
        if {[dict exists $ports $base]} {
            yosys rename $name ${name}_reg
        }
    }
    yosys cd
}

# Both netlists as read, for the cone copy
write_json -selected $out_dir/netlists.json

# Registers cut: each flop, clock gate and SRAM becomes ports named after
# its instance (thr_lo[14].D out, thr_lo[14].QN in), so that every
# register's next state is a function of the same inputs in both designs.
flatten gold gate
yosys rename -hide w:* i:* o:* %d
expose -evert gold gate
splitnets -ports gold gate
opt_clean -purge

# The layout's scan inputs are left out, since the registers are compared
# in functional mode
delete -port gold/o:*.SI gold/o:*.SE gate/o:*.SI gate/o:*.SE

# Ports of one side only. Each is listed and gets a twin on the other side,
# since the miter needs the same ports on both.
set report [open $out_dir/changes.txt w]
set twins {}
foreach {side other tag} {gate gold added gold gate removed} {
    foreach direction {input output} selector {i o} {
        set own [lsort [split [string trim [tee -q -s result.string select -list $side/$selector:*]] "\n"]]
        set them [lsort [split [string trim [tee -q -s result.string select -list $other/$selector:*]] "\n"]]
        foreach port $own {
            set name [string range $port [string length $side/] end]
            if {[lsearch -exact -sorted $them $other/$name] < 0} {
                puts $report "$tag $name"
                lappend twins $other $direction $name
            }
        }
    }
}
foreach {module direction name} $twins {
    add -$direction $name 1 $module
}

# Every output pair goes into one miter, whose compare outputs ABC's SAT
# sweeping proves together. The sweep merges the logic that is equal in
# both, so that a compare output (1 for equal) that is proved is constant 1.
setundef -undriven -zero gold gate
miter -equiv -flatten -make_outcmp gold gate miter
hierarchy -top miter
chtype -map \$eqx \$eq
techmap
aigmap
write_aiger -map $out_dir/miter.map $out_dir/miter.aig
exec yosys-abc -c "read_aiger $out_dir/miter.aig; strash; fraig; fraig -C 20000; strash; write_aiger $out_dir/swept.aig" \
    > $out_dir/abc.log

# Outputs that are not constant 1 after the sweep
set handle [open $out_dir/swept.aig rb]
set header [split [gets $handle]]
set outputs [lindex $header 4]
for {set index 0} {$index < [lindex $header 3]} {incr index} {
    gets $handle
}
set open_outputs {}
for {set index 0} {$index < $outputs} {incr index} {
    if {[string trim [gets $handle]] ne "1"} {
        lappend open_outputs $index
    }
}
close $handle
set names [dict create]
set handle [open $out_dir/miter.map]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^output ([0-9]+) ([0-9]+) (\S+)$} $line -> index bit name]} {
        dict set names $index [list $name $bit]
    }
}
close $handle
foreach index $open_outputs {
    lassign [dict get $names $index] name bit
    if {[regsub {^cmp_} $name {} name]} {
        puts $report "changed $name"
    }
}
close $report
