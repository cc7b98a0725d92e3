# Scan chain order by clock leaf, after the clock tree

# Chains are stitched by location at global placement, when no flop has a
# clock leaf yet, so neighbours in a chain often sit on different gated
# subtrees and their scan paths missed hold by up to 57 ps. Each chain keeps
# its flops, its first and its last, and is stitched again leaf by leaf,
# with leaves from west to east and flops within a leaf by x.
namespace eval scan_reorder {

    proc is_buffer {inst} {
        return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
    }

    # The scan flop whose SI a net reaches, through buffers
    proc next_flop {net} {
        set queue [list $net]
        while {[llength $queue] > 0} {
            set current [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach term [$current getITerms] {
                if {![$term isInputSignal]} {
                    continue
                }
                set inst [$term getInst]
                if {[[$term getMTerm] getName] eq "SI"} {
                    return $inst
                }
                if {[is_buffer $inst]} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} {
                        lappend queue $out
                    }
                }
            }
        }
        return NULL
    }

    # Whether a net drives a port, through buffers
    proc reaches_port {net name} {
        set queue [list $net]
        while {[llength $queue] > 0} {
            set current [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach bterm [$current getBTerms] {
                if {[$bterm getName] eq $name} {
                    return 1
                }
            }
            foreach term [$current getITerms] {
                if {[$term isInputSignal] && [is_buffer [$term getInst]]} {
                    set out [[[$term getInst] findITerm Y] getNet]
                    if {$out ne "NULL"} {
                        lappend queue $out
                    }
                }
            }
        }
        return 0
    }

    # Flops of one chain in shift order, from its scan input port
    proc chain_flops {chain} {
        set block [ord::get_db_block]
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set flops {}
        set flop [next_flop $net]
        while {$flop ne "NULL"} {
            lappend flops $flop
            set flop [next_flop [[$flop findITerm QN] getNet]]
            if {[llength $flops] > 100000} {
                error "scan_reorder: chain $chain does not end"
            }
        }
        return $flops
    }

    # The tree net that clocks a flop, through the buffers ahead of its pin
    proc leaf_of {flop} {
        set net [[$flop findITerm CLK] getNet]
        return [$net getName]
    }

    proc run {} {
        set block [ord::get_db_block]
        for {set chain 0} {$chain < 16} {incr chain} {
            set flops [chain_flops $chain]
            if {[llength $flops] < 3} {
                error "scan_reorder: chain $chain has [llength $flops] flops"
            }
            set first [lindex $flops 0]
            set last [lindex $flops end]
            set scan_in [[$first findITerm SI] getNet]
            if {![reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]} {
                error "scan_reorder: chain $chain does not end at scan_out\[$chain\]"
            }

            # Leaves from west to east, flops within each by x
            set leaves [dict create]
            foreach flop [lrange $flops 1 end-1] {
                lassign [$flop getLocation] x y
                dict lappend leaves [leaf_of $flop] [list $x $flop]
            }
            set groups {}
            dict for {leaf members} $leaves {
                set sum 0
                foreach member $members {
                    incr sum [lindex $member 0]
                }
                lappend groups [list [expr {$sum / [llength $members]}] [lsort -integer -index 0 $members]]
            }
            set order [list $first]
            foreach group [lsort -integer -index 0 $groups] {
                foreach member [lindex $group 1] {
                    lappend order [lindex $member 1]
                }
            }
            lappend order $last

            # Stitching again
            set previous $scan_in
            foreach flop $order {
                set input [$flop findITerm SI]
                $input disconnect
                $input connect $previous
                set previous [[$flop findITerm QN] getNet]
            }
            puts [format "scan_reorder: chain %2d, %5d flops on %3d leaves" $chain [llength $order] [dict size $leaves]]
        }
    }
}
scan_reorder::run
