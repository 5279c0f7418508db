# Hand-off views of a routed level, one corner or one mode a session
#
# WHAT=model CORNER=X: the Liberty timing model at corner X, from the final
#   database with its extracted parasitics, and at SS the LEF abstract.
# WHAT=sdc MODE=M: the mode's constraints as read on the final database,
#   written out with every figure resolved (the port budgets' mean clock
#   arrival included), so that they read in a plain STA session.
# Everything goes to build/handoff/DESIGN/.

source flow/kit.tcl
set design $::env(DESIGN)
source flow/$design.tcl
set what $::env(WHAT)
set corner [expr {$what eq "sdc" ? "SS" : $::env(CORNER)}]
set out_dir build/$design
set handoff_dir build/handoff/$design
file mkdir $handoff_dir
set_thread_count $threads

# One corner a session: with several loaded, every model gets the slow
# clock-to-output.
set macro_views final
source $kit_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach lib [cell_libs $vt $corner] {
        read_liberty $lib
    }
}
foreach macro $macros {
    read_liberty [macro_lib $macro $corner]
}
read_db $out_dir/final.odb
read_spef $out_dir/final.spef
set ::clock_tree_built 1

if {$what eq "sdc"} {
    set mode $::env(MODE)
    read_sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]
    write_sdc -no_timestamp -digits 4 $handoff_dir/$design.$mode.sdc
    puts "Hand-off SDC: $handoff_dir/$design.$mode.sdc"
    exit
}

# The model must not count the clock ports' driving cell into every arc, so
# it is timed from a copy of the functional constraints without
# set_driving_cell.
set source [open $sdc_func]
set kept [open $handoff_dir/model_$corner.sdc w]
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
read_sdc $handoff_dir/model_$corner.sdc
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib
puts "Hand-off model: $handoff_dir/${design}_$corner.lib"
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
    puts "Hand-off LEF: $handoff_dir/$design.lef"
}
