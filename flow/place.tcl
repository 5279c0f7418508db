# Placement: electrical repair and legalization

source flow/setup.tcl
source flow/report.tcl
load_stage global_place
read_constraints
ignore_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
repair_design
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

report_stage placed
save_stage placed
write_def $out_dir/placed.def
