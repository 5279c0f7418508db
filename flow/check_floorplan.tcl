# CI check of the floorplan and scan targets on a placed database

source flow/kit.tcl
set design $::env(DESIGN)
source flow/$design.tcl
set out_dir build/$design
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "global_place"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$out_dir/$stage.odb"}]
source flow/pins.tcl

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

proc pass {message} {
    puts "pass: $message"
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# Utilization at floorplan
if {$level eq "block"} {
    set floorplan [odb::dbDatabase_create]
    odb::read_db $floorplan $out_dir/floorplan.odb
    set floorplan_block [[$floorplan getChip] getBlock]
    set area 0
    foreach inst [$floorplan_block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$floorplan_block getCoreArea]
    set percent [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
    if {abs($percent - $utilization) > 2.0} {
        fail [format "utilization at floorplan %.1f%%, target %.1f%% +- 2" $percent $utilization]
    } else {
        pass [format "utilization at floorplan %.1f%%" $percent]
    }
}

# Macros: orientation and halo, with no row under the halo
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    if {[$inst getOrient] ne "R0"} {
        fail "macro $name is in orientation [$inst getOrient], not R0"
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        fail "macro $name has no halo"
        continue
    }
    lassign [lmap value $macro_halo {expr {round($value * $dbu)}}] halo_x halo_y
    if {[$halo xMin] < $halo_x || [$halo xMax] < $halo_x || [$halo yMin] < $halo_y || [$halo yMax] < $halo_y} {
        fail "macro $name has a halo smaller than $macro_halo um"
    }
    set box [$inst getBBox]
    set keep_out [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [lindex $keep_out 2] && [lindex $keep_out 0] < [$row_box xMax] &&
            [$row_box yMin] < [lindex $keep_out 3] && [lindex $keep_out 1] < [$row_box yMax]} {
            fail "row [$row getName] lies under the keep-out of $name"
            break
        }
    }
}
if {[llength $macros]} {
    pass "[llength $macros] macros in R0 with halos of $macro_halo um"
}

# Slices in one column in symbol order, each SRAM beside its own slice
if {$level eq "top"} {
    set slices [instances_of $slice_master]
    set srams [instances_of $sram_master]
    set previous ""
    foreach slice $slices sram $srams {
        set box [$slice getBBox]
        if {$previous ne ""} {
            set gap [microns [expr {[$box yMin] - [$previous yMax]}]]
            if {[$box xMin] != [$previous xMin]} {
                fail "[$slice getName] is not in the column"
            }
            if {$gap < 0 || $gap > $channel_max} {
                fail [format "channel below %s is %.3f um, limit %.1f um" [$slice getName] $gap $channel_max]
            } else {
                pass [format "channel below %s is %.3f um" [$slice getName] $gap]
            }
        }
        set sram_box [$sram getBBox]
        set middle [expr {([$sram_box yMin] + [$sram_box yMax]) / 2}]
        if {[$sram_box xMin] < [$box xMax] || $middle < [$box yMin] || $middle > [$box yMax]} {
            fail "[$sram getName] is not east of [$slice getName]"
        }
        set previous $box
    }
}

# Pin sides
proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die $::die
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}

set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set expected ""
    foreach {side patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name] && $expected eq ""} {
                set expected $side
            }
        }
    }
    set actual [pin_side $bterm]
    incr checked
    if {$actual ne $expected} {
        incr misplaced
        if {$misplaced <= 10} {
            fail "pin $name is on the $actual side, not $expected"
        }
    }
}
if {$misplaced == 0} {
    pass "$checked pins on their sides"
}

set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
foreach name $middle_pins {
    set box [[$block findBTerm $name] getBBox]
    set offset [microns [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $middle)}]]
    if {$offset > $middle_tolerance} {
        fail [format "pin %s is %.2f um from the middle of its edge" $name $offset]
    }
}

foreach bus $ordered_buses {
    set last -1
    foreach name [bus_bits $bus] {
        set y [[[$block findBTerm $name] getBBox] yMin]
        if {$y <= $last} {
            fail "$bus is not in bit order from the south at $name"
            break
        }
        set last $y
    }
}

