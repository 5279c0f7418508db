# Global routing, then repair on routed parasitics

set corners {SS FF}
set macro_views final
source flow/setup.tcl
source flow/report.tcl
load_stage cts
set ::clock_tree_built 1
read_constraints
ignore_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Route
pin_access
global_route -congestion_report_file $out_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# Sign-off reads the constraints with the parasitics in place, and the port
# budgets count from the register nearest the mean clock arrival then (read
# without wires, that register came 16.7 ps after the mean at FF in run r11).
read_constraints
puts [corner_slacks]

# Repair
# The incremental router follows every change, so the overflow reported at
# the end covers the repair buffers too.
global_route -start_incremental
if {[info exists route_max_wire_length]} {
    repair_electrical -max_wire_length $route_max_wire_length
} else {
    repair_electrical
}
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose

# Hold of paths from the slices
# The builder's trees below the strip taps come out of routing later than
# estimated here, and a path from a slice sees only its capture side move.
# Such endpoints get slice_hold_margin where their functional setup slack is
# at least slice_hold_setup_floor, and every other hold check is set aside
# meanwhile.
if {[info exists slice_hold_margin]} {
    set slice_outputs [get_pins -of_objects [get_cells -filter "ref_name == $slice_master" *] -filter "direction == output"]
    set pins [lmap path [find_timing_paths -through $slice_outputs -path_delay min -slack_max $slice_hold_margin \
        -group_path_count 10000 -endpoint_path_count 1] {get_property $path endpoint}]
    set ends {}
    foreach pin $pins {
        if {![get_property $pin is_port] && [get_property $pin slack_max] >= $slice_hold_setup_floor} {
            dict set ends [get_full_name $pin] 1
        }
    }
    set others {}
    set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "direction == input"]
    foreach pin [concat [all_registers -data_pins] $macro_inputs] {
        if {![dict exists $ends [get_full_name $pin]] && ![string match */clk [get_full_name $pin]]} {
            lappend others $pin
        }
    }
    set_false_path -hold -to $others
    set_false_path -hold -to [all_outputs]
    puts "Slice path endpoints: [dict size $ends] under $slice_hold_margin ps of hold, [llength $others] other pins set aside"
    repair_timing -hold -hold_margin $slice_hold_margin -max_buffer_percent $hold_buffer_percent -verbose
    unset_path_exceptions -hold -to $others
    unset_path_exceptions -hold -to [all_outputs]
}

detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_repair.rpt -verbose
check_placement -verbose

report_stage global_route -global_routing
report_clock_tree $out_dir/reports/global_route.txt
save_stage global_route

# Congestion map, one row per gcell and layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set map [open $out_dir/reports/congestion.csv w]
puts $map "layer,x0,y0,x1,y1,capacity,usage"
foreach name {M2 M3 M4 M5} {
    set layer [[ord::get_db_tech] findLayer $name]
    for {set column 0} {$column < [llength $xs] - 1} {incr column} {
        for {set row 0} {$row < [llength $ys] - 1} {incr row} {
            set box [list [lindex $xs $column] [lindex $ys $row] \
                [lindex $xs [expr {$column + 1}]] [lindex $ys [expr {$row + 1}]]]
            puts $map [format "%s,%.3f,%.3f,%.3f,%.3f,%.1f,%.1f" $name \
                {*}[lmap value $box {expr {double($value) / $dbu}}] \
                [$grid getCapacity $layer $column $row] [$grid getUsage $layer $column $row]]
        }
    }
}
close $map
