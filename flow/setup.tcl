# Session set-up common to the OpenROAD stages

source flow/kit.tcl
set design $::env(DESIGN)
source flow/$design.tcl
set out_dir build/$design
file mkdir $out_dir/reports $out_dir/images

set_thread_count $threads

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
    foreach vt {LVT RVT SLVT} {
        foreach lib [cell_libs $vt $corner] {
            read_liberty {*}$corner_option $lib
        }
    }
    foreach macro $macros {
        read_liberty {*}$corner_option [macro_lib $macro $corner]
    }
}

# Wire parasitics
proc set_parasitics {} {
    source $::kit_dir/setRC.tcl
    # The kit gives M8 and M9 no resistance, which stops the grid analysis.
    # These are the resistances of its extraction rules, with M7's capacitance.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

proc load_stage {name} {
    read_db $::out_dir/$name.odb
    set_parasitics
}

proc save_stage {name} {
    write_db $::out_dir/$name.odb
}

proc ignore_cells {} {
    foreach pattern $::dont_use_cells {
        set_dont_use [get_lib_cells */$pattern]
    }
}

# Functional constraints hold the test ports constant, and the resizer leaves
# a constant net alone. We free them in the flow so that their trees are
# buffered like any other net, and the shift paths get repaired.
proc read_constraints {} {
    read_sdc $::sdc_func
    unset_case_analysis [get_ports [list $::scan_enable_port $::test_mode_port $::scan_in_port*]]
}
