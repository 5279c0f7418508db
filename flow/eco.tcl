# Timing ECO on the routed database: Vt swaps only
#
# Every ASAP7 cell has the same footprint and pins in its three Vt flavours,
# so a swap leaves the routing and fill as they are and needs no new route.
# At the top, the clock tree is balanced again first (flow/clock_balance_top.tcl).
# Setup misses at SS get the cells of their data paths moved to SLVT, and
# hold misses at FF get theirs moved to a slower flavour where the worst
# setup slack allows it.

set corners {SS FF}
set macro_views final
source flow/setup.tcl
source flow/report.tcl
load_stage route
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Extracted parasitics of the routed database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/eco.spef
foreach corner $corners {
    read_spef -corner $corner $out_dir/eco.spef
}

# Sign-off reads the constraints with the parasitics in place, and the port
# budgets count from the register nearest the mean clock arrival then, so
# they are read again here.
read_constraints
puts "Before the ECO: [corner_slacks]"

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

source flow/vt_swap.tcl

# The top's clock tree, balanced again on the extracted wires
if {$level eq "top"} {
    source flow/clock_balance_top.tcl
    puts [clock_balance::run [slice_latency SS] $clock_balance_early $clock_sram_lead]
    puts "After the clock balance: [corner_slacks]"
}

# Setup at SS
for {set round 0} {$round < $eco_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -corner SS -slack_max $eco_setup_margin \
        -group_path_count 200 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        break
    }
    # Every path's cells are read before the first swap: a path found before
    # a swap can't be read after it (OpenSTA stopped on an assertion in the
    # hold step of run r09 that way).
    set path_lists [lmap path $paths {path_cells $path}]
    set swapped 0
    foreach cells $path_lists {
        foreach inst $cells {
            if {[lindex [flavour $inst] 1] ne "SL"} {
                incr swapped [swap $inst SL]
            }
        }
    }
    puts "Setup round $round: [llength $paths] paths, $swapped cells to SLVT"
    if {$swapped == 0} {
        break
    }
}

puts "After the setup swaps: [corner_slacks]"

# Worst setup slack of the paths through a cell's outputs
proc setup_slack_through {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == output"] {
        foreach path [find_timing_paths -through $pin -path_delay max -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

# Hold at FF
# A cell is slowed one step (SLVT to LVT, LVT to RVT) and kept slow only if
# the worst setup path through it keeps eco_setup_margin. The design's worst
# slack is no such test: while the flow timed scan_out at dsp_clk, it stood
# at -46.5 ps there, and on run r11's routed database a swap took a
# functional path from +13.0 to -45.3 ps without moving it.
set eco_rounds $eco_hold_rounds
set slower {SL L L R}
for {set round 0} {$round < $eco_rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -corner FF -slack_max $eco_hold_margin \
        -group_path_count 200 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        break
    }
    set path_lists [lmap path $paths {path_cells $path}]
    set kept 0
    foreach cells $path_lists {
        foreach inst $cells {
            set tag [lindex [flavour $inst] 1]
            if {$tag eq "R" || ![swap $inst [dict get $slower $tag]]} {
                continue
            }
            if {[setup_slack_through $inst] < $eco_setup_margin} {
                swap $inst $tag
            } else {
                incr kept
            }
        }
    }
    puts "Hold round $round: [llength $paths] paths, $kept cells slowed"
    if {$kept == 0} {
        break
    }
}

# Slew at SS
# The driver of every net with a pin over its slew limit moves to SLVT,
# which drives harder on the same footprint, if the hold paths through it
# keep eco_hold_margin at FF. Run r15 had one long net from the east strip
# to three slices' pins at 337 ps against 320 after routing, driven by an
# LVT buffer.
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
set slew_report [sta::redirect_string_end]
set drivers {}
foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [$driver instance]]
        if {$inst ne "NULL" && [llength [flavour $inst]] > 0} {
            dict set drivers [$inst getName] $inst
        }
    }
}
set faster 0
dict for {name inst} $drivers {
    set tag [lindex [flavour $inst] 1]
    if {$tag eq "SL" || ![swap $inst SL]} {
        continue
    }
    set hold 1e30
    foreach path [find_timing_paths -through [get_pins -of_objects [sta::find_instance $name] -filter "direction == output"] \
            -path_delay min -corner FF -group_path_count 1] {
        set hold [expr {min($hold, [get_property $path slack])}]
    }
    if {$hold < $eco_hold_margin} {
        swap $inst $tag
    } else {
        incr faster
    }
}
puts "Slew: [dict size $drivers] drivers of nets over the limit, $faster moved to SLVT"

# Candidates for the hold repair of inputs in the shift mode
# The shift mode times every input from the mean clock arrival of all the
# registers, which scan_clk then clocks through both clock muxes, so the
# data inputs (shift_mean_inputs) see another clock skew there (run r11
# missed hold by 4.2 ps at FF from axi_araddr[5] in the shift mode only,
# trial t7 by 4.2 ps from adc_data[99] in flat timing). That repair runs
# on the shift constraints in a session of its own (flow/eco_shift.tcl),
# which can't see functional setup, so this session lists the cells on those
# inputs' paths whose worst functional setup path at SS keeps at least
# eco_shift_setup_floor ps: the repair slows only them, and by one or two Vt
# steps, which cost a few ps each.
set candidates [open $out_dir/eco_shift_candidates.txt w]
if {[info exists shift_mean_inputs]} {
    set inputs [get_ports -filter "direction == input" $shift_mean_inputs]
    set seen {}
    # Each path's cells are read before the next path search, which frees
    # the paths of this one.
    set path_lists [lmap path [find_timing_paths -from $inputs -path_delay min -corner FF \
        -group_path_count 1000 -endpoint_path_count 1] {path_cells $path}]
    foreach cells $path_lists {
        foreach inst $cells {
            if {[dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            set setup [setup_slack_through $inst]
            if {$setup >= $eco_shift_setup_floor} {
                puts $candidates [format "%s %.1f" [$inst getName] $setup]
            }
        }
    }
    puts "Shift hold candidates: [dict size $seen] cells on paths from [llength $inputs] inputs"
}
close $candidates

puts "After the ECO: [corner_slacks]"
check_slvt_share

# Extraction dropped the router's patches from this session's database, so
# the swaps are written out and applied to the routed database in a session
# of their own (flow/eco_apply.tcl).
set swaps [open $out_dir/eco_swaps.txt w]
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
        puts $swaps "[$inst getName] [[$inst getMaster] getName]"
    }
}
close $swaps
