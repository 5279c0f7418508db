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
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
detailed_placement
check_placement -verbose

report_stage cts
report_clock_tree $out_dir/reports/cts.txt
save_stage cts
check_slvt_share
