# Hold buffers of walnut_rx by the endpoints that they delay, with the clock arrivals at FF

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set stage [setting STAGE final]
set earlier [setting EARLIER ""]
set listing_dir [setting OUT_DIR build/targets]
set worst_count [setting WORST 3]

set ::env(DESIGN) walnut_rx
set corners {SS FF}
set macro_views final
source flow/setup.tcl
set_thread_count [setting THREADS 3]

# Stage and parasitics, as the flow times them
# The port budgets count from the register nearest the mean clock arrival
# when the constraints are read, so they are read once the parasitics are
# in place, as sign-off and the flow read them.
set spef [expr {$stage eq "final" ? "$out_dir/final.spef" : ""}]
foreach file [list $out_dir/$stage.odb {*}$spef {*}$earlier] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}
source targets/hold_groups.tcl
load_hold_stage $stage $spef
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ref_of {pin} {
    return [get_property [$pin instance] ref_name]
}

# Reference register of each clock's port budgets
proc reference_pin {clock} {
    foreach key [array names ::clock_arrival::chosen $clock,*] {
        return $::clock_arrival::chosen($key)
    }
    error "no reference register for the ports of $clock"
}

# Worst hold path at FF to each endpoint, with its group and arrivals (ps)
# A port's launch is its arrival, that is the reference register's clock
# plus the input delay. A register's or a block's is the early arrival at
# its clock pin, which the path lists next to the startpoint. The tree's own
# skew compares the midway arrivals, and leaves out the derates.
proc endpoint_timing {name} {
    if {[dict exists $::timing $name]} {
        return [dict get $::timing $name]
    }
    set pin [sta::find_pin $name]
    set paths [find_timing_paths -to $pin -path_delay min -corner FF -group_path_count 1 -endpoint_path_count 1]
    set group other
    set values {}
    if {[$pin is_top_level_port]} {
        set group out_port
    } elseif {[string match fakeram* [ref_of $pin]]} {
        set group sram_in
    } elseif {[ref_of $pin] eq $::slice_master} {
        set group slice_in
    }
    if {[llength $paths]} {
        set path [lindex $paths 0]
        set start [[$path path] start_path]
        set start_pin [$start pin]
        if {[$start_pin is_top_level_port]} {
            set from port
            set launch [expr {1e12 * [$start arrival]}]
            regexp {^\S+ \S+ \S+ (\S+)} [$start tag] -> clock
            set launch_mid [clock_at [reference_pin $clock] mid]
        } else {
            set from [expr {[ref_of $start_pin] eq $::slice_master ? "slice" :
                [string match fakeram* [ref_of $start_pin]] ? "sram" : "reg"}]
            set pins [[$path path] pins]
            set clock_pin [lindex $pins [expr {[lsearch -exact $pins $start_pin] + 1}]]
            set launch [clock_at $clock_pin early]
            set launch_mid [clock_at $clock_pin mid]
        }
        set capture [expr {1e12 * [[$path target_clk_path] arrival]}]
        set tree [expr {[clock_at [[$path target_clk_path] pin] mid] - $launch_mid}]
        set hold [expr {1e12 * [$path margin]}]
        if {$group eq "other" && ![string match ICG* [ref_of $pin]]} {
            set group reg_from_$from
        }
        set values [list slack [expr {1e12 * [$path slack]}] hold $hold launch $launch capture $capture \
            skew [expr {$capture - $launch}] tree $tree data [expr {1e12 * [$path data_arrival_time] - $launch}] \
            rest [expr {1e12 * [$path data_required_time] - $capture - $hold}] \
            start [string map {\\ ""} [get_full_name $start_pin]]]
    }
    dict set ::timing $name [list $group $values]
    return [list $group $values]
}
set timing {}

