# Timing ECO, second session: hold of inputs in the shift mode, by Vt swaps
#
# The shift mode times every input from the mean clock arrival of all the
# registers, and clocks them all from scan_clk through both clock muxes. The
# flow and the first ECO session time the functional mode, where the data
# inputs (shift_mean_inputs) count from another clock's registers or over
# shorter clock paths, so their hold in the shift mode is repaired here, on
# the shift constraints: each cell on a
# path from an input whose hold slack at FF is under eco_shift_hold_margin
# is slowed one Vt step at a time. Only cells that the first session listed
# (flow/eco.tcl: eco_shift_candidates.txt, at least eco_shift_setup_floor ps
# of functional setup slack through them) are touched. The swaps are added
# to the first session's, for flow/eco_apply.tcl.

set corners {SS FF}
set macro_views final
source flow/setup.tcl
source flow/report.tcl
source flow/vt_swap.tcl
load_stage route
set block [ord::get_db_block]

# The first session's swaps
set swaps_file $out_dir/eco_swaps.txt
set swaps [open $swaps_file]
set first [split [string trim [read $swaps]] "\n"]
close $swaps
# Names keep their escaped brackets, so lines are split on spaces, not read
# as Tcl lists.
foreach line $first {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 2} {
        lassign $fields name master
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    }
}

set candidates {}
set file [open $out_dir/eco_shift_candidates.txt]
foreach line [split [read $file] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 2} {
        dict set candidates {*}$fields
    }
}
close $file

set ::clock_tree_built 1
foreach corner $corners {
    read_spef -corner $corner $out_dir/eco.spef
}
read_shift_constraints
puts "Shift mode before: [corner_slacks]"

set slower {SL L L R}
set inputs [get_ports -filter "direction == input" $shift_mean_inputs]
set changed {}
for {set round 0} {$round < 4} {incr round} {
    set paths [find_timing_paths -from $inputs -path_delay min -corner FF -slack_max $eco_shift_hold_margin \
        -group_path_count 100 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        break
    }
    set path_lists [lmap path $paths {path_cells $path}]
    set slowed 0
    foreach cells $path_lists {
        foreach inst $cells {
            set name [$inst getName]
            set tag [lindex [flavour $inst] 1]
            # at most two steps past the first session's flavour
            if {![dict exists $candidates $name] || $tag eq "R"
                    || ([dict exists $changed $name] && [dict get $changed $name] >= 2)} {
                continue
            }
            if {[swap $inst [dict get $slower $tag]]} {
                dict incr changed $name
                incr slowed
            }
        }
    }
    puts "Shift hold round $round: [llength $paths] paths from inputs, $slowed cells slowed"
    if {$slowed == 0} {
        break
    }
}
puts "Shift mode after: [corner_slacks]"

# Every swap of both sessions, for flow/eco_apply.tcl
set swaps [open $swaps_file a]
foreach name [dict keys $changed] {
    puts $swaps "$name [[[$block findInst $name] getMaster] getName]"
}
close $swaps
puts "Shift hold swaps: [dict size $changed] cells"
