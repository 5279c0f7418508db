# Clock arrivals at SS for the top's clock tree scripts
#
# Needs timing with SS loaded; the arrival procedure is that of the
# constraints' helpers (clock_arrival::at_vertex).

# Arrivals of the rising clock edge at pins at SS, in ps, each midway
# between early and late
proc arrivals {iterms} {
    sta::worst_slack_cmd max
    set times {}
    foreach iterm $iterms {
        set pin [sta::find_pin [$iterm getName]]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        dict for {clock corners} $arrival {
            if {[dict exists $corners SS]} {
                lappend times [expr {1e12 * [dict get $corners SS]}]
            }
        }
    }
    return $times
}

proc mean_arrival {iterms} {
    set times [arrivals $iterms]
    if {[llength $times] == 0} {
        error "no clock arrival at [llength $iterms] pins"
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
