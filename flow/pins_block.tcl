# Block pins: samples and clock on the west edge, the rest on the east edge

source flow/pins.tcl

# The sample bus runs in symbol order from the south, and the clock takes the
# middle slot between its two halves.
proc west_order {} {
    set names [bus_bits $::west_bus]
    set half [expr {[llength $names] / 2}]
    return [concat [lrange $names 0 [expr {$half - 1}]] $::clock_port [lrange $names $half end]]
}

proc place_fixed_pins {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set margin [expr {round($::core_margin * $dbu)}]
    set low [expr {[$die yMin] + $margin}]
    set high [expr {[$die yMax] - $margin}]
    set order [west_order]
    set slot [expr {double($high - $low) / [llength $order]}]
    set index 0
    foreach name $order {
        set y [nearest_track $::pin_layer_horizontal y [expr {$low + ($index + 0.5) * $slot}]]
        place_edge_pin $name $::pin_layer_horizontal [$die xMin] $y
        incr index
    }
}

proc constrain_free_pins {} {
    set fixed [west_order]
    set west {}
    set east {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || $name in $fixed} {
            continue
        }
        if {$name in $::west_pins} {
            lappend west $name
        } else {
            lappend east $name
        }
    }
    set_io_pin_constraint -pin_names $west -region left:*
    set_io_pin_constraint -pin_names $east -region right:*
}
