# Clock tree synthesis, then setup and hold repair at SS and FF

set corners {SS FF}
set macro_views final
source flow/setup.tcl
source flow/report.tcl
load_stage placed
read_constraints
ignore_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_clock_wire_rc

# Tree
if {$level eq "top"} {
    source flow/clock_tree_top.tcl
} else {
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
        -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
        -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets
    detailed_placement
}
save_stage cts_tree

# Port budgets now count from the tree's mean arrival, so the constraints are
# read again with the clocks propagated.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree $out_dir/reports/cts_tree.txt
puts [corner_slacks]

# Repair
repair_electrical
repair_timing -setup -setup_margin $setup_margin -verbose
# The data inputs' endpoints first, to their own margin (see the level's
# settings), with every other endpoint set aside
if {[info exists input_hold_margin]} {
    set inputs [get_ports -filter "direction == input" $input_hold_ports]
    set input_ends {}
    foreach path [find_timing_paths -from $inputs -path_delay min -slack_max $input_hold_margin \
            -group_path_count 100000 -endpoint_path_count 1] {
        dict set input_ends [get_full_name [get_property $path endpoint]] 1
    }
    puts "Data input endpoints: [dict size $input_ends] under $input_hold_margin ps of hold"
    repair_hold_at $input_ends $input_hold_margin
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
detailed_placement
check_placement -verbose

report_stage cts

# Endpoints of the inputs that the shift mode times from every register
# (shift_mean_inputs), with their worst functional setup slack, for the
# shift session's hold repair (flow/shift.tcl), which can't see functional
# setup
if {[info exists shift_mean_inputs]} {
    set ends [open $out_dir/shift_input_ends.txt w]
    set inputs [get_ports -filter "direction == input" $shift_mean_inputs]
    set pins [lmap path [find_timing_paths -from $inputs -path_delay min -group_path_count 10000 \
        -endpoint_path_count 1] {get_property $path endpoint}]
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            continue
        }
        puts $ends [format "%s %.1f" [get_full_name $pin] [get_property $pin slack_max]]
    }
    close $ends
}
report_clock_tree $out_dir/reports/cts.txt
save_stage cts
check_slvt_share