# Endpoints in a buffer's output cone, each with its number of cell stages,
# through any cell that is neither sequential nor a macro
proc cone_endpoints {inst} {
    set found {}
    set seen {}
    set pending {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend pending [list [$iterm getNet] 1]
        }
    }
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net depth
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && ![dict exists $found [$bterm getName]]} {
                dict set found [$bterm getName] $depth
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                if {![dict exists $found [$iterm getName]]} {
                    dict set found [$iterm getName] $depth
                }
                continue
            }
            foreach out [$load getITerms] {
                if {[$out isOutputSignal]} {
                    lappend pending [list [$out getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

# Leakage at TT, the library's default for the cell (pW)
# OpenSTA's power report would need a TT scene, which changes the port
# budgets' reference register, and it takes a buffer's output as independent
# of its input in the leakage states (A * Y), which halves the figure.
proc leakage_tt {master} {
    if {[dict exists $::leakage_cache $master]} {
        return [dict get $::leakage_cache $master]
    }
    regexp {_ASAP7_75t_([A-Z]+)$} $master -> tag
    set vt [dict get {L LVT R RVT SL SLVT} $tag]
    set value ""
    set libs [cell_libs $vt TT]
    foreach lib [concat [lsearch -all -inline $libs *INVBUF*] [lsearch -all -inline -not $libs *INVBUF*]] {
        set file [open $lib]
        set text [read $file]
        close $file
        set begin [string first "cell ($master)" $text]
        if {$begin < 0} {
            continue
        }
        set end [string first "\n  cell (" $text [expr {$begin + 1}]]
        set body [string range $text $begin [expr {$end < 0 ? "end" : $end}]]
        if {[regexp {leakage_power \(\) \{\s*value : ([0-9.eE+-]+);\s*related_pg_pin : VDD;} $body -> value]} {
            break
        }
    }
    if {$value eq ""} {
        error "no default leakage for $master in the TT library"
    }
    dict set ::leakage_cache $master $value
    return $value
}
set leakage_cache {}

# Hold buffers
set buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        lappend buffers $inst
    }
}
set older {}
if {$earlier ne ""} {
    set file [open $earlier]
    foreach line [split [read $file] "\n"] {
        if {[lindex $line 0] eq "buffer"} {
            dict set older [lindex $line 1] 1
        }
    }
    close $file
}

# Attribution to the nearest endpoints
foreach group $groups {
    foreach key {count new area leakage} {
        set sum($group,$key) 0.0
    }
    set ends($group) {}
}
set multi 0
set listing [list "# buffer: name, group, nearest endpoints; endpoint: name, group, startpoint, hold slack at FF ($stage)"]
set masters {}
foreach inst $buffers {
    set found [cone_endpoints $inst]
    set nearest {}
    set reached {}
    if {[dict size $found]} {
        set depth [tcl::mathfunc::min {*}[dict values $found]]
        dict for {end stages} $found {
            set group [lindex [endpoint_timing $end] 0]
            dict set reached $group 1
            if {$stages == $depth} {
                dict set nearest $end $group
            }
        }
    }
    set kinds [lsort -unique [dict values $nearest]]
    set group [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : [llength $kinds] > 1 ? "shared" : "other"}]
    if {[dict size $reached] > 1} {
        incr multi
    }
    set master [$inst getMaster]
    dict incr masters [$master getName]
    set added [list count 1 new [expr {$earlier ne "" && ![dict exists $older [$inst getName]]}] \
        area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}] \
        leakage [expr {[leakage_tt [$master getName]] * 1e-3}]]
    foreach {key value} $added {
        set sum($group,$key) [expr {$sum($group,$key) + $value}]
    }
    lappend ends($group) {*}[dict keys $nearest]
    lappend listing "buffer [$inst getName] $group [dict keys $nearest]"
}

# Tables
set kinds [join [lmap {name count} $masters {format "%d %s" $count $name}] {, }]
puts "\nHold buffers of walnut_rx at $stage: [llength $buffers][expr {[llength $buffers] ? " ($kinds)" : ""}]"
puts "Buffers whose cone reaches several groups: $multi, counted with their nearest endpoints"
set new_title [expr {$earlier ne "" ? "new" : ""}]
puts [format "\n%-44s %7s %5s %8s %10s %9s" group buffers $new_title "area um2" "leak TT nW" endpoints]
proc table_row {title count new area leakage {endpoints ""}} {
    return [format "%-44s %7d %5s %8.2f %10.1f %9s" $title [expr {int($count)}] \
        [expr {$::earlier ne "" ? [format %d [expr {int($new)}]] : ""}] $area $leakage $endpoints]
}
foreach key {count new area leakage} {
    set total($key) 0.0
}
foreach group $groups {
    set ends($group) [lsort -unique $ends($group)]
    puts [table_row [dict get $titles $group] {*}[lmap key {count new area leakage} {
        set total($key) [expr {$total($key) + $sum($group,$key)}]
        set sum($group,$key)
    }] [llength $ends($group)]]
}
puts [table_row total {*}[lmap key {count new area leakage} {set total($key)}]]

# Port budgets
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
    set at [expr {1e12 * [dict get [::clock_arrival::at_vertex $vertex rise] $clock FF]}]
    puts [format "Ports of %s count from %s, at %.1f ps at FF against a mean of %.1f ps" $clock $label $at \
        [mean_clock_arrival $clock FF]]
}

