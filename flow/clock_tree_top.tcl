# Top clock structure: muxes, root buffers and regional gates beside the
# clock ports, one buffered trunk to each slice clock pin, trees under the
# gates, and padding that brings every top branch to the slices' latency

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc pin_center {iterm_or_bterm} {
    set box [$iterm_or_bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc move_to {inst x y} {
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# insert_buffer appends a number to the names that it is given, and returns
# the new instance.
proc add_buffer {args} {
    set inst [insert_buffer {*}$args]
    return [$::block findInst [sta::get_full_name $inst]]
}

# The register that drives a pin, through buffers and inverters
proc driving_register {iterm} {
    for {set depth 0} {$depth < 6} {incr depth} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs $pin
            }
        }
        if {[llength $inputs] != 1} {
            return NULL
        }
        set iterm [lindex $inputs 0]
    }
    return NULL
}

# Register and macro clock pins below a clock net, through the tree's buffers
proc clock_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        if {$current eq "NULL"} {
            continue
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                lappend sinks $iterm
            } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
                lappend pending [output_net $inst]
            }
        }
    }
    return $sinks
}

source flow/clock_arrival.tcl

# Anchor
# The root sits at the west core edge level with dsp_clk, which faces the
# channel between slices 1 and 2.
set core [$block getCoreArea]
set anchor_x [expr {[$core xMin] / double($dbu) + 0.5}]
set anchor_y [lindex [pin_center [$block findBTerm dsp_clk]] 1]
set row_box [[lindex [$block getRows] 0] getBBox]
set row [expr {[$row_box dy] / double($dbu)}]

# Muxes
# The RTL's mux and gate cells are the weakest of their kind, and are
# swapped for strong SLVT cells of the same function.
set dsp_mux [$block findInst u_dsp_clock_mux.u_mux]
set cfg_mux [$block findInst u_cfg_clock_mux.u_mux]
move_to $dsp_mux $anchor_x $anchor_y
move_to $cfg_mux $anchor_x [expr {$anchor_y + $row}]
foreach mux [list $dsp_mux $cfg_mux] {
    $mux swapMaster [[ord::get_db] findMaster $clock_mux_cell]
}
set dsp_root [output_net $dsp_mux]
set cfg_root [output_net $cfg_mux]

# Regional gates
# The gates and their enable registers stand in a row just east of the
# root, in the channel.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set gate_x [expr {$anchor_x + 3.0}]
set enables {}
foreach gate $gates {
    if {[[$gate findITerm CLK] getNet] ne $dsp_root} {
        error "[$gate getName] is not clocked by the dsp root"
    }
    $gate swapMaster [[ord::get_db] findMaster $clock_gate_cell]
    move_to $gate $gate_x [expr {$anchor_y - $row}]
    set enable [driving_register [$gate findITerm ENA]]
    if {$enable eq "NULL"} {
        error "no enable register found for [$gate getName]"
    }
    move_to $enable $gate_x [expr {$anchor_y - 2 * $row}]
    lappend enables [$enable getName]
    set gate_x [expr {$gate_x + 1.5}]
}

# Repeaters
# A clock net from one buffer to another that runs further than
# clock_repeater_distance gets repeaters along its L-shaped path, first
# along x and then along y. Its wire delay then stays a small part of each
# stage, and since it feeds buffers only, the router keeps it on the clock
# layers (M6, M7). The first routed top had trunks of 120 um to a slice pin
# or a strip, which the router took on M3 or detoured over M5, and which came
# out up to 50 ps off the tree stage's estimate.
proc repeat_net {net name} {
    set driver [$net getFirstOutput]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "NULL" || [llength $loads] != 1} {
        return 0
    }
    lassign [pin_center $driver] x0 y0
    lassign [pin_center [lindex $loads 0]] x1 y1
    set dx [expr {abs($x1 - $x0)}]
    set length [expr {$dx + abs($y1 - $y0)}]
    set count [expr {int(ceil($length / $::clock_repeater_distance)) - 1}]
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$length * $index / ($count + 1.0)}]
        if {$along <= $dx} {
            set point [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y0]
        } else {
            set rest [expr {$along - $dx}]
            set point [list $x1 [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]]
        }
        set repeater [add_buffer -net [$net getName] -buffer_cell $::clock_trunk_buffer \
            -location $point -buffer_name ${name}_repeater]
        $repeater setPlacementStatus FIRM
        set net [output_net $repeater]
        $net setSigType CLOCK
    }
    return $count
}

