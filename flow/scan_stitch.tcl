# Scan stitching by location, after global placement

# Orders flops for travel along one axis (0 for x, 1 for y). The chain snakes
# through narrow strips across that axis, so a hop is short both ways.
proc flop_order {flops axis descending} {
    set strip_width [expr {round($::scan_strip_width * $::dbu)}]
    set keyed {}
    foreach flop $flops {
        set location [$flop getLocation]
        set strip [expr {[lindex $location $axis] / $strip_width}]
        if {$descending} {
            set strip [expr {-$strip}]
        }
        set across [lindex $location [expr {1 - $axis}]]
        if {$strip % 2} {
            set across [expr {-$across}]
        }
        lappend keyed [list $strip $across $flop]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

proc split_even {items count} {
    set groups {}
    set size [llength $items]
    for {set group 0} {$group < $count} {incr group} {
        set first [expr {$group * $size / $count}]
        set last [expr {($group + 1) * $size / $count - 1}]
        lappend groups [lrange $items $first $last]
    }
    return $groups
}

proc sorted_by_location {flops index} {
    set keyed {}
    foreach flop $flops {
        lappend keyed [list [lindex [$flop getLocation] $index] $flop]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $entry 1]
    }
    return $sorted
}

proc chain_orders {flops} {
    set chains {}
    if {$::scan_route eq "folded"} {
        # Bands from south to north. Each chain leaves the east edge along the
        # lower half of its band and returns along the upper half.
        foreach band [split_even [sorted_by_location $flops 1] $::scan_chains] {
            lassign [split_even $band 2] outward inward
            lappend chains [concat [flop_order $outward 0 1] [flop_order $inward 0 0]]
        }
    } else {
        # Columns from west to east, each chain running from south to north
        foreach column [split_even [sorted_by_location $flops 0] $::scan_chains] {
            lappend chains [flop_order $column 1 0]
        }
    }
    return $chains
}

# Removes the tie or buffer that drove a scan output in the netlist, and the
# tie behind a buffer once nothing else reads it.
proc remove_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        $iterm disconnect
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        set outputs_used 0
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                set outputs_used 1
            }
        }
        if {!$outputs_used} {
            odb::dbInst_destroy $inst
            foreach input $inputs {
                if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
                    remove_driver $input
                    odb::dbNet_destroy $input
                }
            }
        }
    }
}

proc new_cell {master_name name location} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    set test_mode [port_net $::test_mode_port]
    set record [open $::out_dir/scan_chains.txt w]
    puts $record "# chain scan_in scan_out flops inverting, then the flops from scan_in to scan_out;\
        inverting is 1 if the chain inverts as stitched (each flop from SI to QN and each inserted inverter\
        count once), else 0"

    set index 0
    foreach chain [chain_orders $flops] {
        set scan_in "$::scan_in_port\[[expr {$index + $::scan_chain_offset}]\]"
        set scan_out "$::scan_out_port\[[expr {$index + $::scan_chain_offset}]\]"
        set previous [port_net $scan_in]
        # Inversions on the chain as stitched, from scan_in to scan_out
        set inversions 0
        foreach flop $chain {
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$flop getName]_scan"]
                [$flop findITerm QN] connect $previous
            }
            # SI to QN inverts.
            incr inversions
        }

        # SDFH shifts through QN, so each flop inverts. An odd chain gets an
        # inverter at its end, so that every chain passes its data unchanged.
        set last [lindex $chain end]
        set location [$last getLocation]
        if {[llength $chain] % 2} {
            set inverter [new_cell INVx1_ASAP7_75t_R scan_out${index}_inverter $location]
            [$inverter findITerm A] connect $previous
            set previous [odb::dbNet_create $block scan_out${index}_tail]
            [$inverter findITerm Y] connect $previous
            incr inversions
        }

        # The output is held low in functional mode. The AND passes the chain
        # unchanged in shift, so it adds no inversion.
        set output_net [port_net $scan_out]
        remove_driver $output_net
        set gate [new_cell AND2x2_ASAP7_75t_R scan_out${index}_gate $location]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $test_mode
        [$gate findITerm Y] connect $output_net

        puts $record "chain $index $scan_in $scan_out [llength $chain] [expr {$inversions % 2}]"
        foreach flop $chain {
            puts $record "  [$flop getName]"
        }
        incr index
    }
    close $record
    puts "Scan stitching: [llength $flops] flops in $index chains"
}
