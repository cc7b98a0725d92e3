# Scan flop swap, after the netlist is linked

# The kit has no scan_replace, so each DFFHQN is rebuilt as the SDFH of the same drive and
# flavour under the same name. SDFH has QN only, like DFFHQN, so D, CLK and QN keep their nets.
# SE goes to scan_en now, and SI stays open until the chains are stitched after placement.
# The work runs in a procedure, so that the stage script that sources this keeps its variables.
namespace eval scan_swap {
    proc run {} {
        set block [ord::get_db_block]
        set db [ord::get_db]

        set scan_enable [$block findNet scan_en]
        if {$scan_enable eq "NULL"} {
            error "scan_swap: no net scan_en"
        }

        set swapped 0
        foreach inst [$block getInsts] {
            set master_name [[$inst getMaster] getName]
            if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
                continue
            }
            set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
            if {$scan_master eq "NULL"} {
                error "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavor for [$inst getName]"
            }

            set name [$inst getName]
            set nets {}
            foreach pin {D CLK QN} {
                dict set nets $pin [[$inst findITerm $pin] getNet]
            }
            set status [$inst getPlacementStatus]
            set location [$inst getLocation]
            set orientation [$inst getOrient]
            odb::dbInst_destroy $inst

            set inst [odb::dbInst_create $block $scan_master $name]
            dict for {pin net} $nets {
                if {$net ne "NULL"} {
                    [$inst findITerm $pin] connect $net
                }
            }
            [$inst findITerm SE] connect $scan_enable
            if {$status ne "NONE"} {
                $inst setOrient $orientation
                $inst setLocation {*}$location
                $inst setPlacementStatus $status
            }
            incr swapped
        }

        # What is left must be the reset synchronizers
        # Their flops have an asynchronous reset, which no scan flop of the kit offers.
        set kept {}
        foreach inst [$block getInsts] {
            set master_name [[$inst getMaster] getName]
            if {![regexp {^(DFF|DHL|DLL)} $master_name]} {
                continue
            }
            if {![regexp {^DFFASRHQN} $master_name] || ![regexp {_reset\.stage[12]} [$inst getName]]} {
                error "scan_swap: [$inst getName] ($master_name) is neither a scan flop nor a reset synchronizer stage"
            }
            lappend kept [$inst getName]
        }

        puts "scan_swap: $swapped flops swapped to SDFH, [llength $kept] synchronizer flops kept: [lsort $kept]"
        if {$swapped == 0} {
            error "scan_swap: no DFFHQN found"
        }
    }
}
scan_swap::run