# Slice trunk
# Each slice gate drives one strong buffer beside it, and that buffer drives
# a second one beside the slice's clock pin (the middle of its west edge),
# with repeaters between them. The pin's own net is then a few um long, and
# the long nets feed only buffers.
set trunk_buffers {}
foreach index {0 1 2 3} {
    set gate [$block findInst u_gate_slice$index.u_icg]
    set buffer [add_buffer -net [[output_net $gate] getName] -buffer_cell $clock_trunk_buffer \
        -location [pin_center [$gate findITerm GCLK]] -buffer_name slice${index}_clock_buffer]
    lassign [pin_center [[$block findInst u_slice$index] findITerm clk]] pin_x pin_y
    set pin_buffer [add_buffer -net [[output_net $buffer] getName] -buffer_cell $clock_trunk_buffer \
        -location [list [expr {$pin_x - 2.0}] $pin_y] -buffer_name slice${index}_pin_buffer]
    foreach net [list [output_net $gate] [output_net $buffer] [output_net $pin_buffer]] {
        $net setSigType CLOCK
    }
    $pin_buffer setPlacementStatus FIRM
    set repeaters [repeat_net [output_net $buffer] slice${index}_trunk]
    puts [format "u_slice%d trunk: %d repeaters" $index $repeaters]
    lappend trunk_buffers $buffer
}

# The tree builder moves the driver of each net that it is given to the
# middle of its sinks, so the structure is fixed before it runs.
detailed_placement
set structure [concat [list $dsp_mux $cfg_mux] $gates $trunk_buffers]
foreach inst $structure {
    $inst setPlacementStatus FIRM
}

# Gates and SRAMs off the root and capture nets
# The tree builder skips a net that a buffer drives, so the always-on and
# cfg trees are built straight from the muxes, with the gates taken off the
# dsp root until the tree stands. It would also put the SRAMs on a macro
# tree of their own, clocked well ahead of the registers, so they are hung
# on the register tree once it is built.
set gate_clocks {}
foreach gate $gates {
    set iterm [$gate findITerm CLK]
    lappend gate_clocks $iterm
    $iterm disconnect
}
set sram_pins {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm clk]
        dict set sram_pins [$inst getName] [[$iterm getNet] getName]
        $iterm disconnect
    }
}

