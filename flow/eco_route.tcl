# Electrical and hold ECO on the routed database: buffers and sizes from
# the extracted wires, with an incremental route
#
# The estimates of global routing read some nets at half their routed
# capacitance (trial t9: a scan-enable fanout net of 17 loads over 73 um,
# 15.1 fF estimated and 35.9 fF extracted, 445 ps of slew at SS against
# 320), so no margin on the estimate covers them. This stage reads the
# timing ECO's extraction (flow/eco.tcl, whose Vt swaps leave every wire as
# it was), repairs slew and capacitance on it, upsizes the drivers of any
# pin still over the limit, repairs hold, and routes only what changed. The session does
# not extract, since extraction drops the router's patches from the
# database.
#
# It runs twice (Makefile): from the timing ECO (ECO_SOURCE eco) to
# eco_route, then from eco_route with its own extraction to eco_hold. The
# first pass times the nets that it changes on stale or no parasitics, and
# the second repairs what that hid. ECO_SOURCE.spef is the source's
# extraction.

set corners {SS FF}
set macro_views final
source flow/setup.tcl
source flow/report.tcl
set source $::env(ECO_SOURCE)
set target $::env(ECO_TARGET)
load_stage $source
set ::clock_tree_built 1
read_constraints
ignore_cells
foreach corner $corners {
    read_spef -corner $corner $out_dir/$source.spef
}
# Port budgets count from the clock arrival with the wires in place.
read_constraints
set block [ord::get_db_block]

# Pins over the slew limit at any corner, and their drivers
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set report [sta::redirect_string_end]
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
            lappend pins $pin_name
        }
    }
    return [lsort -unique $pins]
}

proc net_driver {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
        return {}
    }
    if {[get_property $pin direction] eq "output"} {
        return $pin
    }
    return [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

set violators [slew_violators]
puts "Before the electrical ECO: [llength $violators] pins over the slew limit; [corner_slacks]"

# Every cell keeps its place: only new and resized cells move.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

# The resizer times existing nets on the extracted parasitics; the nets it
# makes have none, so it keeps a margin.
repair_electrical

# A pin can stay over the limit where its driver's own input slew is slow
# or the resizer left the net: the driver moves to the next stronger size
# of its function and Vt flavour, up to eco_upsize_rounds times.
proc cell_parts {name} {
    if {[regexp {^(.+?)x(p?\d+(p\d+)?)([a-z]*)_ASAP7_75t_([A-Z]+)$} $name -> base strength - tail suffix]} {
        return [list $base [expr {[string map {p .} [expr {[string match p* $strength] ? "0$strength" : $strength}]] + 0.0}] $suffix]
    }
    return {}
}
proc port_names {cell} {
    return [lsort [lmap port [get_lib_pins -of_objects $cell] {get_property $port name}]]
}
proc next_size {cell_name} {
    set parts [cell_parts $cell_name]
    if {$parts eq ""} {
        return {}
    }
    lassign $parts base strength suffix
    set ports [port_names [lindex [get_lib_cells */$cell_name] 0]]
    set best {}
    set best_strength 0
    foreach candidate [get_lib_cells -quiet */${base}x*_ASAP7_75t_$suffix] {
        set name [get_name $candidate]
        set candidate_parts [cell_parts $name]
        if {$candidate_parts eq "" || [lindex $candidate_parts 0] ne $base} {
            continue
        }
        set candidate_strength [lindex $candidate_parts 1]
        if {$candidate_strength <= $strength || ($best ne "" && $candidate_strength >= $best_strength)} {
            continue
        }
        if {[lsearch -exact [lmap pattern $::dont_use_cells {string match $pattern $name}] 1] >= 0} {
            continue
        }
        if {[port_names $candidate] ne $ports} {
            continue
        }
        set best $name
        set best_strength $candidate_strength
    }
    return $best
}
set upsized 0
for {set round 0} {$round < $eco_upsize_rounds} {incr round} {
    set drivers {}
    foreach pin_name [slew_violators] {
        foreach driver [net_driver $pin_name] {
            set inst [$driver instance]
            dict set drivers [get_full_name $inst] $inst
        }
    }
    set changed 0
    dict for {name inst} $drivers {
        set best [next_size [get_property $inst ref_name]]
        if {$best ne ""} {
            replace_cell $inst [lindex [get_lib_cells */$best] 0]
            incr changed
        }
    }
    puts "Upsize round $round: [dict size $drivers] drivers of pins over the limit, $changed upsized"
    incr upsized $changed
    if {$changed == 0} {
        break
    }
}

# Hold at FF on the extracted wires
# The repairs before routing keep margins for the capture clocks' move in
# routing, taken at the 95th percentile. What is left under
# routed_hold_margin is repaired here, where the wires are known.
puts "Before the hold repair: [corner_slacks]"
repair_timing -hold -hold_margin $routed_hold_margin -max_buffer_percent $hold_buffer_percent -verbose
puts "After the hold repair: [corner_slacks]"

# Legalise the new and resized cells around the others.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        dict set touched $name 1
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        dict set touched $name 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location status
        if {$status eq "PLACED"} {
            $inst setPlacementStatus PLACED
        }
        if {[$inst getLocation] ne $location} {
            dict set touched $name 1
        }
    }
}
check_placement -verbose

# Every net of a new, resized or moved cell is routed again.
set nets {}
dict for {name -} $touched {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "Electrical ECO ($target): [dict size $touched] new, resized or moved cells ($upsized upsized), [dict size $nets] nets to route again"
if {![dict size $touched]} {
    # Nothing changed: the routed database stands as it is.
    global_route -end_incremental
    save_stage $target
} else {
    global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_$target.rpt -verbose

    # The router can stop on an untouched cell's pin that has no access point
    # beside a new cell (DRT-1231, trial t11: u_loop.index[1]_reg/SI), which
    # ends the session. The database before the detailed route is kept, so
    # that flow/eco_route_again.tcl can route it again.
    save_stage ${target}_unrouted
    route_and_check $target
    save_stage $target
}
