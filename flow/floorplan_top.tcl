# Top floorplan: four slices in a column, SRAMs beside them, strips west and east

proc snap {value step} {
    return [expr {round(ceil($value / $step - 1e-9)) * $step}]
}

source flow/pins_top.tcl

set slices [instances_of $slice_master]
set srams [instances_of $sram_master]
if {[llength $slices] != 4 || [llength $srams] != 4} {
    error "expected four slices and four SRAMs, found [llength $slices] and [llength $srams]"
}
set slice_width [microns [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [microns [[[lindex $slices 0] getMaster] getHeight]]
set sram_width [microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $srams 0] getMaster] getHeight]]

# Outline
# The height follows from the column of slices. The east strip takes what the
# outline ratio leaves, and never less than its minimum.
set core_height [snap [expr {$south_margin + 4 * $slice_height + 3 * $channel + $north_margin}] $row_height]
set die_height [expr {$core_height + 2 * $core_margin}]
set fixed_width [expr {$west_strip + $slice_width + $sram_gap + $sram_width}]
set die_width [expr {max($fixed_width + $east_margin_min + 2 * $core_margin, \
    $die_height / $height_over_width)}]
set die_width [snap $die_width $site_width]
set core_width [expr {$die_width - 2 * $core_margin}]
puts [format "Die %.3f x %.3f um, east margin %.3f um" $die_width $die_height \
    [expr {$core_width - $fixed_width}]]

initialize_floorplan -site $sites \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# Macros
# Slice 0 is at the south. Each SRAM stands at the middle height of its own
# slice with its pins, all on its west edge, facing the slice. Positions are
# kept on the M4 track pitch so that the macros' pins stay on the top's tracks.
set track_step 0.048
set slice_x [snap [expr {$core_margin + $west_strip}] $site_width]
set sram_x [snap [expr {$slice_x + $slice_width + $sram_gap}] $site_width]
foreach slice $slices sram $srams index {0 1 2 3} {
    set slice_y [snap [expr {$core_margin + $south_margin + $index * ($slice_height + $channel)}] $track_step]
    set sram_y [snap [expr {$slice_y + ($slice_height - $sram_height) / 2}] $track_step]
    place_macro -macro_name [$slice getName] -location [list $slice_x $slice_y] -orientation R0 -exact
    place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation R0 -exact
}
foreach macro [concat $slices $srams] {
    $macro setPlacementStatus FIRM
    odb::dbBox_create $macro {*}[lmap value [concat $macro_halo $macro_halo] {dbu $value}]
}

place_fixed_pins
constrain_free_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