# East strip trees
# Every clock with registers in the east strip reaches them over the same
# structure, placed from the floorplan: a trunk along the root's channel to
# a spine between the SRAMs and the core edge, then a binary tree along the
# spine to a tap at the middle of each eighth of the core's height. Every
# tap is the same number of stages and the same wire length from its root,
# so the taps of all clocks agree at every corner. The registers of each
# eighth hang on its tap, the tree builder builds the tree below each tap,
# and the padding below balances the taps. A subtree with no registers is
# left out. Registers in the channels within half a repeater distance of the
# strip count as east strip registers: left on their gate's tree, those of
# run r15 hung on leaf nets of 70 um from the strip (a clock slew of 116 ps
# at TT against 60) and came 52 ps early against their east strip scan
# neighbours (hold -2.3 ps at FF). The west strip gets the same structure
# along a spine of its own: left to the builder, its registers were grouped
# into leaf nets up to 280 um long in the 8 um strip (run r16).
set west_edge [expr {[[[$block findInst u_slice0] getBBox] xMin] / double($dbu)}]
set east_edge [expr {[[[$block findInst u_slice0] getBBox] xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set srams_east 0.0
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set srams_east [expr {max($srams_east, [[$inst getBBox] xMax] / double($dbu))}]
    }
}
set east_spine_x [expr {($srams_east + [$core xMax] / double($dbu)) / 2.0}]
set west_spine_x [expr {([$core xMin] / double($dbu) + $west_edge) / 2.0}]
set spine_levels 3
set spine_taps [expr {2 ** $spine_levels}]

proc eighth {y} {
    return [expr {max(0, min($::spine_taps - 1, int(($y - $::core_y0) / $::core_height * $::spine_taps)))}]
}

# Buffers from a net along a straight line to a point, no hop longer than
# clock_repeater_distance; returns the last buffer's output net
proc clock_chain {net from to prefix} {
    set master [[ord::get_db] findMaster $::clock_trunk_buffer]
    lassign $from x0 y0
    lassign $to x1 y1
    set steps [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $::clock_repeater_distance)))}]
    for {set step 1} {$step <= $steps} {incr step} {
        set buffer [odb::dbInst_create $::block $master ${prefix}_$step]
        move_to $buffer [expr {$x0 + ($x1 - $x0) * $step / double($steps)}] \
            [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
        $buffer setPlacementStatus FIRM
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $::block ${prefix}_net_$step]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
    }
    return $net
}

# The subtree below a node of the spine, for the taps first to last
proc spine_node {name net y level first last wanted} {
    if {$level == $::spine_levels} {
        dict set ::tap_nets $first $net
        return
    }
    set half [expr {($last - $first + 1) / 2}]
    set offset [expr {$::core_height / (2 ** ($level + 2))}]
    foreach side {0 1} child_y [list [expr {$y - $offset}] [expr {$y + $offset}]] {
        set low [expr {$first + $side * $half}]
        set high [expr {$low + $half - 1}]
        set used 0
        foreach tap $wanted {
            set used [expr {$used || ($tap >= $low && $tap <= $high)}]
        }
        if {!$used} {
            continue
        }
        set child [clock_chain $net [list $::spine_x $y] [list $::spine_x $child_y] ${name}_l${level}s$side]
        spine_node ${name}_l${level}s$side $child $child_y [expr {$level + 1}] $low $high $wanted
    }
}

# Trunk, spine and taps from a root net to sink pins; returns the tap nets
# by eighth
proc east_tree {name net sinks} {
    set tap_of {}
    foreach iterm $sinks {
        dict set tap_of [$iterm getName] [eighth [lindex [pin_center $iterm] 1]]
    }
    set wanted [lsort -integer -unique [dict values $tap_of]]

    lassign [pin_center [$net getFirstOutput]] feed_x feed_y
    set feed [list [expr {$feed_x + 1.0}] $feed_y]
    set first [odb::dbInst_create $::block [[ord::get_db] findMaster $::clock_trunk_buffer] ${name}_trunk_0]
    move_to $first {*}$feed
    $first setPlacementStatus FIRM
    lappend ::east_feeds $first $net
    set net [odb::dbNet_create $::block ${name}_trunk_net_0]
    $net setSigType CLOCK
    [$first findITerm Y] connect $net
    set net [clock_chain $net $feed [list $::spine_x $feed_y] ${name}_trunk]
    set centre_y [expr {$::core_y0 + $::core_height / 2.0}]
    if {abs($centre_y - $feed_y) > 1.0} {
        set net [clock_chain $net [list $::spine_x $feed_y] [list $::spine_x $centre_y] ${name}_centre]
    }

    set ::tap_nets {}
    spine_node $name $net $centre_y 0 0 [expr {$::spine_taps - 1}] $wanted
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect [dict get $::tap_nets [dict get $tap_of [$iterm getName]]]
    }
    return $::tap_nets
}

proc is_east_trunk {iterm} {
    return [regexp {_(east|west)_trunk_0$} [[$iterm getInst] getName]]
}

