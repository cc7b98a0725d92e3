# Scan chain stitching by location, after global placement

set block [ord::get_db_block]
set chains 16
set axi_chain 15

# The port that drives a net, through buffers and clock gates
proc driving_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "scan_stitch: net [$net getName] has no driver"
        }
        set master_name [[$driver getMaster] getName]
        switch -glob $master_name {
            BUF* - HB* { set net [[$driver findITerm A] getNet] }
            ICG* { set net [[$driver findITerm CLK] getNet] }
            default { error "scan_stitch: net [$net getName] is driven by [$driver getName] ($master_name)" }
        }
    }
}

# Removes a tie or buffer that drives nothing any more, and then its own input
proc prune {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                return
            }
            set driver [$iterm getInst]
        }
        odb::dbNet_destroy $net
        set net NULL
        if {$driver ne "" && [regexp {^(BUF|HB|TIE)} [[$driver getMaster] getName]]} {
            set input [$driver findITerm A]
            if {$input ne "NULL"} {
                set net [$input getNet]
            }
            odb::dbInst_destroy $driver
        }
    }
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Scan flops by clock domain
set domains [dict create clk {} s_axi_aclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "scan_stitch: [$inst getName] is not placed"
    }
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [driving_port $enable] ne "scan_en"} {
        error "scan_stitch: SE of [$inst getName] is not on scan_en"
    }
    set clock [driving_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $clock]} {
        error "scan_stitch: [$inst getName] is clocked from $clock"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $x $y $inst]
}

# Chain order
# The core registers are cut into horizontal bands of equal count, one chain each, and every
# chain runs west to east, from the scan inputs on the west edge towards the outputs on the east.
# The s_axi_aclk registers form chain 15 alone, which the SDC counts from that clock.
set core [lsort -integer -index 1 [dict get $domains clk]]
set core_chains [expr {$chains - 1}]
set order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core] / $core_chains}]
    set last [expr {($chain + 1) * [llength $core] / $core_chains - 1}]
    dict set order $chain [lsort -integer -index 0 [lrange $core $first $last]]
}
dict set order $axi_chain [lsort -integer -index 0 [dict get $domains s_axi_aclk]]

# Stitching
dict for {chain flops} $order {
    if {[llength $flops] == 0} {
        error "scan_stitch: chain $chain is empty"
    }
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $flops {
        set inst [lindex $flop 2]
        set input [$inst findITerm SI]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }

    # The RTL ties scan_out low until the chains exist
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
        $port disconnect
        prune $tied
    }
    $port connect $previous

    puts [format "scan_stitch: chain %2d %-10s %5d flops, %s to %s" $chain \
        [expr {$chain == $axi_chain ? "s_axi_aclk" : "clk"}] [llength $flops] \
        [[lindex $flops 0 2] getName] [[lindex $flops end 2] getName]]
}
