# Functional ECO of release 1.2: the LOOP_FREQ read path on the signed-off top
#
# The patch is written here by hand from the RTL change, because no tool
# computes one. Address 0x0018 fell in the default entry of the read
# selection and read 0, so each axi_rdata register's new next state is its
# old one ORed with
#
#   load and integral[min(k, 23)]
#   load = READ_ACCEPT and arvalid and araddr[13:2] == 6 and not cfg_reset
#          and not dsp_reset
#
# where READ_ACCEPT also excludes the ACCESS and READ_RESPONSE state bits, as
# in the resynthesized netlist (see the decode below).
#
# Equivalence with the resynthesized patched RTL (signoff, files.synth)
# proves it. Every start cell stays where it is, and only the nets of the
# patch are repaired.

set corners {SS FF}
set macro_views final
source flow/setup.tcl
source flow/report.tcl
set start_dir build/walnut_rx
read_db $start_dir/final.odb
set_parasitics
set ::clock_tree_built 1
read_constraints
ignore_cells
foreach corner $corners {
    read_spef -corner $corner $start_dir/final.spef
}
# Port budgets count from the clock arrival with the wires in place.
read_constraints
set db [ord::get_db]
set block [ord::get_db_block]
puts "Start: [corner_slacks]"

# Fill goes now and is placed again by the last stage. Global routing
# starts from the routed start, so that only changed nets are routed again.
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

