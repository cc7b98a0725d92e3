# Scan chain stitching by location, after global placement

# The work runs in a procedure, so that the stage script that sources this keeps its variables.
namespace eval scan_stitch {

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

    proc is_buffer {inst} {
        return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
    }

    # A port buffer beside the port's pin, or beside the flop when the pin is not placed yet
    proc add_port_buffer {name input output flop} {
        set block [ord::get_db_block]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        lassign [$flop getLocation] x y
        set port [lindex [concat [$input getBTerms] [$output getBTerms]] 0]
        foreach pin [$port getBPins] {
            if {[$pin getPlacementStatus] ne "NONE"} {
                set box [$pin getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }

    proc port {name} {
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm eq "NULL"} {
            error "scan_stitch: no port $name"
        }
        return $bterm
    }

    # The net behind a scan input's port buffer. The flow buffers ports before the chains exist,
    # when a scan input still drives nothing, so the buffer is usually added here.
    proc scan_in_net {chain flop} {
        set block [ord::get_db_block]
        set bterm [port "scan_in\[$chain\]"]
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $bterm connect $net
        }
        foreach iterm [$net getITerms] {
            if {[is_buffer [$iterm getInst]]} {
                return [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        set buffered [odb::dbNet_create $block "scan_in${chain}_buffered"]
        add_port_buffer "scan_in${chain}_buffer" $net $buffered $flop
        return $buffered
    }

    # Drives a scan output from a chain's last flop through its port buffer. The RTL ties scan_out
    # low until the chains exist, so the tie and the buffers behind it are removed.
    proc connect_scan_out {chain net flop} {
        set block [ord::get_db_block]
        set bterm [port "scan_out\[$chain\]"]
        set tied [$bterm getNet]
        set buffer ""
        if {$tied ne "NULL"} {
            foreach iterm [$tied getITerms] {
                if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
                    set buffer [$iterm getInst]
                }
            }
        }
        if {$buffer ne ""} {
            set input [$buffer findITerm A]
            set tied [$input getNet]
            $input disconnect
            $input connect $net
            prune $tied
        } else {
            if {$tied ne "NULL"} {
                $bterm disconnect
                prune $tied
            }
            set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
            $bterm connect $port_net
            add_port_buffer "scan_out${chain}_buffer" $net $port_net $flop
        }
    }

    proc run {} {
        set block [ord::get_db_block]
        set chains 16
        set axi_chain 15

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
            set previous [scan_in_net $chain [lindex $flops 0 2]]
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

            connect_scan_out $chain $previous [lindex $flops end 2]

            puts [format "scan_stitch: chain %2d %-10s %5d flops, %s to %s" $chain \
                [expr {$chain == $axi_chain ? "s_axi_aclk" : "clk"}] [llength $flops] \
                [string map {\\ {}} [[lindex $flops 0 2] getName]] [string map {\\ {}} [[lindex $flops end 2] getName]]]
        }
    }
}
scan_stitch::run