# Trees
set tree_roots [list [$dsp_root getName] [$cfg_root getName]]
foreach gate $gates {
    if {![string match u_gate_slice* [$gate getName]]} {
        lappend tree_roots [[output_net $gate] getName]
    }
}
set east_taps {}
set east_feeds {}
foreach root $tree_roots {
    set net [$block findNet $root]
    set region [string map {dsp_root_clk always_on cfg_root_clk cfg _clk ""} $root]
    foreach side {east west} {
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]
                    || [lsearch -exact $enables [[$iterm getInst] getName]] >= 0} {
                continue
            }
            set x [lindex [pin_center $iterm] 0]
            if {($side eq "east" && $x > $east_edge - $clock_repeater_distance / 2.0)
                    || ($side eq "west" && $x < $west_edge)} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks] == 0} {
            continue
        }
        set spine_x [set ${side}_spine_x]
        set taps [east_tree ${region}_$side $net $sinks]
        dict set east_taps ${region}_$side $taps
        puts [format "%-28s %d registers on %d %s strip taps" $region [llength $sinks] [dict size $taps] $side]
    }
}

# A root whose registers all went to the strip is left to its trunk.
set roots {}
foreach root $tree_roots {
    set sinks 0
    foreach iterm [[$block findNet $root] getITerms] {
        incr sinks [expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]}]
    }
    if {$sinks > 0} {
        lappend roots $root
    }
}
set tree_roots $roots
dict for {region taps} $east_taps {
    dict for {index net} $taps {
        lappend tree_roots [$net getName]
    }
}
puts "Tree roots: $tree_roots"
clock_tree_synthesis -clk_nets $tree_roots -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers $clock_buffer_distance \
    -obstruction_aware -repair_clock_nets

# The trunks join their roots once the trees stand, since the builder
# would take a trunk's first buffer for a sink and build a tree to it.
foreach {trunk net} $east_feeds {
    [$trunk findITerm A] connect $net
}

# Root
# The first buffer of the always-on tree becomes the branch's own start, and
# a root buffer beside the mux drives it and the gates.
set always_on_start [$dsp_root getITerms]
set always_on_start [lsearch -all -inline -not [lmap iterm $always_on_start {
    expr {[$iterm isInputSignal] && ![is_east_trunk $iterm] ? $iterm : ""}}] ""]
if {[llength $always_on_start] != 1} {
    error "the dsp root drives [llength $always_on_start] loads after the tree, one expected"
}
set always_on_start [lindex $always_on_start 0]
foreach iterm $gate_clocks {
    $iterm connect $dsp_root
}
foreach mux [list $dsp_mux $cfg_mux] name {dsp_root_buffer cfg_root_buffer} {
    lassign [pin_center [$mux findITerm Y]] x y
    set buffer [add_buffer -net [[output_net $mux] getName] -buffer_cell $clock_root_buffer \
        -location [list [expr {$x + 1.0}] $y] -buffer_name $name]
    [output_net $mux] setSigType CLOCK
    $buffer setPlacementStatus FIRM
}
set cfg_start [lindex [lsearch -all -inline -not [lmap iterm [[output_net $cfg_mux] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}}] ""] 0]
set cfg_start [lindex [lsearch -all -inline -not [lmap iterm [[output_net [$cfg_start getInst]] getITerms] {
    expr {[$iterm isInputSignal] && ![is_east_trunk $iterm] ? $iterm : ""}}] ""] 0]

