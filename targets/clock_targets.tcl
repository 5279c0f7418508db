# Clock insertion delay and skew of walnut_rx at the slow corner, slices included

source targets/timing_results.tcl
set mode func
set corner [setting CORNER SS]
set run clock_targets_$corner
note "Clock targets of walnut_rx, $mode mode, $corner corner"

if {[catch {
    source targets/flat_design.tcl

    # The targets stand at SS. At another corner the same tables are printed
    # for comparison, and only the views are judged.
    if {$corner ne "SS"} {
        rename record record_judged
        proc record {key figure limit passed} {
            if {[string match flat_* $key]} {
                record_judged $key $figure $limit $passed
            }
        }
    }

    set insertion_limit [setting INSERTION_LIMIT 595]
    set slice_skew_limit [setting SLICE_SKEW_LIMIT 80]
    set block_skew_limit [setting BLOCK_SKEW_LIMIT 100]
    set slice_pin_skew_limit [setting SLICE_PIN_SKEW_LIMIT 20]
    set clocks {dsp_clk cfg_clk}
    set slice_clock_port clk

    source targets/clock_paths.tcl

    set clocked 0
    foreach clock $clocks {
        set arrivals($clock) {}
        foreach edge {rise fall} {
            foreach pin [all_registers -clock_pins -${edge}_clock $clock -edge_triggered] {
                dict set arrivals($clock) [get_full_name $pin] [latency $pin $clock $edge]
                dict set register_pins($clock) [get_full_name $pin] $pin
            }
        }
        incr clocked [dict size $arrivals($clock)]
    }
    set registers [llength [all_registers -clock_pins]]
    note "Registers: $registers clock pins (flops and SRAMs), [dict size $arrivals(dsp_clk)] on dsp_clk,\
        [dict size $arrivals(cfg_clk)] on cfg_clk"
    record clocked_registers [expr {$registers - $clocked}] 0 [expr {$registers == $clocked}]

    # SRAM clock pins count among the dsp_clk registers.
    set srams [get_cells -hierarchical -filter "ref_name == $sram_master" *]
    set untimed [llength $srams]
    foreach sram $srams {
        foreach pin [get_pins -of_objects $sram] {
            if {[dict exists $arrivals(dsp_clk) [get_full_name $pin]]} {
                incr untimed -1
            }
        }
    }
    note "SRAM clock pins: [expr {[llength $srams] - $untimed}] of [llength $srams] macros timed on dsp_clk"
    record sram_clocks $untimed 0 [expr {[llength $srams] && !$untimed}]

    set odd_paths {}
    foreach clock $clocks {
        set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
        dict for {name pin} $register_pins($clock) {
            set path [clock_path $pin]
            set fault [path_fault $path $port]
            if {$fault ne ""} {
                lappend odd_paths "$name: $fault"
                continue
            }
            set region [path_region $path]
            dict set regions($clock) $region $name [dict get $arrivals($clock) $name]
            dict set region_of($clock) $name $region
        }
    }
    record clock_paths [llength $odd_paths] 0 [expr {![llength $odd_paths]}]
    foreach line [lrange $odd_paths 0 9] {
        note "  clock path of $line"
    }

    proc spread {values} {
        return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }

    proc mean {values} {
        return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }

    # Insertion delay and block-wide skew per clock, and per region
    set extremes {}
    note [format "\n%-10s %-10s %8s %9s %9s %9s %9s" clock region registers "min (ps)" "mean (ps)" "max (ps)" \
        "skew (ps)"]
    foreach clock $clocks {
        set values [dict values $arrivals($clock)]
        lassign [spread $values] early late
        note [format "%-10s %-10s %8d %9.1f %9.1f %9.1f %9.1f" $clock all [dict size $arrivals($clock)] $early \
            [mean $values] $late [expr {$late - $early}]]
        foreach region [lsort [dict keys $regions($clock)]] {
            set values [dict values [dict get $regions($clock) $region]]
            lassign [spread $values] region_early region_late
            note [format "%-10s %-10s %8d %9.1f %9.1f %9.1f %9.1f" $clock $region [llength $values] $region_early \
                [mean $values] $region_late [expr {$region_late - $region_early}]]
            if {$clock eq "dsp_clk"} {
                record insertion_$region [format %.1f $region_late] $insertion_limit \
                    [expr {$region_late <= $insertion_limit}]
            }
        }
        set order [lsort -real -stride 2 -index 1 $arrivals($clock)]
        lappend extremes [format "%s earliest at %s (%.1f ps), latest at %s (%.1f ps)" $clock \
            {*}[lrange $order 0 1] {*}[lrange $order end-1 end]]
        record insertion_$clock [format %.1f $late] $insertion_limit [expr {$late <= $insertion_limit}]
        record skew_$clock [format %.1f [expr {$late - $early}]] $block_skew_limit \
            [expr {$late - $early <= $block_skew_limit}]
    }

    foreach line $extremes {
        note $line
    }

    # Skew within each slice, and at the slices' clock pins
    # A slice's pin arrival is taken at the loads of its clock net inside the
    # slice, since OpenSTA times no hierarchical pin. The wire from the pin to
    # those loads is the same in every copy.
    note [format "\n%-10s %8s %9s %9s %9s %9s" slice registers "min (ps)" "max (ps)" "skew (ps)" "pin (ps)"]
    set pin_arrivals {}
    set misplaced 0
    foreach slice $slices {
        set slice_name [get_full_name $slice]
        set names [lsearch -all -inline -glob [dict keys $arrivals(dsp_clk)] $slice_name/*]
        set values [lmap name $names {dict get $arrivals(dsp_clk) $name}]
        set loads {}
        foreach pin [get_pins -of_objects [get_nets $slice_name/$slice_clock_port]] {
            if {[$pin is_leaf] && [$pin is_load]} {
                lappend loads [latency $pin dsp_clk rise]
            }
        }
        if {![llength $values] || ![llength $loads]} {
            error "no dsp_clk register or clock pin load in $slice_name"
        }
        set pin_arrival [tcl::mathfunc::max {*}$loads]
        lappend pin_arrivals $pin_arrival
        lassign [spread $values] early late
        set key [regsub {^u_} $slice_name {}]
        note [format "%-10s %8d %9.1f %9.1f %9.1f %9.1f" $slice_name [llength $values] $early $late \
            [expr {$late - $early}] $pin_arrival]
        record skew_$key [format %.1f [expr {$late - $early}]] $slice_skew_limit \
            [expr {$late - $early <= $slice_skew_limit}]

        # One gate clocks the slice, and nothing else.
        set own [lsort -unique [lmap name $names {
            expr {[dict exists $region_of(dsp_clk) $name] ? [dict get $region_of(dsp_clk) $name] : "none"}
        }]]
        if {[llength $own] != 1 || $own eq "none"} {
            incr misplaced [llength $names]
        } else {
            incr misplaced [expr {[dict size [dict get $regions(dsp_clk) $own]] - [llength $names]}]
        }
    }
    record slice_gates $misplaced 0 [expr {!$misplaced}]
    lassign [spread $pin_arrivals] early late
    record slice_pin_skew [format %.1f [expr {$late - $early}]] $slice_pin_skew_limit \
        [expr {$late - $early <= $slice_pin_skew_limit}]

    # Skew at every crossing between cfg_clk and dsp_clk
    # Every register-to-register path of a crossing is covered by the pairs of
    # each endpoint's register and the launching registers in its fan-in.
    set crossing_skews {}
    note ""
    foreach {launch capture} {cfg_clk dsp_clk dsp_clk cfg_clk} {
        set pairs 0
        set skews {}
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
            -group_path_count 10000000 -endpoint_path_count 1]
        foreach end $ends {
            if {![$end is_check]} {
                continue
            }
            set capture_pin [get_full_name [[$end target_clk_path] pin]]
            if {![dict exists $arrivals($capture) $capture_pin]} {
                error "crossing endpoint [get_full_name [$end pin]] has no $capture register clock pin"
            }
            set capture_latency [dict get $arrivals($capture) $capture_pin]
            foreach start [get_fanin -to [$end pin] -flat -startpoints_only -trace_arcs enabled] {
                set start_name [get_full_name $start]
                if {[dict exists $arrivals($launch) $start_name]} {
                    set skew [expr {[dict get $arrivals($launch) $start_name] - $capture_latency}]
                    lappend skews $skew
                    incr pairs
                    if {![info exists worst_pair] || abs($skew) > abs([lindex $worst_pair 0])} {
                        set worst_pair [list $skew $start_name $capture_pin]
                    }
                }
            }
        }
        if {![llength $skews]} {
            error "no register-to-register path from $launch to $capture"
        }
        lassign [spread $skews] low high
        note [format "Crossing %s to %s: %d register pairs at %d endpoints, launch minus capture %.1f to %.1f ps" \
            $launch $capture $pairs [llength $ends] $low $high]
        lappend crossing_skews {*}$skews
    }
    note [format "Widest crossing: %s to %s, %.1f ps" {*}[lrange $worst_pair 1 2] [lindex $worst_pair 0]]
    set worst [tcl::mathfunc::max {*}[lmap skew $crossing_skews {expr {abs($skew)}}]]
    record crossing_skew [format %.1f $worst] $block_skew_limit [expr {$worst <= $block_skew_limit}]
} message]} {
    refuse ${run}_run [string map {"\n" " "} $message]
}
finish $run
