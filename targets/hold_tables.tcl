# Hold tables of walnut_rx from the listings of hold_endpoints.tcl and hold_buffers.tcl (tclsh)

set listing_dir [expr {[info exists env(OUT_DIR)] ? $env(OUT_DIR) : "build/targets"}]

proc read_rows {name} {
    set path $::listing_dir/$name.txt
    if {![file readable $path]} {
        error "cannot read $path"
    }
    set file [open $path]
    set rows {}
    foreach line [split [read $file] "\n"] {
        if {[lindex $line 0] eq "endpoint"} {
            lassign $line - end worst from_port setup enable
            dict set rows $end [list worst $worst from_port $from_port setup $setup enable $enable]
        }
    }
    close $file
    if {![dict size $rows]} {
        error "no endpoints in $path"
    }
    return $rows
}

# Nearest-rank percentile
proc percentile {values share} {
    set sorted [lsort -real $values]
    set index [expr {max(0, int(ceil($share * [llength $sorted])) - 1)}]
    return [lindex $sorted $index]
}

proc stats_row {title values} {
    if {![llength $values]} {
        return [format "%-44s %6d" $title 0]
    }
    return [format "%-44s %6d %7.1f %7.1f %7.1f %7.1f %7.1f" $title [llength $values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [percentile $values 0.9] \
        [percentile $values 0.95] [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values]]
}

source targets/hold_groups.tcl
# Shared endpoints are given with their nearest group here.
set groups [lrange $groups 0 end-1]

# Hold buffers and their nearest endpoints, by group
set buffer_file [open $listing_dir/hold_buffers_final.txt]
set buffered {}
set buffer_ends {}
foreach line [split [read $buffer_file] "\n"] {
    if {[lindex $line 0] eq "buffer"} {
        set ends [lmap end [lrange $line 3 end] {string map {\\ ""} $end}]
        dict set buffer_ends [lindex $line 1] [list [lindex $line 2] $ends]
        foreach end $ends {
            dict set buffered $end 1
        }
    }
}
close $buffer_file

# A. Spread between global routing's estimate and extraction
set estimate [read_rows hold_endpoints_global_route_flow]
set extracted [read_rows hold_endpoints_final_flow]
# The repair after global routing left the slices' paths at 45 ps or more,
# so the endpoints near its margins are taken as those under 60 ps there.
set near_slack 60.0
set missing 0
set moved 0
set losses {}
foreach subset {all buffered near} {
    foreach key {slack capture launch data setup} {
        foreach group $groups {
            set spread($subset,$key,$group) {}
        }
    }
}
dict for {end row} $extracted {
    if {![dict exists $estimate $end]} {
        incr missing
        continue
    }
    set routed [dict get $row worst]
    set estimated [dict get $estimate $end worst]
    set group [dict get $routed group]
    if {[dict get $routed start] ne [dict get $estimated start]} {
        incr moved
    }
    lappend losses [list [expr {[dict get $estimated slack] - [dict get $routed slack]}] $end $group \
        {*}[lmap key {slack capture launch data} {dict get $routed $key}] \
        {*}[lmap key {capture launch data} {expr {[dict get $routed $key] - [dict get $estimated $key]}}]]
    set subsets all
    if {[dict exists $buffered $end]} {
        lappend subsets buffered
    }
    if {[dict get $estimated slack] < $near_slack} {
        lappend subsets near
    }
    foreach subset $subsets {
        lappend spread($subset,slack,$group) [expr {[dict get $estimated slack] - [dict get $routed slack]}]
        foreach key {capture launch data} {
            lappend spread($subset,$key,$group) [expr {[dict get $routed $key] - [dict get $estimated $key]}]
        }
        if {[dict get $row setup] ne "" && [dict get $estimate $end setup] ne ""} {
            lappend spread($subset,setup,$group) [expr {[dict get $estimate $end setup] - [dict get $row setup]}]
        }
    }
}
puts "Endpoints timed after extraction but not at global routing: $missing"
puts "Endpoints whose worst hold path starts elsewhere after extraction: $moved"

set heading [format "%-44s %6s %7s %7s %7s %7s %7s" group count mean p90 p95 max min]
set subset_titles [list all "every endpoint" buffered "endpoints with hold buffers" \
    near "endpoints under $near_slack ps of hold at global routing"]
foreach {key subsets title} {
    slack   {all buffered near} "Hold slack at FF, global route less final (ps)"
    capture {all buffered near} "Capture clock arrival at FF, final less global route (ps)"
    launch  {all near}          "Launch clock arrival at FF, final less global route (ps)"
    data    {all near}          "Data path from the launch clock at FF, final less global route (ps)"
    setup   {all}               "Setup slack at SS, global route less final (ps)"
} {
    foreach subset $subsets {
        puts "\n$title, [dict get $subset_titles $subset]"
        puts $heading
        set total {}
        foreach group $groups {
            if {[llength $spread($subset,$key,$group)]} {
                puts [stats_row [dict get $titles $group] $spread($subset,$key,$group)]
                lappend total {*}$spread($subset,$key,$group)
            }
        }
        puts [stats_row total $total]
    }
}

puts "\nLargest hold slack losses at FF from global routing to the final database (ps)"
puts [format "%-52s %-15s %6s %6s %7s %7s %6s %6s %6s %6s" endpoint group loss slack capture launch data \
    "d cap" "d lau" "d dat"]
foreach row [lrange [lsort -real -decreasing -index 0 $losses] 0 11] {
    lassign $row loss end group slack capture launch data capture_change launch_change data_change
    puts [format "%-52s %-15s %6.1f %6.1f %7.1f %7.1f %6.1f %6.1f %6.1f %6.1f" $end $group $loss $slack \
        $capture $launch $data $capture_change $launch_change $data_change]
}

# B. Input ports' endpoints in the functional and shift modes
# Each endpoint is taken on its worst path from an input port in each mode.
# The buffer delay that a mode needs is what brings that path's slack, less
# the hold buffers' cell delay, up to the threshold. It is counted in buffers
# of the path's mean buffer delay, rounded up. Removing a buffer also changes
# its driver's load, which this leaves out.
set func [read_rows hold_endpoints_final_func]
set shift [read_rows hold_endpoints_final_shift]
set port_ends {}
dict for {name entry} $buffer_ends {
    if {[lindex $entry 0] eq "reg_from_port"} {
        foreach end [lindex $entry 1] {
            dict set port_ends $end 1
        }
    }
}

proc port_group {port} {
    foreach pattern {adc_* ovl_south_* axi_*} {
        if {[string match $pattern $port]} {
            return $pattern
        }
    }
    return other
}

proc port_path {rows end} {
    if {![dict exists $rows $end] || ![llength [dict get $rows $end from_port]]} {
        error "no path from an input port to $end"
    }
    return [dict get $rows $end from_port]
}

proc needed {path threshold} {
    lassign [dict get $path hold_cells] count delay
    set short [expr {$threshold - ([dict get $path slack] - $delay)}]
    if {$short <= 0 || $count == 0} {
        return 0
    }
    return [expr {min($count, int(ceil($short / ($delay / $count))))}]
}

set listing [open $listing_dir/hold_port_ends.txt w]
puts $listing "# Worst hold path at FF from an input port, final database: slack in each mode,\
    hold buffers on the path and their cell delay (ps), buffers needed at 0 ps in each mode, scan flop's SE in the shift mode"
puts $listing [format "%-40s %-18s %7s %7s %3s %6s %4s %5s %s" endpoint port func shift n delay func shift SE]
set cases {}
foreach end [lsort [dict keys $port_ends]] {
    set func_path [port_path $func $end]
    set shift_path [port_path $shift $end]
    lassign [dict get $func_path hold_cells] func_count func_delay
    lassign [dict get $shift_path hold_cells] shift_count shift_delay
    if {[dict get $func_path start] ne [dict get $shift_path start] || $func_count != $shift_count ||
        abs($func_delay - $shift_delay) > 1.0} {
        puts "Note: $end has different worst port paths in the two modes"
    }
    set cell [dict get $shift $end worst cell]
    set enable [dict get $shift $end enable]
    lassign [dict get $shift_path hold_cells] count delay
    puts $listing [format "%-40s %-18s %7.1f %7.1f %3d %6.1f %4d %5d %s" $end [dict get $shift_path start] \
        [dict get $func_path slack] [dict get $shift_path slack] $count $delay \
        [needed $func_path 0] [needed $shift_path 0] $enable]
    dict set cases $end [list func $func_path shift $shift_path count $count enable $enable \
        ports [port_group [dict get $shift_path start]] scan_d [expr {[string match SDFH* $cell] && [string match */D $end]}]]
}
close $listing

# C. By input port group
foreach threshold {0 15} {
    puts "\nInput ports' endpoints at FF, hold buffers needed to reach $threshold ps (final database)"
    puts [format "%-12s %9s %9s %8s %8s %8s %9s %8s %8s %8s %6s" ports endpoints "scan D" buffers \
        "in func" "in shift" "unneeded" "ends func" "shift" "only" "bufs"]
    puts [format "%-12s %9s %9s %8s %8s %8s %9s %8s %8s %8s %6s" "" "" "" "on path" "needed" "needed" "" \
        "needing" "needing" "shift" "shift"]
    foreach ports {adc_* ovl_south_* axi_* other all} {
        set row {ends 0 scan_d 0 buffers 0 func 0 shift 0 spare 0 func_ends 0 shift_ends 0 only_ends 0 only_buffers 0}
        dict for {end entry} $cases {
            if {$ports ne "all" && [dict get $entry ports] ne $ports} {
                continue
            }
            set in_func [needed [dict get $entry func] $threshold]
            set in_shift [needed [dict get $entry shift] $threshold]
            set count [dict get $entry count]
            dict incr row ends
            dict incr row scan_d [dict get $entry scan_d]
            dict incr row buffers $count
            dict incr row func $in_func
            dict incr row shift $in_shift
            dict incr row spare [expr {$count - max($in_func, $in_shift)}]
            dict incr row func_ends [expr {$in_func > 0}]
            dict incr row shift_ends [expr {$in_shift > 0}]
            dict incr row only_ends [expr {$in_shift > 0 && $in_func == 0}]
            dict incr row only_buffers [expr {max(0, $in_shift - $in_func)}]
        }
        puts [format "%-12s %9d %9d %8d %8d %8d %9d %8d %8d %8d %6d" $ports {*}[dict values $row]]
    }
}

# Scan enables of the group's scan flops in the shift mode
# With SE at 1 the flop takes SI, so its D hold check is not a real check.
set enables {}
dict for {end entry} $cases {
    if {[dict get $entry scan_d]} {
        dict lappend enables [dict get $entry enable] $end
    }
}
puts ""
dict for {value ends} $enables {
    puts "Scan flops of the group with SE at $value in the shift mode: [llength $ends]"
}
if {[dict exists $enables 1] && [dict size $enables] == 1} {
    puts "PASS every scan flop of the group has SE at 1 in the shift mode"
} else {
    puts "FAIL scan flops of the group without SE at 1 in the shift mode:"
    dict for {value ends} $enables {
        if {$value ne "1"} {
            puts "  $value: $ends"
        }
    }
    exit 1
}
