# Shift-mode constraints with the clock gates open, for OpenSTA
#
# The shift constraints hold test_mode at 1, and OpenSTA passes no rising
# edge through an ICG whose SE is held at 1, so every gated register (the
# slices included) would go unclocked. While the SDC is read, that constant
# is put on every load of the test_mode tree instead of on the port, except
# on the gates' SE pins. The clock muxes still select scan_clk, and every
# other load keeps the value it had. SE is static throughout shift, so its
# setup and hold checks at the gates are disabled.

# Timing checks at a pin
proc check_edges {pin} {
    set found {}
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {setup hold}} {
            lappend found $edge
        }
    }
    $edges finish
    return $found
}

# A clock gate checks one of its pins against a clock pin that also reaches
# an output through a combinational arc, as an ICG's CLK does.
proc is_clock_gate {instance} {
    if {[info exists ::clock_gate($instance)]} {
        return $::clock_gate($instance)
    }
    set gate 0
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {![$pin is_load]} {
            continue
        }
        foreach check [check_edges $pin] {
            set edges [[lindex [[$check from_pin] vertices] 0] out_edge_iterator]
            while {[$edges has_next]} {
                if {[[$edges next] role] eq "combinational"} {
                    set gate 1
                }
            }
            $edges finish
        }
    }
    $pins finish
    set ::clock_gate($instance) $gate
    return $gate
}

# Loads of a net, through the buffers and inverters that it drives, each with
# its logic value when the net is at value
proc tree_loads {pin value} {
    set loads {}
    set pending [list $pin $value]
    while {[llength $pending]} {
        set pending [lassign $pending driver level]
        set edges [[lindex [$driver vertices] 0] out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            set load [$edge to_pin]
            if {[$edge role] ne "wire"} {
                lappend pending $load $level
                continue
            }
            set cell [[$load instance] liberty_cell]
            if {$cell ne "NULL" && [$cell is_buffer]} {
                lappend pending $load $level
            } elseif {$cell ne "NULL" && [$cell is_inverter]} {
                lappend pending $load [expr {1 - $level}]
            } else {
                lappend loads $load $level
            }
        }
        $edges finish
    }
    return $loads
}

# Reads an SDC; test_mode held at 1 is put on the loads as above
proc read_sdc_gates_open {sdc} {
    set ::held_loads 0
    set ::released_enables {}
    rename ::set_case_analysis ::sdc_set_case_analysis
    proc ::set_case_analysis {value objects} {
        set port [get_ports -quiet $::test_mode_port]
        if {$value ne "1" || [llength $port] != 1 || [llength $objects] != 1 ||
            [get_full_name $objects] ne [get_full_name $port]} {
            return [::sdc_set_case_analysis $value $objects]
        }
        foreach {load level} [tree_loads [sta::find_pin $::test_mode_port] 1] {
            set checks [check_edges $load]
            if {[llength $checks] && [is_clock_gate [$load instance]]} {
                lappend ::released_enables $load
                foreach edge $checks {
                    set_disable_timing -from [[$edge from_pin] port_name] -to [$load port_name] [$load instance]
                }
                continue
            }
            ::sdc_set_case_analysis $level $load
            incr ::held_loads
        }
    }
    set code [catch {read_sdc $sdc} message]
    rename ::set_case_analysis {}
    rename ::sdc_set_case_analysis ::set_case_analysis
    return -code $code $message
}
