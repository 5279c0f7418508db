# Session set-up common to the OpenROAD stages

source flow/kit.tcl
set design $::env(DESIGN)
source flow/$design.tcl
set out_dir build/$design
file mkdir $out_dir/reports $out_dir/images

set_thread_count $threads

# Hold repair may add buffers up to this share of the instances (the
# resizer's default, unless the level sets its own)
if {![info exists hold_buffer_percent]} {
    set hold_buffer_percent 20
}

# Timing views, at the slow corner unless the stage names its corners
if {![info exists corners]} {
    set corners SS
}
source $kit_dir/liberty_suppressions.tcl
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_corner_libs $corner $corner_option
}

# Wire parasitics
proc set_parasitics {} {
    source $::kit_dir/setRC.tcl
    # The kit gives M8 and M9 no resistance, which stops the grid analysis.
    # These are the resistances of its extraction rules, with M7's capacitance.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

# A hardened block's mean clock latency at a corner, written with its
# routed timing views
proc slice_latency {corner} {
    set file [open build/$::slice_master/final/latency_$corner.txt]
    set latency [string trim [read $file]]
    close $file
    return $latency
}

# Clock nets are estimated on the layers that the router keeps them to.
proc set_clock_wire_rc {} {
    if {[info exists ::clock_wire_layers]} {
        set_wire_rc -clock -layers $::clock_wire_layers
    } else {
        set_wire_rc -clock -layer $::clock_wire_layer
    }
}

proc load_stage {name} {
    read_db $::out_dir/$name.odb
    set_parasitics
}

proc save_stage {name} {
    write_db $::out_dir/$name.odb
}

# Register data pins whose full names are not in NAMES (a dict)
proc pins_outside {names} {
    set rest {}
    foreach pin [all_registers -data_pins] {
        if {![dict exists $names [get_full_name $pin]]} {
            lappend rest $pin
        }
    }
    return $rest
}

# Hold repair of some endpoints alone, those whose full names are in NAMES,
# to MARGIN ps: every other register data pin and every output is set aside
# meanwhile
proc repair_hold_at {names margin} {
    set rest [pins_outside $names]
    set outputs [get_ports -filter "direction == output" *]
    set_false_path -hold -to $rest
    set_false_path -hold -to $outputs
    repair_timing -hold -hold_margin $margin -max_buffer_percent $::hold_buffer_percent -verbose
    unset_path_exceptions -hold -to $rest
    unset_path_exceptions -hold -to $outputs
}

proc ignore_cells {} {
    foreach pattern $::dont_use_cells {
        set_dont_use [get_lib_cells */$pattern]
    }
}

# Functional constraints hold the test ports constant, and the resizer leaves
# a constant net alone. We free them in the flow so that their trees are
# buffered like any other net. The scan ports get no delays here: the shift
# paths are timed on the shift constraints, and their hold repaired, in a
# session of their own (flow/shift.tcl).
#
# The flow also tightens the electrical limits: estimated slews read lower
# than extracted ones (a net of 55 loads read under 320 ps at global route
# and 345 ps after extraction), so repairs keep a slew margin (see
# repair_electrical) and no net drives more than flow_max_fanout loads.
set flow_max_fanout 24
proc read_constraints {} {
    read_sdc $::sdc_func
    unset_case_analysis [get_ports [list $::scan_enable_port $::test_mode_port $::scan_in_port*]]
    set_max_fanout $::flow_max_fanout [current_design]
}

# Shift constraints as sign-off reads them, with the clock gates open
# (flow/test_mode_case.tcl)
proc read_shift_constraints {} {
    source flow/test_mode_case.tcl
    read_sdc_gates_open $::sdc_shift
    puts "Shift constraints: test_mode held on $::held_loads loads, released on\
        [llength $::released_enables] clock-gate test enables"
}

# Slew and capacitance repair with a margin for extraction
proc repair_electrical {args} {
    repair_design -slew_margin 20 -cap_margin 10 {*}$args
}

# Detailed routing, then its violations, antennas and open nets
# The kit's technology LEF has no antenna rules and the library no diode, so
# there is nothing to repair. The check stays so that a changed LEF shows up.
proc route_and_check {name} {
    set drc $::out_dir/reports/${name}_drc.rpt
    detailed_route -output_drc $drc -droute_end_iter $::route_iterations -verbose 1
    set markers 0
    set report [open $drc]
    foreach line [split [read $report] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $report
    puts "Routing violations ($name): $markers"
    set antenna_nets [check_antennas -report_file $::out_dir/reports/${name}_antennas.txt]
    if {$antenna_nets > 0} {
        error "$antenna_nets nets break antenna rules, and the library has no diode to repair them"
    }
    if {![design_is_routed]} {
        error "some nets are not routed ($name)"
    }
}
