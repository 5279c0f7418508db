# Helpers for pin and macro placement

# The track of a layer nearest to a coordinate (axis x or y, in DBU)
proc nearest_track {layer axis value} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $value) < abs($best - $value)} {
            set best $track
        }
    }
    return $best
}

proc by_name {insts} {
    set keyed {}
    foreach inst $insts {
        lappend keyed [list [$inst getName] $inst]
    }
    set sorted {}
    foreach entry [lsort -dictionary -index 0 $keyed] {
        lappend sorted [lindex $entry 1]
    }
    return $sorted
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [by_name $found]
}

# Bus bits of a port in index order
proc bus_bits {bus} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^$bus\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> bit]} {
            lappend bits [list $bit [$bterm getName]]
        }
    }
    set names {}
    foreach entry [lsort -integer -index 0 $bits] {
        lappend names [lindex $entry 1]
    }
    return $names
}

# Pin size is given as length and width, and turned to the layer's direction.
proc place_edge_pin {name layer x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $::pin_size length width
    set size [list $length $width]
    if {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "VERTICAL"} {
        set size [list $width $length]
    }
    place_pin -pin_name $name -layer $layer -pin_size $size -force_to_die_boundary \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
