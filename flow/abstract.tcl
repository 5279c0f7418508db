# Abstract views of a placed or routed block: LEF, and Liberty at one corner

source flow/kit.tcl
set design $::env(DESIGN)
set corner $::env(CORNER)
source flow/$design.tcl
set out_dir build/$design
set_thread_count $threads

# One corner a session, since with several loaded every view gets the slow
# clock-to-output.
source $kit_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach lib [cell_libs $vt $corner] {
        read_liberty $lib
    }
}
foreach macro $macros {
    read_liberty [macro_lib $macro $corner]
}
# Views of the placed block serve the top until the routed ones exist.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
set view_dir [expr {$stage eq "placed" ? $out_dir : "$out_dir/$stage"}]
read_db $out_dir/$stage.odb
source $kit_dir/setRC.tcl

# The model must not count the clock port's driving cell into every arc, so
# it is timed from a copy of the constraints without set_driving_cell.
set source [open $sdc_func]
set kept [open $view_dir/abstract_$corner.sdc w]
set command ""
foreach line [split [read $source] "\n"] {
    append command $line "\n"
    if {![info complete $command]} {
        continue
    }
    if {![regexp {^\s*set_driving_cell\M} $command]} {
        puts -nonewline $kept $command
    }
    set command ""
}
close $source
close $kept

if {$stage eq "placed"} {
    # The placed block has no clock tree yet. Its clock net gets no wire, so
    # the model's clock tree path is that of the ideal clock which the top
    # assumes.
    read_sdc $view_dir/abstract_$corner.sdc
    set_wire_rc -clock -resistance 0 -capacitance 0
    estimate_parasitics -placement
    set_clock_latency -source 0 [all_clocks]
} else {
    # The routed block's model carries its own tree, on the wires extracted
    # by the final stage. Extraction alone annotates nothing, and views
    # timed so had no wire delay (a clock latency of 100 ps against 200 ps
    # in flat timing).
    read_spef $out_dir/final.spef
    set ::clock_tree_built 1
    read_sdc $view_dir/abstract_$corner.sdc
}

# The functional constraints hold the scan ports, so the view would have no
# arcs to scan_out or from scan_in, and the top's shift paths through the
# slice would go untimed. They are freed and given delays from the clock's
# mean arrival.
unset_case_analysis [get_ports [list $scan_enable_port $test_mode_port $scan_in_port*]]
set clock [lindex [all_clocks] 0]
set outside [at_mean_arrival [get_name $clock]]
set half [expr {[get_property $clock period] / 2.0}]
set_input_delay {*}$outside -max $half [get_ports $scan_in_port*]
set_input_delay {*}$outside -min 0 [get_ports $scan_in_port*]
set_output_delay {*}$outside -max $half [get_ports $scan_out_port*]
set_output_delay {*}$outside -min 0 [get_ports $scan_out_port*]

# The model is written before the clock port gets a driving cell below,
# since write_timing_model counts that cell into every arc (about 25 ps).
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

# write_timing_model gives each arc one table, from the latest path, so the
# model's early clock-to-output is too late for hold at the top. The top's
# constraints derate the model's early delays to cover the lowest ratio of
# earliest to latest arrival at an output, written here (flow/cts.tcl
# checks it).
if {$stage ne "placed"} {
    set lowest 1.0
    foreach port [get_ports -filter "direction == output" *] {
        set paths [find_timing_paths -to $port -path_delay min -group_path_count 1]
        if {[llength $paths] == 0} {
            continue
        }
        set early [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
        set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
        set late [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
        if {$late > 0 && $early / $late < $lowest} {
            set lowest [expr {$early / $late}]
            set lowest_port [get_full_name $port]
        }
    }
    set ratio [open $view_dir/early_ratio_$corner.txt w]
    puts $ratio [format "%.4f %s" $lowest $lowest_port]
    close $ratio
}

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

# The top balances its own branches to the slices' registers, so it needs
# the mean latency from the clock pin to them. It is measured with the
# top's trunk buffer driving the pin, since with an ideal pin the slice's
# first clock stage read 100 ps faster than in flat timing.
if {$stage ne "placed"} {
    if {[info exists ::env(CLOCK_PIN_DRIVER)]} {
        set_driving_cell -lib_cell $::env(CLOCK_PIN_DRIVER) -pin Y [get_ports $clock_port]
    }
    set latency [open $view_dir/latency_$corner.txt w]
    puts $latency [format "%.1f" [mean_clock_arrival [get_name [lindex [all_clocks] 0]]]]
    close $latency
}
