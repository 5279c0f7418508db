# Block floorplan: outline from the cell area, samples west, the rest east

# Outline
set core_area [expr {$cell_area * 100.0 / $utilization}]
set rows [expr {2 * int(ceil(sqrt($core_area / $width_over_height) / $row_height / 2.0))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $sites \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

source flow/pins_block.tcl
place_fixed_pins
constrain_free_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
