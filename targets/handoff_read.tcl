# Reads one level's hand-off views in a plain OpenSTA session: the kit's
# Liberty at CORNER (SS unless set), the hand-off netlist, SPEF and SDC of
# one mode, and the slice's late and early views where the level holds
# slices. Prints the worst setup and hold slack, and fails on any unclocked
# register or unconstrained endpoint. make handoff fails on any warning or
# error.

source flow/kit.tcl
set handoff $::env(HANDOFF)
set level_name $::env(LEVEL)
set mode $::env(MODE)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set dir $handoff/$level_name
# The kit's Liberty has timing groups from output ports (OpenSTA warning 1212).
suppress_msg 1212

foreach vt {LVT RVT SLVT} {
    foreach lib [cell_libs $vt $corner] {
        read_liberty $lib
    }
}
if {$level_name eq "walnut_rx"} {
    source flow/walnut_rx.tcl
    read_liberty [macro_lib $sram_master $corner]
    read_liberty -max $handoff/$slice_master/${slice_master}_$corner.lib
    read_liberty -min $handoff/$slice_master/${slice_master}_${corner}_early.lib
}
read_verilog $dir/$level_name.v
link_design $level_name
read_spef $dir/${level_name}_$corner.spef
read_sdc $dir/$level_name.$mode.sdc
puts "$level_name $mode at $corner, hand-off views read in plain OpenSTA:"

# Clocks and endpoints
# The inputs without an input delay are left out of the check, because the
# reset inputs are bounded by set_max_delay alone and the clock inputs that
# the mode's clock muxes don't select carry no clock.
set complete [check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {!$complete} {
    puts "Error: $level_name $mode at $corner: check_setup found the timing incomplete (listed above)"
    exit 1
}
puts "check_setup: every register clocked, every endpoint constrained"