# Each SRAM gets a buffer of its own beside its clock pin, fed from the
# capture spine one stage above the tap of its eighth. Its clock then runs
# through cells much as the registers' does, and comes ahead of them by
# about the tree below a tap. (Fed over a repeated net of its own in a trial
# of run r10, an SRAM came 4 ps after the slices' registers at SS and 65 ps
# after them at FF, where the hold time of its inputs is 50 ps. Fed from the
# tap itself in a trial, they came only 10 to 29 ps ahead at SS.)
set capture_taps [dict get $east_taps capture_east]
set sram_index 0
dict for {name root_name} $sram_pins {
    set iterm [[$block findInst $name] findITerm clk]
    lassign [pin_center $iterm] x y
    set nearest ""
    dict for {tap net} $capture_taps {
        if {$nearest eq "" || abs($tap - [eighth $y]) < abs($nearest - [eighth $y])} {
            set nearest $tap
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_sram_buffer] sram${sram_index}_clock_buffer]
    set net [odb::dbNet_create $block sram${sram_index}_clk]
    $net setSigType CLOCK
    set tap_driver [[[dict get $capture_taps $nearest] getFirstOutput] getInst]
    [$buffer findITerm A] connect [[$tap_driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    move_to $buffer [expr {$x - 2.0}] $y
    incr sram_index
}
global_connect
detailed_placement

# Padding
# The slices' registers see their pin's arrival plus the slice's own latency
# (its timing view stage writes it per corner). Branches and slice pins get
# buffers ahead of their trees and trunk buffers until their mean arrival
# comes within half a buffer of the target at SS or at FF.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set slice_latency [dict create SS [slice_latency SS] FF [slice_latency FF]]
set pad_ratio [expr {[dict get $slice_latency FF] / [dict get $slice_latency SS]}]

# Pads go in while both corners still want at least half a pad, so that
# neither corner is padded past its target. Until a pad has been measured,
# its delay at FF is taken in the ratio of the slices' latencies.
proc branch_means {sinks} {
    set means [corner_means $sinks]
    return [dict create SS [dict get $means SS] FF [dict get $means FF]]
}

proc pad_branch {start sinks targets} {
    set means [branch_means $sinks]
    set steps [dict create SS $::clock_pad_delay FF [expr {$::clock_pad_delay * $::pad_ratio}]]
    set count 0
    while {1} {
        set wants [tcl::mathfunc::min {*}[lmap corner {SS FF} {
            expr {([dict get $targets $corner] - [dict get $means $corner]) / [dict get $steps $corner]}
        }]]
        if {$wants < 0.5} {
            break
        }
        # One pad first, to measure its step, then as many whole pads as the
        # corner that wants fewer still asks for
        set batch [expr {$count == 0 ? 1 : max(1, int(floor($wants)))}]
        for {set index 0} {$index < $batch} {incr index} {
            set pad [add_buffer -load_pins [list [sta::find_pin [$start getName]]] -buffer_cell $::clock_pad_buffer \
                -location [pin_center $start] -buffer_name clock_pad]
            # A pad's own output net is a few um long, and is routed as a
            # signal net: as clock nets the router keeps them to M6 and M7,
            # and the 70 pads by the root overflowed those layers there.
            [[$pad findITerm Y] getNet] setSigType SIGNAL
            $pad setPlacementStatus FIRM
        }
        estimate_parasitics -placement
        set previous $means
        set means [branch_means $sinks]
        foreach corner {SS FF} {
            dict set steps $corner [expr {([dict get $means $corner] - [dict get $previous $corner]) / $batch}]
        }
        incr count $batch
        if {$count > 100 || [dict get $steps SS] <= 0.0 || [dict get $steps FF] <= 0.0} {
            error "padding ahead of [$start getName] does not converge"
        }
    }
    return [list $count {*}[dict values $means]]
}

set branches [list always_on $always_on_start]
if {$cfg_start ne ""} {
    lappend branches cfg $cfg_start
}
foreach gate $gates {
    if {![string match u_gate_slice* [$gate getName]]} {
        set loads [lsearch -all -inline -not [lmap iterm [[output_net $gate] getITerms] {
            expr {[$iterm isInputSignal] && ![is_east_trunk $iterm] ? $iterm : ""}}] ""]
        set start [lindex $loads 0]
        # A region with a single register outside the strips gets no tree
        # from the builder, which hangs the register on the gate itself. It
        # gets a buffer of its own, so that the branch starts at a buffer
        # like every other.
        if {[llength $loads] == 1 && [[[$start getInst] getMaster] isSequential]} {
            set buffer [add_buffer -load_pins [list [sta::find_pin [$start getName]]] -buffer_cell $clock_pad_buffer \
                -location [pin_center $start] -buffer_name [string map {u_gate_ "" .u_icg ""} [$gate getName]]_clock_buffer]
            [output_net $buffer] setSigType CLOCK
            set start [$buffer findITerm A]
            puts "[$gate getName]: its only register outside the strips gets a buffer"
        } elseif {[llength $loads] > 1} {
            error "[$gate getName] drives [llength $loads] loads after the tree, one expected"
        }
        if {$start ne ""} {
            lappend branches [$gate getName] $start
        }
    }
}
# West strip trunks
# The tree builder puts the upper levels of a tree in the middle of its
# sinks, which can lie over the slices or in the channels between them, so
# a west strip register's leaf buffer can hang on a wire of 100 to 150 um
# with no buffer on it (a clock slew of 460 ps in a trial). Such leaf
# buffers of each west strip half (north or south of the root) are moved to
# a trunk of their own, from beside the gates through a repeater every
# clock_repeater_distance um, and the buffers left without loads go.
proc leaf_buffers {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        if {$current eq "NULL"} {
            continue
        }
        set driver [$current getFirstOutput]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                if {$driver ne "NULL" && [lsearch -exact $leaves [$driver getInst]] < 0} {
                    lappend leaves [$driver getInst]
                }
            } elseif {[string match BUF* [$master getName]]} {
                lappend pending [output_net [$iterm getInst]]
            }
        }
    }
    return $leaves
}

