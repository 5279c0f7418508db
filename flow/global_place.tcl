# Global placement and scan stitching

source flow/setup.tcl
source flow/scan_replace.tcl
source flow/scan_stitch.tcl
source flow/pins_$level.tcl
load_stage pdn
read_constraints
ignore_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $clock_layers

# Pins follow a first placement of the cells
global_placement -skip_io -density $place_density
constrain_free_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

global_placement -timing_driven -density $place_density

stitch_scan_chains
global_connect

estimate_parasitics -placement
report_wns
report_tns
save_stage global_place