# Endpoints under the flow's hold margin at FF, and what a clock shift would clear
# A path search frees the paths of the one before, so the names are read first.
set under [lmap path [find_timing_paths -path_delay min -corner FF -slack_max $hold_margin \
    -group_path_count 1000000 -endpoint_path_count 1] {get_full_name [get_property $path endpoint]}]
set short {}
foreach name $under {
    lassign [endpoint_timing $name] group values
    if {[llength $values]} {
        dict lappend short $group [expr {$hold_margin - [dict get $values slack]}]
    }
}
puts "\nEndpoints under the hold margin of $hold_margin ps at FF, and their shortfall (ps)"
puts "A clock shift of s ps in the endpoints' favour (capture earlier or launch later) clears the"
puts "endpoints short by at most s, and leaves the rest of the shortfall to repair."
puts [format "%-44s %9s %7s %8s %14s %14s %14s" group endpoints worst shortfall \
    "s=10: clear,left" "s=20: clear,left" "s=40: clear,left"]
foreach group $groups {
    if {![dict exists $short $group]} {
        continue
    }
    set needs [dict get $short $group]
    set shifted {}
    foreach shift {10 20 40} {
        set cleared [llength [lmap need $needs {expr {$need <= $shift ? 1 : [continue]}}]]
        set left [tcl::mathop::+ 0.0 {*}[lmap need $needs {expr {max(0.0, $need - $shift)}}]]
        lappend shifted [format "%5d,%8.1f" $cleared $left]
    }
    puts [format "%-44s %9d %7.1f %8.1f %14s %14s %14s" [dict get $titles $group] [llength $needs] \
        [expr {$hold_margin - [tcl::mathfunc::max {*}$needs]}] [tcl::mathop::+ {*}$needs] {*}$shifted]
}

# Arrivals at FF behind each group
# Launch and capture are the clock latencies at the launching and capturing
# pins. For a slice, these are at its clk pin, and its own latency lies in
# its clock-to-out and hold arcs.
proc arrival_line {label values} {
    return [format "  %-58s %6.1f %5.1f %7.1f %7.1f %6.1f %6.1f %6.1f %5.1f" [string map {\\ ""} $label] \
        {*}[lmap key {slack hold launch capture skew tree data rest} {dict get $values $key}]]
}
# Before the hold repair, the endpoints under the margin stand in for those
# of the buffers.
if {![llength $buffers]} {
    dict for {group needs} $short {
        set ends($group) {}
    }
    foreach name $under {
        lappend ends([lindex [endpoint_timing $name] 0]) $name
    }
}
puts "\nArrivals at FF (ps): group means over the endpoints\
    [expr {[llength $buffers] ? "of the hold buffers" : "under the margin"}], then the worst endpoints"
puts "Slack is data less skew, hold and the rest (uncertainty less reconvergence pessimism). Tree is the skew"
puts "of the midway arrivals, without the derates."
puts [format "  %-58s %6s %5s %7s %7s %6s %6s %6s %5s" "endpoint (startpoint)" slack hold launch capture skew tree data rest]
foreach group $groups {
    set rows {}
    foreach end $ends($group) {
        set values [lindex [endpoint_timing $end] 1]
        if {[llength $values]} {
            lappend rows [list $end $values]
        }
    }
    if {![llength $rows]} {
        continue
    }
    puts "[dict get $titles $group] ([llength $rows] endpoints)"
    set mean {}
    foreach key {slack hold launch capture skew tree data rest} {
        set values [lmap row $rows {dict get [lindex $row 1] $key}]
        dict set mean $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    puts [arrival_line mean $mean]
    set rows [lsort -command {apply {{a b} {
        expr {[dict get [lindex $a 1] slack] < [dict get [lindex $b 1] slack] ? -1 : 1}}}} $rows]
    foreach row [lrange $rows 0 [expr {$worst_count - 1}]] {
        lassign $row end values
        puts [arrival_line "$end ([dict get $values start])" $values]
    }
}

# Listing of the buffers and endpoints
dict for {name entry} $timing {
    lassign $entry group values
    if {[llength $values]} {
        lappend listing [format "endpoint %s %s %s %.1f" $name $group [dict get $values start] [dict get $values slack]]
    }
}
file mkdir $listing_dir
set file [open $listing_dir/hold_buffers_$stage.txt w]
puts $file [join $listing "\n"]
close $file
