# Abstract views of a placed or routed level: LEF, and the Liberty model at one corner

source flow/level_session.tcl
set model_sdc $view_dir/abstract_$view_name.sdc
write_model_sdc $model_sdc

if {$stage eq "placed"} {
    # The placed block has no clock tree yet. Its clock net gets no wire, so
    # the model's clock tree path is that of the ideal clock which the top
    # assumes.
    read_db $out_dir/placed.odb
    source $kit_dir/setRC.tcl
    read_sdc $model_sdc
    set_wire_rc -clock -resistance 0 -capacitance 0
    estimate_parasitics -placement
    set_clock_latency -source 0 [all_clocks]
} else {
    load_routed_level $model_sdc
}
if {$mode eq "func"} {
    free_scan_ports
}

# The model is written before the clock port gets a driving cell below. Its
# early view and derated checks come from flow/timing_view.tcl.
write_timing_model -library_name ${top_module}_$view_name -cell_name $top_module $view_dir/${top_module}_$view_name.lib

# The placed block's model stands for both extremes until the routed views
# exist. Sign-off names one file per corner for both stages, so the early
# one is a copy under its own library name.
if {$stage eq "placed"} {
    set in [open $view_dir/${top_module}_$view_name.lib]
    set text [read $in]
    close $in
    regsub {^library \((\S+)\)} $text {library (\1_early)} text
    set out [open $view_dir/${top_module}_${view_name}_early.lib w]
    puts -nonewline $out $text
    close $out
}
# write_abstract_lef bloats each occupied layer's obstruction to the
# bounding box of the level's cells and pins, not to its outline, which left
# strips of 0.6 to 0.8 um free on M1 to M5 along the slice's south and north
# edges. The slice's router runs wires there, and in trial a08 the top routed
# a net of its own through such a strip onto one of them: an M2 short that
# only sign-off's lvs check saw. Every metal layer in the obstructions
# therefore covers the whole outline.
proc cover_outline {lef_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set outline [format "     RECT  %g %g %g %g ;" [expr {[$die xMin] / double($dbu)}] \
        [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    set in [open $lef_file]
    set lines [split [read $in] "\n"]
    close $in
    set out_lines {}
    set in_obs 0
    set metal 0
    set covered {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
            set metal 0
        } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set metal [regexp {^M[0-9]+$} $layer]
            lappend out_lines $line
            if {$metal} {
                lappend out_lines $outline
                lappend covered $layer
            }
            continue
        } elseif {$in_obs && $metal && [regexp {^\s*RECT\s} $line]} {
            continue
        }
        lappend out_lines $line
    }
    if {![llength $covered]} {
        error "no metal obstruction in $lef_file"
    }
    set out [open $lef_file w]
    puts -nonewline $out [join $out_lines "\n"]
    close $out
    puts "Obstructions of $lef_file cover the outline on [join $covered {, }]"
}

if {$mode eq "func" && $corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$top_module.lef
    cover_outline $view_dir/$top_module.lef
}

# The top balances its own branches to the slices' registers, so it needs
# the mean latency from the clock pin to them. It is measured with the
# top's trunk buffer driving the pin, since with an ideal pin the slice's
# first clock stage read 100 ps faster than in flat timing.
if {$mode eq "func" && $stage ne "placed"} {
    if {[info exists ::env(CLOCK_PIN_DRIVER)]} {
        set_driving_cell -lib_cell $::env(CLOCK_PIN_DRIVER) -pin Y [get_ports $clock_port]
    }
    set latency [open $view_dir/latency_$corner.txt w]
    puts $latency [format "%.1f" [mean_clock_arrival [get_name [lindex [all_clocks] 0]]]]
    close $latency
}
