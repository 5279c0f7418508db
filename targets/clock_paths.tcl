# Clock paths of register pins in flat walnut_rx: the late arrival at a pin,
# the cells from the clock's port to it, and the check that the path runs
# through one clock mux and at most one gate (targets/clock_targets.tcl,
# targets/clock_regions.tcl)

# Latency of a register clock pin
# Insertion and skew are both taken from the late arrival at each pin
# (slow corner, late derate), so the derate of a shared trunk never shows
# up as skew.
proc latency {pin clock edge} {
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    return [expr {$arrival - [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]}]
}

# Clock path of a pin
# The cells between the clock's port and the pin, found by walking the
# timing graph back through the edges that carry a clock
proc clock_path {pin} {
    if {[info exists ::clock_path_of($pin)]} {
        return $::clock_path_of($pin)
    }
    set sources {}
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        set from [$edge from_pin]
        if {[$edge role] in {wire combinational} && $from ne $pin && [sta::is_clock $from]} {
            dict set sources $from $edge
        }
    }
    $edges finish
    if {![dict size $sources]} {
        set path [list [get_full_name $pin]]
    } elseif {[dict size $sources] > 1} {
        set path [list "several clock inputs at [get_full_name $pin]"]
    } else {
        set edge [lindex [dict values $sources] 0]
        set path [clock_path [$edge from_pin]]
        if {[$edge role] ne "wire"} {
            lappend path [$pin instance]
        }
    }
    set ::clock_path_of($pin) $path
    return $path
}

proc cell_kind {instance} {
    set cell [$instance liberty_cell]
    if {[$cell is_buffer] || [$cell is_inverter]} {
        return buffer
    }
    return [expr {[is_clock_gate $instance] ? "gate" : "logic"}]
}

# Region of each register, from the gate on its clock path
# A path must run from the clock's port through one clock mux and then at
# most one of the top's gates, named u_gate_<region> in the RTL. Inside a
# slice it may pass one more gate: the slice's own gate of its held
# registers (the specification, Slice arithmetic and registers). Instances
# inside a slice are those named u_slice<n>/... in the flat netlists.
proc in_slice {name} {
    return [regexp {^u_slice[0-9]+/} $name]
}

proc path_fault {path port} {
    set instances [lrange $path 1 end]
    return [path_kinds_fault [lindex $path 0] $port [lmap instance $instances {get_full_name $instance}] \
        [lmap instance $instances {cell_kind $instance}]]
}

# The rule on names and kinds alone (buffer, gate or logic, from the port
# on), so that targets/clock_paths_test.tcl can try it on made-up paths
proc path_kinds_fault {start port names kinds} {
    if {$start ne $port} {
        return "starts at $start"
    }
    set others [llength [lsearch -all $kinds logic]]
    if {$others != 1} {
        return "$others cells other than buffers and gates"
    }
    set mux [lsearch $kinds logic]
    set top_gates 0
    set slice_gates 0
    foreach name $names kind $kinds index [lsearch -all $kinds *] {
        if {$kind ne "gate"} {
            continue
        }
        if {$index < $mux} {
            return "gate ahead of the mux"
        }
        if {[in_slice $name]} {
            incr slice_gates
        } else {
            incr top_gates
        }
    }
    if {$top_gates > 1} {
        return "$top_gates gates"
    }
    if {$slice_gates > 1} {
        return "$slice_gates gates inside the slice"
    }
    return ""
}

# Region of a register whose clock path passed path_fault: the top's gate on
# it (named u_gate_<region> in the RTL), or always_on where there is none; a
# slice's own gates do not make regions
proc path_region {path} {
    set region always_on
    foreach instance [lrange $path 1 end] {
        if {[cell_kind $instance] eq "gate" && ![in_slice [get_full_name $instance]]} {
            set gate [get_full_name $instance]
            if {![regexp {(?:^|/)u_gate_([^./]+)} $gate -> region]} {
                set region $gate
            }
        }
    }
    return $region
}
