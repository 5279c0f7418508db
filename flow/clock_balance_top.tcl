# Clock balance of the top by Vt
#
# The top's clock tree is built in SLVT and balanced on estimated wires
# (flow/clock_tree_top.tcl). On the extracted routed database, the parts that
# come early are slowed by moving buffers that only they use to LVT or RVT. A
# swap keeps footprint and pins, so placement and routing stay as they are.
# (Done after global routing as well, the swaps upset the estimated
# parasitics, EST-0104, so it is left to the ECO, whose parasitics are read
# from SPEF.)
#
# The parts are:
# - the four slices, each seen as its clock pin's arrival plus the slice's
#   own mean latency (written by its timing view stage); the latest slice,
#   or the median of the top's registers if that is later, sets the target,
#   and every slice is brought up to it;
# - each leaf buffer of the top's registers (dsp_clk and cfg_clk), with the
#   mean arrival at its registers, brought up to the target where it is
#   more than clock_balance_early ps ahead;
# - each SRAM, brought up to the target less clock_sram_lead.
# A part's own buffers are those on its path from the nearest shared net:
# each drives a net with no other load. Nothing is sped up, so a part that
# comes late stays late and is reported.
#
# Needs timing with SS loaded and parasitics read from SPEF.

source flow/vt_swap.tcl
source flow/clock_arrival.tcl

namespace eval clock_balance {
    variable slower {SL L L R}
}

# Mean arrival of the rising clock edge at SS over pins (dbITerms), in ps,
# brought up to date after a swap
proc clock_balance::mean {iterms} {
    return [mean_arrival $iterms]
}

# Buffers on the path to a pin that drive nothing else, nearest first
proc clock_balance::own_buffers {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set loads 0
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                incr loads
            }
        }
        set driver [$net getFirstOutput]
        if {$loads != 1 || $driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [llength [flavour $inst]] == 0} {
            break
        }
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

# Slow a part whose sinks' mean arrival is below goal, one swap at a time:
# each step takes the swap that comes nearest the goal without passing it by
# more than tolerance. Returns the swaps made.
proc clock_balance::raise {sinks buffers goal tolerance} {
    variable slower
    set made 0
    set now [mean $sinks]
    while {$now < $goal - $tolerance} {
        set best ""
        set best_time $now
        foreach inst $buffers {
            set tag [lindex [flavour $inst] 1]
            if {$tag eq "R" || ![swap $inst [dict get $slower $tag]]} {
                continue
            }
            set time [mean $sinks]
            swap $inst $tag
            if {$time <= $goal + $tolerance && $time > $best_time} {
                set best $inst
                set best_time $time
            }
        }
        if {$best eq ""} {
            break
        }
        swap $best [dict get $slower [lindex [flavour $best] 1]]
        set now [mean $sinks]
        incr made
    }
    return $made
}

proc clock_balance::run {slice_latency early sram_lead} {
    set block [ord::get_db_block]

    # SRAMs and the leaf buffers of the top's registers
    set srams {}
    set leaves {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set iterm [sta::sta_to_db_pin $pin]
        set master [[$iterm getInst] getMaster]
        if {[string match fakeram* [$master getName]]} {
            lappend srams $iterm
        } elseif {![$master isBlock] && [$iterm getNet] ne "NULL"} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                dict lappend leaves [[$driver getInst] getName] $iterm
            }
        }
    }
    set srams [lsort -unique $srams]
    set before {}
    dict for {name sinks} $leaves {
        dict set before $name [mean $sinks]
    }

    # Target
    # The latest slice's registers, or the top's registers' median arrival
    # if that is later: the east strip's trees below their taps come out of
    # routing later than the tree stage estimates (the loop 25 ps after the
    # slices at SS in run r15), and nothing here can speed them up.
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::slice_master} {
            lappend slices [$inst findITerm clk]
        }
    }
    set slices [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $slices]
    set pins [lmap iterm $slices {mean [list $iterm]}]
    set weighted {}
    dict for {name sinks} $leaves {
        lappend weighted [list [dict get $before $name] [llength $sinks]]
    }
    set half [expr {[tcl::mathop::+ {*}[lmap item $weighted {lindex $item 1}]] / 2.0}]
    set median 0.0
    set count 0
    foreach item [lsort -real -index 0 $weighted] {
        incr count [lindex $item 1]
        if {$count >= $half} {
            set median [lindex $item 0]
            break
        }
    }
    set target [expr {max([tcl::mathfunc::max {*}$pins] + $slice_latency, $median)}]
    set report [list [format "Target %.1f ps: latest slice registers %.1f ps, median of the top's registers %.1f ps" \
        $target [expr {[tcl::mathfunc::max {*}$pins] + $slice_latency}] $median]]

    # Slices
    foreach iterm $slices before_pin $pins {
        set made [raise [list $iterm] [own_buffers $iterm] [expr {$target - $slice_latency}] 2.0]
        lappend report [format "%-28s pin %.1f ps, %d swaps, %.1f ps" [[$iterm getInst] getName] $before_pin $made \
            [mean [list $iterm]]]
    }
    set pins [lmap iterm $slices {mean [list $iterm]}]
    lappend report [format "Slice pins %.1f ps apart" [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]

    # Leaves and SRAMs
    set swaps 0
    set raised 0
    set late {}
    dict for {name sinks} $leaves {
        set leaf [$block findInst $name]
        set mean_before [dict get $before $name]
        if {$mean_before > $target + $early} {
            lappend late [format "%s %.1f ps" $name $mean_before]
        }
        if {$mean_before >= $target - $early} {
            continue
        }
        set made [raise $sinks [concat [list $leaf] [own_buffers [$leaf findITerm A]]] \
            [expr {$target - $early / 2.0}] [expr {$early / 2.0}]]
        incr swaps $made
        incr raised [expr {$made > 0}]
    }
    lappend report [format "Leaf buffers: %d of %d raised toward %.1f ps with %d swaps, %d later than %.1f ps%s" \
        $raised [dict size $leaves] $target $swaps [llength $late] [expr {$target + $early}] \
        [expr {[llength $late] ? ": [join [lrange $late 0 9] {, }]" : ""}]]
    foreach iterm $srams {
        set sram_before [mean [list $iterm]]
        set made [raise [list $iterm] [own_buffers $iterm] [expr {$target - $sram_lead}] 3.0]
        lappend report [format "%-28s clock %.1f ps, %d swaps, %.1f ps" [[$iterm getInst] getName] $sram_before $made \
            [mean [list $iterm]]]
    }
    return [join $report "\n"]
}