proc remove_unloaded {net} {
    while {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return
        }
        set inst [$driver getInst]
        set above [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $above
    }
}

# The middle of the pins that a leaf buffer drives
proc sink_centre {leaf} {
    set xs {}
    set ys {}
    foreach iterm [[output_net $leaf] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [pin_center $iterm] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        return [pin_center [$leaf findITerm Y]]
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# A chain of root buffers through the points, feeding the leaf buffers
proc add_trunk {name start points leaves} {
    set master [[ord::get_db] findMaster $::clock_root_buffer]
    set net [$start getNet]
    set first ""
    set index 0
    # No hop longer than clock_repeater_distance
    set dense [list [lindex $points 0]]
    foreach point [lrange $points 1 end] {
        lassign [lindex $dense end] x0 y0
        lassign $point x1 y1
        set steps [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $::clock_repeater_distance)))}]
        for {set step 1} {$step <= $steps} {incr step} {
            lappend dense [list [expr {$x0 + ($x1 - $x0) * $step / double($steps)}] \
                [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]]
        }
    }
    set points $dense
    foreach point $points {
        set buffer [odb::dbInst_create $::block $master ${name}_trunk_$index]
        move_to $buffer {*}$point
        [$buffer findITerm A] connect $net
        if {$first eq ""} {
            set first [$buffer findITerm A]
        }
        set net [odb::dbNet_create $::block ${name}_trunk_net_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        incr index
    }
    foreach leaf $leaves {
        set input [$leaf findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $net
        remove_unloaded $old
        # A leaf buffer goes to the middle of its registers, since the tree
        # builder left some far from them (one 120 um from its only register).
        move_to $leaf {*}[sink_centre $leaf]
    }
    return $first
}

proc split_strips {name start} {
    set leaves [leaf_buffers [output_net [$start getInst]]]
    lassign [pin_center [[$start getNet] getFirstOutput]] feed_x feed_y
    set feed_x [expr {$feed_x + 1.0}]
    set groups {}
    foreach leaf $leaves {
        if {[$leaf findITerm A] eq "NULL"} {
            continue
        }
        lassign [sink_centre $leaf] x y
        set half [expr {$y > $::anchor_y ? "north" : "south"}]
        set driver_x [lindex [pin_center [[[$leaf findITerm A] getNet] getFirstOutput]] 0]
        if {$x < $::west_edge && $driver_x > $::west_edge + 20.0} {
            dict lappend groups west_$half $leaf
        }
    }
    set starts {}
    dict for {group members} $groups {
        set ys [lmap leaf $members {lindex [pin_center [$leaf findITerm Y]] 1}]
        set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set x [expr {$::west_edge - 2.0}]
        set points [list [list $feed_x $feed_y] [list $x [expr {($::anchor_y + $mean_y) / 2.0}]] [list $x $mean_y]]
        lappend starts ${name}_$group [add_trunk ${name}_$group $start $points $members]
        puts [format "%-28s %d leaf buffers moved to the %s trunk" $name [llength $members] $group]
    }
    return $starts
}

set split {}
foreach {name start} $branches {
    set start_name [[$start getInst] getName]
    lappend split $name $start_name $start
    foreach {part part_start} [split_strips [string map {u_gate_ "" .u_icg ""} $name] $start] {
        lappend split $part [[$part_start getInst] getName] $part_start
    }
}

# Each strip tap is a branch of its own, padded from its last buffer.
dict for {key taps} $east_taps {
    dict for {index net} $taps {
        set driver [[$net getFirstOutput] getInst]
        lappend split ${key}_$index [$driver getName] [$driver findITerm A]
    }
}

# What is left of the builder's trees below a moved leaf goes, but for the
# dummy loads that balance them (clkload*), and a tree that lost every leaf
# goes with its start.
proc remove_tree {inst} {
    set net [output_net $inst]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                remove_tree [$iterm getInst]
            }
        }
        odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
}

