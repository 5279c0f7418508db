# Stage reports: worst paths, slack, area and Vt share

proc vt_counts {} {
    set counts {L 0 R 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> tag]} {
            dict incr counts $tag
        }
    }
    return $counts
}

# Parasitics come from the placement unless the stage names another source
# (-global_routing), or none when it has read or extracted its own. A
# functional report reads the functional constraints again first, so that
# the test ports are held as sign-off holds them; a shift-mode session has
# read its own.
proc report_stage {name {parasitics -placement} {mode func}} {
    set file $::out_dir/reports/$name.txt
    if {$mode eq "func"} {
        read_sdc $::sdc_func
    }
    if {$parasitics ne "none"} {
        estimate_parasitics $parasitics
    }
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $file
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_wns -digits 1 >> $file
    report_tns -digits 1 >> $file

    set block [ord::get_db_block]
    set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu2}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu2}]
    set summary [open $file a]
    puts $summary "\n[corner_slacks]"
    puts $summary [format "\nCore %.0f um2, cells %.0f um2, macros %.0f um2" $core_area $cells $macros]
    puts $summary [format "Utilization %.1f%%, cells over the area free of macros %.1f%%" \
        [expr {100.0 * ($cells + $macros) / $core_area}] [expr {100.0 * $cells / ($core_area - $macros)}]]

    set counts [vt_counts]
    set total [tcl::mathop::+ {*}[dict values $counts]]
    puts $summary "\nLogic cells by Vt (taps and tie cells included)"
    foreach {vt tag} $::vt_tags {
        puts $summary [format "%-5s %7d %5.1f%%" $vt [dict get $counts $tag] \
            [expr {100.0 * [dict get $counts $tag] / $total}]]
    }
    puts $summary [format "%-5s %7d" total $total]
    close $summary
    puts [exec tail -n 20 $file]
}

proc check_slvt_share {} {
    set counts [vt_counts]
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set slvt [expr {100.0 * [dict get $counts SL] / $total}]
    if {$slvt > $::slvt_share_max} {
        error "SLVT share [format %.1f $slvt]% is over the limit of $::slvt_share_max%"
    }
}

# Worst and total slack of each corner
proc corner_slacks {} {
    set lines {}
    foreach name [sta::scenes] {
        set scene [sta::find_scene $name]
        foreach {check side} {setup max hold min} {
            set worst [sta::worst_slack_scene $scene $side]
            set total [sta::total_negative_slack_scene_cmd $scene $side]
            lappend lines [format "%-3s %-5s worst %8s ps, total %10s ps" $name $check \
                [sta::format_time $worst 1] [sta::format_time $total 1]]
        }
    }
    return [join $lines "\n"]
}

# Latency and skew of each clock at each corner
proc report_clock_tree {file} {
    foreach name [sta::scenes] {
        report_clock_latency -scenes $name -digits 1 >> $file
        report_clock_skew -setup -scenes $name -digits 1 >> $file
    }
}