foreach {first second} $matched_buses {
    foreach one [bus_bits $first] other [bus_bits $second] {
        if {[[[$block findBTerm $one] getBBox] xMin] != [[[$block findBTerm $other] getBBox] xMin]} {
            fail "$one and $other are not at the same x position"
            break
        }
    }
}

# Scan chains
proc loads_through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[loads_through_buffers [$output getNet]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# Buffers from repair do not count towards the depth.
proc reaches_port {net port depth} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set buffer [string match BUF* [[$inst getMaster] getName]]
        if {!$buffer && $depth == 0} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
                [reaches_port [$output getNet] $port [expr {$buffer ? $depth : $depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set index [expr {$chain + $scan_chain_offset}]
    set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
    set length 0
    set last ""
    while {1} {
        set next ""
        foreach iterm [loads_through_buffers $net] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            break
        }
        incr length
        set last $next
        set net [[$next findITerm QN] getNet]
        if {$length > $scan_flops} {
            break
        }
    }
    set stitched [expr {$stitched + $length}]
    if {$length == 0} {
        fail "scan chain $index has no flops"
    } elseif {![reaches_port $net "$scan_out_port\[$index\]" 3]} {
        fail "scan chain $index does not end on $scan_out_port\[$index\]"
    } elseif {![string match SDFH* [[$last getMaster] getName]]} {
        fail "scan chain $index ends on [$last getName], which is no scan flop"
    } else {
        pass "scan chain $index: $length flops, ends on [$last getName]"
    }
}
if {$stitched != $scan_flops} {
    fail "$stitched of $scan_flops scan flops are on the chains"
}

# Chains of the slices pass through the top
if {$level eq "top"} {
    set index [expr {$scan_chain_offset + $scan_chains}]
    foreach slice [instances_of $slice_master] {
        for {set chain 0} {$chain < $scan_chains} {incr chain} {
            set scan_in [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
            set slice_in [[$slice findITerm "$scan_in_port\[$chain\]"] getNet]
            set slice_out [[$slice findITerm "$scan_out_port\[$chain\]"] getNet]
            if {$scan_in ne $slice_in && [lsearch [loads_through_buffers $scan_in] [$slice findITerm "$scan_in_port\[$chain\]"]] < 0} {
                fail "$scan_in_port\[$index\] does not reach [$slice getName]"
            }
            if {![reaches_port $slice_out "$scan_out_port\[$index\]" 3]} {
                fail "[$slice getName] chain $chain does not reach $scan_out_port\[$index\]"
            }
            incr index
        }
    }
    pass "slice chains checked up to $scan_in_port\[[expr {$index - 1}]\]"
}

# Routing layers against the limits of the level
set limits [open signoff/$design.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> limit_layer
close $limits
set tech [[ord::get_db] getTech]
if {$top_signal_layer ne $limit_layer} {
    fail "top signal layer $top_signal_layer, limit $limit_layer"
}
if {[lindex [split $signal_layers -] end] ne $top_signal_layer ||
    [lindex [split $clock_layers -] end] ne $top_signal_layer} {
    fail "routing layers $signal_layers and $clock_layers do not end on $top_signal_layer"
}
if {[$block getMaxRoutingLayer] != [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
    fail "database routes up to level [$block getMaxRoutingLayer], not $top_signal_layer"
} else {
    pass "signals route on $signal_layers, clocks on $clock_layers"
}

# Kit cells from the RTL, as written
set kit_cells 0
foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst kit_cell]
    if {$property eq "NULL"} {
        continue
    }
    incr kit_cells
    if {[$property getValue] ne [[$inst getMaster] getName]} {
        fail "kit cell [$inst getName] became [[$inst getMaster] getName]"
    }
}
set listed [llength [lsearch -all -inline -not [split [exec cat $out_dir/kept_cells.txt] "\n"] {}]]
if {$kit_cells != $listed} {
    fail "$kit_cells kit cells and macros in the database, $listed in the netlist"
} else {
    pass "$kit_cells kit cells and macros kept"
}

if {$failures} {
    puts "check_floorplan: $failures failures in $database"
    exit 1
}
puts "check_floorplan: $database passed"