# Start cells and nets, by name without escapes
set instances {}
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
proc start_inst {name} {
    if {![dict exists $::instances $name]} {
        error "no instance $name in the start database"
    }
    return [dict get $::instances $name]
}
proc pin_net {inst_name pin} {
    set net [[[start_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$inst_name/$pin is not connected"
    }
    return $net
}

# A start signal is taken from the net of its buffer tree (buffers only, so
# the polarity stays) whose driver is nearest the patch cell that reads it,
# so that no start net gains a long branch.
proc nearest_net {root x y} {
    set best $root
    set best_distance 1e30
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                lassign [$inst getLocation] driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $best
}
proc location_of {inst_name} {
    return [[start_inst $inst_name] getLocation]
}

# READ_ACCEPT's flop: synthesis recodes u_axi's state one-hot, and its log
# gives the code of each state. READ_ACCEPT is 3'd2.
proc one_hot_bit {log_file machine code} {
    set log [open $log_file]
    set text [read $log]
    close $log
    set start [string first "Recoding FSM `\$fsm\$\\$machine" $text]
    if {$start < 0} {
        error "no recoding of $machine in $log_file"
    }
    foreach line [lrange [split [string range $text $start end] "\n"] 1 12] {
        if {[regexp "^\\s+$code -> (\[-1\]+)\$" $line -> pattern]} {
            return [expr {[string length $pattern] - 1 - [string first 1 $pattern]}]
        }
    }
    error "no code $code for $machine in $log_file"
}
foreach {state code} {read_accept 010 access 011 read_response 101} {
    set state_bit($state) [one_hot_bit $start_dir/logs/synth.log u_axi.state $code]
    set patched_bit [one_hot_bit $out_dir/logs/synth.log u_axi.state $code]
    if {$state_bit($state) != $patched_bit} {
        error "state $code is state\[$state_bit($state)\] in the start and state\[$patched_bit\] in the patched netlist"
    }
}
set read_accept_bit $state_bit(read_accept)
puts "READ_ACCEPT, ACCESS and READ_RESPONSE are u_axi.state\[$state_bit(read_accept)\], \[$state_bit(access)\] and \[$state_bit(read_response)\]"

# Nets of the start that the patch reads. Every flop has only QN. The
# decode sits beside the state register, and the dsp reset joins it beside
# the integral registers, where that reset's tree already runs.
set decode_at "u_axi.state\[$read_accept_bit\]_reg"
set integral_at "u_loop.integral\[12\]_reg"
lassign [location_of $decode_at] decode_x decode_y
lassign [location_of $integral_at] integral_x integral_y
set state_n [pin_net $decode_at QN]
set access_n [pin_net "u_axi.state\[$state_bit(access)\]_reg" QN]
set response_n [pin_net "u_axi.state\[$state_bit(read_response)\]_reg" QN]
set cfg_reset_n [nearest_net [pin_net cfg_reset_reg QN] $decode_x $decode_y]
set dsp_reset_n [nearest_net [pin_net dsp_reset_reg QN] $integral_x $integral_y]
set read_valid [nearest_net [[$block findBTerm axi_arvalid] getNet] $decode_x $decode_y]
for {set bit 2} {$bit <= 13} {incr bit} {
    set address($bit) [nearest_net [[$block findBTerm "axi_araddr\[$bit\]"] getNet] $decode_x $decode_y]
}
for {set bit 0} {$bit < 24} {incr bit} {
    set integral_n($bit) [pin_net "u_loop.integral\[$bit\]_reg" QN]
}
puts "Read nets: cfg reset [$cfg_reset_n getName], dsp reset [$dsp_reset_n getName]"

# Patch cells, each first put beside the start cell that it serves
set patch_cells {}
set patch_nets {}
proc patch_cell {name master_name near} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    set origin [[start_inst $near] getLocation]
    $inst setLocation [lindex $origin 0] [lindex $origin 1]
    $inst setPlacementStatus PLACED
    lappend ::patch_cells $inst
    return $inst
}
proc patch_net {name} {
    set net [odb::dbNet_create $::block ${name}_out]
    lappend ::patch_nets $net
    return $net
}
proc connect {inst pins} {
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
}

# Address and state decode, beside the state register
set near $decode_at
set zero_groups {{5 6 7} {8 9 10} {11 12 13}}
set zeros {}
foreach group $zero_groups {
    set index [llength $zeros]
    set cell [patch_cell loop_freq_zero$index NOR3x1_ASAP7_75t_L $near]
    set net [patch_net loop_freq_zero$index]
    connect $cell [list A $address([lindex $group 0]) B $address([lindex $group 1]) \
        C $address([lindex $group 2]) Y $net]
    lappend zeros $net
}

# Equivalence compares next states in every state of the registers, one-hot
# or not, so READ_ACCEPT is taken as synthesis builds it for axi_rdata: its
# branch gives way to those of ACCESS and READ_RESPONSE, the other two states
# that load the register.
set cell [patch_cell loop_freq_qualify AND5x1_ASAP7_75t_L $near]
set all_zero [patch_net loop_freq_qualify]
connect $cell [list A [lindex $zeros 0] B [lindex $zeros 1] C [lindex $zeros 2] D $access_n E $response_n Y $all_zero]

# READ_ACCEPT loads axi_rdata only at its handshake
set cell [patch_cell loop_freq_valid_n INVx1_ASAP7_75t_L $near]
set read_valid_n [patch_net loop_freq_valid_n]
connect $cell [list A $read_valid Y $read_valid_n]

set cell [patch_cell loop_freq_state NOR3x1_ASAP7_75t_L $near]
set state_low [patch_net loop_freq_state]
connect $cell [list A $state_n B $address(2) C $read_valid_n Y $state_low]

set cell [patch_cell loop_freq_select AND5x1_ASAP7_75t_L $near]
set select [patch_net loop_freq_select]
connect $cell [list A $cfg_reset_n B $address(3) C $address(4) D $state_low E $all_zero Y $select]

# The dsp reset, and a buffer for the 24 gates below
set cell [patch_cell loop_freq_load_n NAND2x2_ASAP7_75t_L $integral_at]
set load_gate [patch_net loop_freq_load_n]
connect $cell [list A $select B $dsp_reset_n Y $load_gate]

set cell [patch_cell loop_freq_load_buffer BUFx6f_ASAP7_75t_L $integral_at]
set load_n [patch_net loop_freq_load_buffer]
connect $cell [list A $load_gate Y $load_n]

# One gate for each integral bit, beside its register, so that the loop's
# own nets only gain a short branch
for {set bit 0} {$bit < 24} {incr bit} {
    set cell [patch_cell loop_freq_term$bit NOR2x2_ASAP7_75t_L "u_loop.integral\[$bit\]_reg"]
    set term($bit) [patch_net loop_freq_term$bit]
    connect $cell [list A $load_n B $integral_n($bit) Y $term($bit)]
}

# One OR gate in front of each read data register
for {set bit 0} {$bit < 32} {incr bit} {
    set flop "axi_rdata\[$bit\]_reg"
    set data_pin [[start_inst $flop] findITerm D]
    set old_data [$data_pin getNet]
    $data_pin disconnect
    set cell [patch_cell loop_freq_data$bit OR2x2_ASAP7_75t_L $flop]
    set data [patch_net loop_freq_data$bit]
    connect $cell [list A $old_data B $term([expr {min($bit, 23)}]) Y $data]
    $data_pin connect $data
}
puts "Patch: [llength $patch_cells] cells, [llength $patch_nets] nets"

# Placement of the patch in free sites, with every start cell fixed
set patch_names {}
foreach cell $patch_cells {
    dict set patch_names [$cell getName] 1
}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $patch_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Every net of a new cell is routed, and nothing else. The patch is routed
# before any repair, so that the next stage repairs it on extracted wires.
set added 0
set nets {}
foreach inst [$block getInsts] {
    if {[dict exists $instances [string map {\\ {}} [$inst getName]]]} {
        continue
    }
    incr added
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "Functional ECO: $added cells added, [dict size $nets] nets to route"
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_func_eco.rpt -verbose
global_connect
save_stage func_eco

# The later stages repair only what the patch added or reads.
set scope [open $out_dir/func_eco_scope.txt w]
dict for {name -} $instances {
    puts $scope "start_cell $name"
}
close $scope
