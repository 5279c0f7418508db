# Detailed routing

set corners {SS FF}
set macro_views final
source flow/setup.tcl
source flow/report.tcl
load_stage global_route
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

route_and_check route
save_stage route
