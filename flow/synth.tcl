# Synthesis of hint_mapper to ASAP7 at the SS corner
yosys -import

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
file mkdir $flow_dir $flow_dir/lib

set sources [exec python3 -c {
import json
print(" ".join(json.load(open("design.json"))["files"]))
}]

# Liberty, RVT first
# ABC reads no compressed Liberty, so the slow views are unpacked into the build folder.
set vt_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
        set name asap7sc7p5t_[format $group $vt].lib
        if {![file exists $flow_dir/lib/$name]} {
            exec gzip -dc $lib_dir/$name.gz > $flow_dir/lib/$name
        }
        lappend vt_libs $flow_dir/lib/$name
    }
    lappend vt_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_128x64.lib]

# The stock list bars the weak xp sizes, scan flops and clock gates. DFFHQx4 is barred as well
# because it has no scan twin, so that every register maps to a DFFHQN that the scan swap can replace.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*} {
    lappend dont_use -dont_use $pattern
}

# Cells and macros as black boxes
foreach lib [concat $vt_libs $macro_libs] {
    read_liberty -lib -overwrite $lib
}

# RTL
# Assertions (the B stepping has one in core_ctrl) are for simulation and proof only
read_slang -D SYNTHESIS --ignore-assertions --top hint_mapper {*}$sources
hierarchy -check -top hint_mapper

# Generic synthesis, flat
# These are the steps of synth without fsm, and every opt keeps don't-care
# start values. The state machine recoding and the merged or dropped flops
# of the stock script left 195 RTL registers without a partner in the
# netlist, which the sign-off comparison with the RTL could not prove.
yosys proc
flatten
opt_expr -keepdc
opt_clean
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc
check
opt -purge -keepdc

# Register names
# Each flop instance takes the name of the register bit that it drives, so that equivalence
# and the scan scripts see the RTL's names.
splitnets
yosys rename -wire -move-to-cell -suffix _reg {t:$_*DFF*}
opt_clean

# Flops, RVT only
dfflibmap -liberty $seq_lib {*}$dont_use
opt -purge
setundef -zero

# Logic
# No adder map, so that ABC maps the carry logic for delay instead of the kit's slow full and
# half adder cells. The script is ORFS's abc_area.script, which despite its name maps for delay.
set abc_script $flow_dir/synth_abc.script
set handle [open $abc_script w]
puts $handle "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $handle
set abc_constr $flow_dir/synth_abc.constr
set handle [open $abc_constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R\nset_load 3.898"
close $handle
set liberty_args {}
foreach lib $vt_libs {
    lappend liberty_args -liberty $lib
}
abc -script $abc_script {*}$liberty_args {*}$dont_use -constr $abc_constr -D 943

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge
check -assert -mapped

# Reports
set stat_args {}
foreach lib [concat $vt_libs $macro_libs] {
    lappend stat_args -liberty $lib
}
tee -q -o $flow_dir/synth_check.txt check
tee -q -o $flow_dir/synth_stat.txt stat {*}$stat_args

proc count {args} {
    set names [string trim [tee -q -s result.string select -list {*}$args]]
    if {$names eq ""} {
        return 0
    }
    return [llength [split $names "\n"]]
}
set total [count t:*_ASAP7_75t_*]
set buffers [count t:BUF*_ASAP7_75t_* t:HB*_ASAP7_75t_*]
set ties [count t:TIE*_ASAP7_75t_*]
set flops [count t:DFF*_ASAP7_75t_*]
set field_srams [count t:fakeram_256x128]
set node_srams [count t:fakeram7_128x64]
set handle [open $flow_dir/synth_cells.txt w]
puts $handle "cells $total"
puts $handle "logic_cells [expr {$total - $buffers - $ties}]"
puts $handle "buffers $buffers"
puts $handle "ties $ties"
puts $handle "flops $flops"
puts $handle "field_srams $field_srams"
puts $handle "node_srams $node_srams"
foreach {name selection} {cell_area t:*_ASAP7_75t_* macro_area t:fakeram*} {
    regexp {Chip area for module '\\hint_mapper': ([0-9.]+)} [tee -q -s result.string stat {*}$stat_args $selection] -> area
    puts $handle [format "%s %.1f" $name $area]
}
foreach {flavor suffix} {RVT R LVT L SLVT SL} {
    set cells [count t:*_ASAP7_75t_$suffix]
    puts $handle [format "%s %d %.1f%%" $flavor $cells [expr {100.0 * $cells / $total}]]
}
close $handle

# Yosys drops a black box whose outputs nothing reads, so a lost SRAM shows here first.
if {$field_srams != 12 || $node_srams != 2} {
    error "expected 12 field and 2 node SRAMs, found $field_srams and $node_srams"
}

write_verilog -noattr -noexpr -nohex -nodec $flow_dir/1_synth.v