proc prune_tree {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "FIRM"
                && ![string match clkload* [$inst getName]]} {
            if {[llength [clock_sinks [output_net $inst]]] == 0} {
                remove_tree $inst
            } else {
                prune_tree [output_net $inst]
            }
        }
    }
}

set branches {}
set removed 0
foreach {name start_name start} $split {
    set inst [$block findInst $start_name]
    if {$inst ne "NULL" && [llength [clock_sinks [output_net $inst]]] == 0} {
        set above [[$inst findITerm A] getNet]
        remove_tree $inst
        remove_unloaded $above
        set inst NULL
    }
    if {$inst eq "NULL"} {
        puts "$name: every leaf moved to the strip trees"
        continue
    }
    set before [llength [$block getInsts]]
    prune_tree [output_net $inst]
    incr removed [expr {$before - [llength [$block getInsts]]}]
    lappend branches $name $start
}
puts "Tree cells left without sinks and removed: $removed"
global_connect
detailed_placement
estimate_parasitics -placement

# Long nets between the tree's own cells, such as a gate's output to the top
# of its region's tree, get repeaters as well.
set long_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [regexp {^(BUF|ICG)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        lappend long_nets $net
    }
}
set repeated 0
set repeaters 0
foreach net $long_nets {
    set added [repeat_net $net clock_net$repeated]
    if {$added > 0} {
        incr repeated
        incr repeaters $added
    }
}
puts "Repeaters on other clock nets: $repeaters on $repeated nets"

global_connect
detailed_placement
estimate_parasitics -placement

