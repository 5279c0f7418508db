# Insertion delay and skew of each gated region of walnut_rx, one mode and
# corner a session, slices included (flat timing of the final netlists)
#
# A report for the integration notes, not a check: the targets are judged by
# targets/clock_targets.tcl at SS. Regions follow the top's clock gate on each
# register's clock path (u_gate_<region>); registers with no gate are
# always-on, and in the shift mode, where scan_clk clocks every register
# through both clock muxes, those behind the cfg_clk mux are listed as
# cfg_clk. Arrivals are late arrivals from the clock's port.

source targets/timing_results.tcl
set mode [setting MODE func]
set corner [setting CORNER SS]
set run clock_regions_${mode}_$corner
note "Clock regions of walnut_rx, $mode mode, $corner corner"

if {[catch {
    source targets/flat_design.tcl
    source targets/clock_paths.tcl
    set cfg_mux [setting CFG_MUX u_cfg_clock_mux]

    set table {}
    set faults {}
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
        foreach edge {rise fall} {
            foreach pin [all_registers -clock_pins -${edge}_clock $clock -edge_triggered] {
                set path [clock_path $pin]
                set fault [path_fault $path $port]
                if {$fault ne ""} {
                    lappend faults "[get_full_name $pin]: $fault"
                    continue
                }
                set region [path_region $path]
                if {$region eq "always_on" && $clock ne "cfg_clk"} {
                    foreach instance [lrange $path 1 end] {
                        if {[string match $cfg_mux* [get_full_name $instance]]} {
                            set region cfg_clk
                        }
                    }
                } elseif {$clock eq "cfg_clk"} {
                    set region cfg_clk
                }
                if {[regexp {^(u_slice\d+)/} [get_full_name $pin] -> slice]} {
                    set region [regsub {^u_} $slice {}]
                }
                dict lappend table [list $clock $region] [latency $pin $clock $edge]
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] register clock paths not through one mux and at most one of the top's gates and one of a slice's, first [lindex $faults 0]"
    }
    if {![dict size $table]} {
        error "no register clock pin found"
    }
    note [format "\n%-10s %-10s %8s %9s %9s %9s %9s" clock region registers "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
    foreach key [lsort [dict keys $table]] {
        set values [dict get $table $key]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        note [format "%-10s %-10s %8d %9.1f %9.1f %9.1f %9.1f" {*}$key [llength $values] $low \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
        record region_[join $key _] [format %.1f $high] none 1
    }
} message]} {
    refuse ${run}_run [string map {"\n" " "} $message]
}
finish $run
