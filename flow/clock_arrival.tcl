# Clock arrivals for the top's clock tree scripts
#
# Needs timing with the corners loaded; the arrival procedure is that of the
# constraints' helpers (clock_arrival::at_vertex).

# Arrivals of the rising clock edge at pins, in ps, each midway between
# early and late, as a list for each corner
proc corner_arrivals {iterms} {
    sta::worst_slack_cmd max
    set times {}
    foreach iterm $iterms {
        set pin [sta::find_pin [$iterm getName]]
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
            dict for {corner time} $corners {
                dict lappend times $corner [expr {1e12 * $time}]
            }
        }
    }
    return $times
}

proc arrivals {iterms {corner SS}} {
    set times [corner_arrivals $iterms]
    return [expr {[dict exists $times $corner] ? [dict get $times $corner] : {}}]
}

# Mean arrival at each corner
proc corner_means {iterms} {
    set means {}
    dict for {corner times} [corner_arrivals $iterms] {
        dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    if {[dict size $means] == 0} {
        error "no clock arrival at [llength $iterms] pins"
    }
    return $means
}

proc mean_arrival {iterms {corner SS}} {
    set means [corner_means $iterms]
    if {![dict exists $means $corner]} {
        error "no clock arrival at [llength $iterms] pins at $corner"
    }
    return [dict get $means $corner]
}
