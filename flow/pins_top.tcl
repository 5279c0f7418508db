# Top pins: samples west at their slices' heights, overlap south and north,
# AXI and scan outputs north, test inputs south, decoded bits east

source flow/pins.tcl

proc slice_boxes {} {
    set boxes {}
    foreach slice [instances_of $::slice_master] {
        lappend boxes [$slice getBBox]
    }
    return $boxes
}

proc spread {names low high layer axis edge} {
    set slot [expr {double($high - $low) / [llength $names]}]
    set index 0
    foreach name $names {
        set position [nearest_track $layer $axis [expr {$low + ($index + 0.5) * $slot}]]
        if {$axis eq "y"} {
            place_edge_pin $name $layer $edge $position
        } else {
            place_edge_pin $name $layer $position $edge
        }
        incr index
    }
}

proc place_fixed_pins {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set horizontal $::pin_layer_horizontal
    set vertical $::pin_layer_vertical

    # West: slice k takes symbols 2k and 2k+1, which enter at its own height.
    set samples [bus_bits adc_data]
    set per_slice [expr {[llength $samples] / 4}]
    set index 0
    foreach box [slice_boxes] {
        set first [expr {$index * $per_slice}]
        spread [lrange $samples $first [expr {$first + $per_slice - 1}]] \
            [$box yMin] [$box yMax] $horizontal y [$die xMin]
        incr index
    }

    # West: clocks, resets and the sample valid around the middle of the edge,
    # in the channel between slices 1 and 2
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set step [expr {round($::control_pin_step * $dbu)}]
    set offset 0
    foreach name $::west_middle_pins {
        set y [nearest_track $horizontal y [expr {$middle + $offset}]]
        place_edge_pin $name $horizontal [$die xMin] $y
        set offset [expr {$offset > 0 ? -$offset : $step - $offset}]
    }

    # South and north: both overlap buses on the same x positions, in the
    # west strip
    set low [expr {[$die xMin] + round($::core_margin * $dbu)}]
    set high [expr {[[lindex [slice_boxes] 0] xMin] + round($::overlap_reach * $dbu)}]
    spread [bus_bits ovl_south_data] $low $high $vertical x [$die yMin]
    spread [bus_bits ovl_north_data] $low $high $vertical x [$die yMax]
}

proc constrain_free_pins {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set boxes [slice_boxes]
    set east_strip [expr {double([[lindex $boxes 0] xMax]) / $dbu}]
    set overlap_end [expr {double([[lindex $boxes 0] xMin]) / $dbu + $::overlap_reach + 2.0}]
    set die_width [expr {double([$die xMax]) / $dbu}]

    # East: each slice's decoded bits at its own height
    set decoded [bus_bits dec_data]
    set per_slice [expr {[llength $decoded] / 4}]
    set index 0
    foreach box $boxes {
        set first [expr {$index * $per_slice}]
        set_io_pin_constraint -pin_names [lrange $decoded $first [expr {$first + $per_slice - 1}]] \
            -region [format "right:%.3f-%.3f" [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box yMax]) / $dbu}]]
        incr index
    }
    set_io_pin_constraint -pin_names dec_valid -region right:*

    # North: AXI over the north-east corner, scan outputs west of it
    set axi {}
    foreach bterm [$block getBTerms] {
        if {[string match axi_* [$bterm getName]]} {
            lappend axi [$bterm getName]
        }
    }
    set_io_pin_constraint -pin_names $axi -region [format "top:%.3f-%.3f" $east_strip $die_width]
    set_io_pin_constraint -pin_names [bus_bits scan_out] \
        -region [format "top:%.3f-%.3f" $overlap_end $east_strip]

    # South: scan and test controls
    set_io_pin_constraint -pin_names [concat [bus_bits scan_in] $::south_test_pins] \
        -region [format "bottom:%.3f-%.3f" $overlap_end $die_width]
}
