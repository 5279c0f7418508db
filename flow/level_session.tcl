# Session of one level at one corner, for its views

source flow/kit.tcl
set design $::env(DESIGN)
set corner $::env(CORNER)
source flow/$design.tcl
set out_dir build/$design
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set_thread_count $threads

# Views of the placed block serve the top until the routed ones exist.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
if {[info exists ::env(VIEW_DIR)]} {
    set view_dir $::env(VIEW_DIR)
} else {
    set view_dir [expr {$stage eq "placed" ? $out_dir : "$out_dir/$stage"}]
}
if {$stage ne "placed"} {
    set macro_views final
}

# Functional views unless MODE=shift. Shift-mode views carry the mode in
# their names (NAME_shift_CORNER.lib).
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set mode_sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]
set view_name [expr {$mode eq "func" ? $corner : "shift_$corner"}]
if {$mode eq "shift" && $stage eq "placed"} {
    error "shift-mode views are written from the routed level only"
}

# One corner a session, since with several loaded every view gets the slow
# clock-to-output.
source $kit_dir/liberty_suppressions.tcl
read_corner_libs $corner

# Views are written from a copy of the mode's constraints without
# set_driving_cell and set_load. write_timing_model counts the clock port's
# driving cell into every arc (about 25 ps), and it times the outputs with
# their load but takes the drivers' own delay at no load, so a 5 fF load made
# every clock-to-output 5 ps slower at the top than in flat timing.
proc write_model_sdc {target} {
    set source [open $::mode_sdc]
    set kept [open $target w]
    set command ""
    foreach line [split [read $source] "\n"] {
        append command $line "\n"
        if {![info complete $command]} {
            continue
        }
        if {![regexp {^\s*(set_driving_cell|set_load)\M} $command]} {
            puts -nonewline $kept $command
        }
        set command ""
    }
    close $source
    close $kept
}

# The routed level on the wires extracted by its final stage. Extraction
# alone annotates nothing, and views timed so had no wire delay (a clock
# latency of 100 ps against 200 ps in flat timing). The shift constraints
# are read with the clock gates open, as the flow reads them, since with
# test_mode held at the port OpenSTA clocks no register behind a gate.
proc load_routed_level {sdc} {
    read_db $::out_dir/final.odb
    read_spef $::out_dir/final.spef
    set ::clock_tree_built 1
    if {$::mode eq "shift"} {
        source flow/test_mode_case.tcl
        read_sdc_gates_open $sdc
    } else {
        read_sdc $sdc
    }
}

# The functional constraints hold the scan ports, so the view would have no
# arcs to scan_out or from scan_in, and the shift paths through the level
# would go untimed. They are freed and given delays from the clock's mean
# arrival.
proc free_scan_ports {} {
    unset_case_analysis [get_ports [list $::scan_enable_port $::test_mode_port $::scan_in_port*]]
    set clock [lindex [all_clocks] 0]
    set outside [at_mean_arrival [get_name $clock]]
    set half [expr {[get_property $clock period] / 2.0}]
    set_input_delay {*}$outside -max $half [get_ports $::scan_in_port*]
    set_input_delay {*}$outside -min 0 [get_ports $::scan_in_port*]
    set_output_delay {*}$outside -max $half [get_ports $::scan_out_port*]
    set_output_delay {*}$outside -min 0 [get_ports $::scan_out_port*]
}