# The target at each corner is the latest of the branches' means and the
# slices' registers behind the latest slice pin. Every slice pin is then
# padded to the target less the slice's latency, and every branch to the
# target.
set slice_pins {}
foreach index {0 1 2 3} {
    lappend slice_pins [[$block findInst u_slice$index] findITerm clk]
}
set pin_arrivals [lmap iterm $slice_pins {branch_means [list $iterm]}]
set targets {}
foreach corner {SS FF} {
    set latest [tcl::mathfunc::max {*}[lmap means $pin_arrivals {dict get $means $corner}]]
    dict set targets $corner [expr {$latest + [dict get $slice_latency $corner]}]
}
set measured {}
foreach {name start} $branches {
    set sinks [clock_sinks [output_net [$start getInst]]]
    set means [branch_means $sinks]
    dict set measured $name [list $sinks $means]
    foreach corner {SS FF} {
        dict set targets $corner [expr {max([dict get $targets $corner], [dict get $means $corner])}]
    }
}
proc targets_less {targets amounts} {
    return [dict create SS [expr {[dict get $targets SS] - [dict get $amounts SS]}] \
        FF [expr {[dict get $targets FF] - [dict get $amounts FF]}]]
}
foreach corner {SS FF} {
    puts [format "%s: slice pins %s ps, slice latency %.1f ps, target %.1f ps" $corner \
        [lmap means $pin_arrivals {format %.1f [dict get $means $corner]}] \
        [dict get $slice_latency $corner] [dict get $targets $corner]]
}
foreach pin $slice_pins buffer $trunk_buffers before $pin_arrivals {
    lassign [pad_branch [$buffer findITerm A] [list $pin] [targets_less $targets $slice_latency]] count ss ff
    puts [format "%-28s pin %.1f / %.1f ps, %d pads, %.1f / %.1f ps (SS / FF)" [[$pin getInst] getName] \
        [dict get $before SS] [dict get $before FF] $count $ss $ff]
}

# The pins must agree within 20 ps, and a pad moves a pin by 15 to 20 ps, so
# the buffer ahead of each trunk buffer is sized to bring its pin nearest the
# mean of the four, the worse of the two corners counting.
proc pin_error {pin mean} {
    set means [branch_means [list $pin]]
    return [expr {max(abs([dict get $means SS] - [dict get $mean SS]), abs([dict get $means FF] - [dict get $mean FF]))}]
}
set pin_arrivals [lmap iterm $slice_pins {branch_means [list $iterm]}]
set pin_mean {}
foreach corner {SS FF} {
    dict set pin_mean $corner [expr {[tcl::mathop::+ {*}[lmap means $pin_arrivals {dict get $means $corner}]] / 4.0}]
}
foreach pin $slice_pins buffer $trunk_buffers {
    set ahead [[[$buffer findITerm A] getNet] getFirstOutput]
    set inst [$ahead getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set best [[$inst getMaster] getName]
    set best_error [pin_error $pin $pin_mean]
    foreach cell $clock_trim_buffers {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set error [pin_error $pin $pin_mean]
        if {$error < $best_error} {
            set best $cell
            set best_error $error
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
    set means [branch_means [list $pin]]
    puts [format "%-28s pin %.1f / %.1f ps with %s" [[$pin getInst] getName] [dict get $means SS] \
        [dict get $means FF] $best]
}
foreach {name start} $branches {
    lassign [dict get $measured $name] sinks before
    lassign [pad_branch $start $sinks $targets] count ss ff
    set times [arrivals $sinks SS]
    puts [format "%-28s %5d sinks, mean %.1f / %.1f ps, %d pads, %.1f / %.1f ps, SS %.1f to %.1f ps" $name \
        [llength $sinks] [dict get $before SS] [dict get $before FF] $count $ss $ff \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Each SRAM is padded to come clock_sram_lead ahead of the target if it is
# earlier still: its clock then falls within the block-wide skew, and the
# lead pays for part of its long hold time on the inputs that the slices and
# the capture registers drive. In the first routed top the SRAMs came 55 to
# 80 ps ahead of the registers, which made most of its block-wide skew.
set sram_targets [targets_less $targets [dict create SS $clock_sram_lead FF $clock_sram_lead]]
foreach sram [lsort [dict keys $sram_pins]] {
    set iterm [[$block findInst $sram] findITerm clk]
    set start [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
    set before [branch_means [list $iterm]]
    lassign [pad_branch $start [list $iterm] $sram_targets] count ss ff
    puts [format "%-28s clock %.1f / %.1f ps, %d pads, %.1f / %.1f ps" $sram [dict get $before SS] \
        [dict get $before FF] $count $ss $ff]
}

# The structure stays where it was put, to within the legal sites around it.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
