# Clock-network slews of one final layout in one mode at one corner

source flow/kit.tcl
set design $::env(DESIGN)
set corner $::env(CORNER)
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/$design/final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/$design/final.spef"}]
source flow/$design.tcl

# A hardened block is seen through its routed views, as in the flow's final stage
set macro_views final

read_corner_libs $corner
read_db $odb
if {$spef eq "none"} {
    puts "# no parasitics for $design (stand-in layout)"
} else {
    read_spef $spef
}

# Catch the clock-path limits as the SDC sets them, after Tcl has
# evaluated its variables and object queries
set limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set values [lsearch -all -inline -not -glob $args -*]
        lassign $values slew objects
        if {[llength $values] != 2 || ![string is double -strict $slew]} {
            error "cannot read set_max_transition $args"
        }
        foreach clock $objects {
            set name [get_name $clock]
            if {![dict exists $::limits $name] || $slew < [dict get $::limits $name]} {
                dict set ::limits $name $slew
            }
        }
    }
    sdc_set_max_transition {*}$args
}
set clock_tree_built 1
read_sdc $::env(SDC)
if {[dict size $limits] == 0} {
    puts "CLOCK_PATH_SLEW ERROR $::env(SDC) sets no set_max_transition -clock_path"
    exit 1
}

set checked 0
set over 0
set worst_margin ""
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
        continue
    }
    set slew [get_property $pin slew_max]
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {![dict exists $limits $name]} {
            continue
        }
        incr checked
        set margin [expr {[dict get $limits $name] - $slew}]
        if {$margin < 0} {
            incr over
            if {$over <= 5} {
                puts [format "OVER %s %s %.1f ps (limit %s)" [get_full_name $pin] $name $slew [dict get $limits $name]]
            }
        }
        if {$worst_margin eq "" || $margin < $worst_margin} {
            set worst_margin $margin
            set worst_pin "[get_full_name $pin] ($name, [format %.1f $slew] ps)"
        }
    }
}
if {$checked == 0} {
    puts "CLOCK_PATH_SLEW ERROR no clock pin under a limit"
    exit 1
}
puts [format "CLOCK_PATH_SLEW %d pins %d over worst_margin %.1f ps at %s" $checked $over $worst_margin $worst_pin]
