# Worst hold path at FF of every endpoint of walnut_rx, one line each, for one stage and mode

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set stage [setting STAGE final]
set mode [setting MODE flow]
set listing_dir [setting OUT_DIR build/targets]

set ::env(DESIGN) walnut_rx
set corners {SS FF}
set macro_views final
source flow/setup.tcl
source flow/report.tcl
source targets/hold_groups.tcl
set_thread_count [setting THREADS 4]

# Stage and parasitics
# Global routing's estimate comes from the guides saved in its database,
# which are the routes after its repair and legalisation.
set spef $out_dir/final.spef
foreach file [concat $out_dir/$stage.odb [expr {$stage eq "final" ? $spef : ""}]] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}
load_hold_stage $stage $spef

# Constraints, read with the parasitics in place
# flow is the functional SDC with the test ports freed, as the flow's repairs
# time it. func is the SDC as sign-off reads it, shift the shift mode.
switch $mode {
    flow {
        read_sdc $sdc_func
        puts "Functional constraints as sign-off reads them:\n[corner_slacks]"
        read_constraints
    }
    func {
        read_sdc $sdc_func
    }
    shift {
        read_shift_constraints
    }
    default {
        error "unknown mode $mode"
    }
}
puts "$stage, $mode constraints:\n[corner_slacks]"

proc cell_name {pin} {
    return [expr {[$pin is_top_level_port] ? "port" : [get_property [$pin instance] ref_name]}]
}

# Endpoint group, by the rules of targets/hold_buffers.tcl
proc end_kind {pin} {
    set ref [cell_name $pin]
    if {$ref eq "port"} {
        return out_port
    }
    if {[string match fakeram* $ref]} {
        return sram_in
    }
    if {$ref eq $::slice_master} {
        return slice_in
    }
    if {[string match ICG* $ref]} {
        return other
    }
    return reg
}

proc start_kind {pin} {
    set ref [cell_name $pin]
    return [expr {$ref eq "port" ? "port" : $ref eq $::slice_master ? "slice" : [string match fakeram* $ref] ? "sram" : "reg"}]
}

# Hold buffers on a path: their number and summed cell delay (ps, as the
# points report them)
proc hold_cells {path_end} {
    set count 0
    set delay 0.0
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {$previous ne "" && ![$pin is_top_level_port] && [$pin is_driver] &&
            [regexp {^hold\d+$} [get_name [$pin instance]]]} {
            incr count
            set delay [expr {$delay + [get_property $point arrival] - [get_property $previous arrival]}]
        }
        set previous $point
    }
    return [list $count $delay]
}

# Worst path of each endpoint
# Launch is the early clock arrival at the launching pin (a port's is its
# arrival), capture the capturing clock's arrival, hold the check's own
# time and rest the uncertainty less reconvergence pessimism.
proc path_row {path_end} {
    set pin [get_property $path_end endpoint]
    set start [[$path_end path] start_path]
    set start_pin [$start pin]
    set kind [start_kind $start_pin]
    if {$kind eq "port"} {
        set launch [expr {1e12 * [$start arrival]}]
    } else {
        set pins [[$path_end path] pins]
        set launch [clock_at [lindex $pins [expr {[lsearch -exact $pins $start_pin] + 1}]] early]
    }
    set group [end_kind $pin]
    if {$group eq "reg"} {
        set group reg_from_$kind
    }
    set capture [expr {1e12 * [[$path_end target_clk_path] arrival]}]
    set hold [expr {1e12 * [$path_end margin]}]
    return [dict create group $group cell [cell_name $pin] start [get_full_name $start_pin] \
        slack [expr {1e12 * [$path_end slack]}] launch $launch capture $capture hold $hold \
        data [expr {1e12 * [$path_end data_arrival_time] - $launch}] \
        rest [expr {1e12 * [$path_end data_required_time] - $capture - $hold}] \
        hold_cells [hold_cells $path_end]]
}

# A path search frees the paths of the one before, so each is read out first.
proc worst_rows {args} {
    set rows {}
    foreach path_end [find_timing_paths -path_delay min -corner FF -group_path_count 10000000 \
        -endpoint_path_count 1 {*}$args] {
        set name [get_full_name [get_property $path_end endpoint]]
        set slack [expr {1e12 * [$path_end slack]}]
        if {![dict exists $rows $name] || $slack < [dict get $rows $name slack]} {
            dict set rows $name [path_row $path_end]
        }
    }
    return $rows
}
set rows [worst_rows]
set port_rows [worst_rows -from [all_inputs]]

# Worst setup at SS of each endpoint
set setup {}
foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 10000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path_end endpoint]]
    set slack [expr {1e12 * [$path_end slack]}]
    if {![dict exists $setup $name] || $slack < [dict get $setup $name]} {
        dict set setup $name $slack
    }
}

# Scan enables of the scan flops
# The value at SE is the one that case analysis leaves there.
set enables {}
foreach inst [get_cells -filter "ref_name =~ SDFH*" *] {
    set name [get_full_name $inst]
    dict lappend enables [sta::pin_sim_logic_value [sta::find_pin $name/SE]] $name
}
dict for {value names} $enables {
    puts "Scan flops with SE at $value: [llength $names]"
}

# Listing
file mkdir $listing_dir
set file [open $listing_dir/hold_endpoints_${stage}_$mode.txt w]
puts $file "# $stage, $mode: endpoint, then its worst hold path at FF, that from an input port, setup slack at SS (ps)"
dict for {name row} $rows {
    set from_port [expr {[dict exists $port_rows $name] ? [dict get $port_rows $name] : {}}]
    set enable -
    if {[string match SDFH* [dict get $row cell]]} {
        set enable [sta::pin_sim_logic_value [sta::find_pin [file dirname $name]/SE]]
    }
    puts $file [list endpoint $name $row $from_port [expr {[dict exists $setup $name] ? [dict get $setup $name] : ""}] $enable]
}
close $file
puts "Endpoints: [dict size $rows], of which [dict size $port_rows] from input ports"
