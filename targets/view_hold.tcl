# Worst hold slack of every top endpoint and slice input at one corner, in
# one mode, through the slices' late and early views or flat (VIEW=views or
# flat), written one per line to OUT_DIR/view_hold_VIEW_MODE_CORNER.txt
#
# Flat timing reads the paths into a slice up to its registers, and counts
# the worst path through each slice input, where the views check it.

source targets/timing_results.tcl
set mode [setting MODE func]
set corner [setting CORNER FF]
set view [setting VIEW views]

if {$view eq "flat"} {
    source targets/flat_design.tcl
} else {
    source flow/kit.tcl
    source flow/walnut_rx.tcl
    suppress_msg 1212
    set macro_views final
    read_corner_libs $corner
    read_verilog [setting TOP_NETLIST build/walnut_rx/final.v]
    link_design $top_module
    read_spef [setting TOP_SPEF build/walnut_rx/final.spef]
    source flow/test_mode_case.tcl
    set ::clock_tree_built 1
    read_sdc_gates_open [dict get [list func $sdc_func shift $sdc_shift] $mode]
}

set slices [lmap cell [get_cells -filter "ref_name == $slice_master" *] {get_full_name $cell}]
proc slice_of {name} {
    foreach slice $::slices {
        if {[string first $slice/ $name] == 0} {
            return $slice
        }
    }
    return ""
}

set paths [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1]
set worst {}
set internal 0
set unmatched 0
foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set end_slice [slice_of $end]
    if {$view eq "flat" && $end_slice ne ""} {
        incr internal
        continue
    }
    if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
        set start [get_property $path startpoint]
        if {[get_property $start is_port]} {
            set launch port
        } elseif {[slice_of [get_full_name $start]] ne "" || [get_full_name $start] in $slices} {
            set launch slice
        } else {
            set launch top
        }
        dict set worst $end [list $slack $launch]
    }
}

# Flat paths through each slice input
if {$view eq "flat"} {
    foreach slice $slices {
        foreach pin [get_pins -filter "direction == input" $slice/*] {
            set path [find_timing_paths -through $pin -path_delay min -group_path_count 1]
            if {![llength $path]} {
                incr unmatched
                continue
            }
            set launch [expr {[get_property [get_property $path startpoint] is_port] ? "port" : "top"}]
            dict set worst [get_full_name $pin] [list [get_property $path slack] $launch]
        }
    }
}
file mkdir $out_dir
set file [open $out_dir/view_hold_${view}_${mode}_$corner.txt w]
foreach end [lsort [dict keys $worst]] {
    lassign [dict get $worst $end] slack launch
    puts $file [format "%s %.2f %s" $end $slack $launch]
}
close $file
puts "$view $mode $corner: [dict size $worst] endpoints, $internal slice endpoints left out, $unmatched slice inputs without a path"
