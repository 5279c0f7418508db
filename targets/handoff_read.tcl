# Reads one level's hand-off views in a plain OpenSTA session: the kit's
# Liberty at SS, the hand-off netlist, SPEF and SDC of one mode, and the
# slice's hand-off model where the level holds slices. Prints the worst
# setup and hold slack. make handoff fails on any warning or error.

source flow/kit.tcl
set handoff $::env(HANDOFF)
set level_name $::env(LEVEL)
set mode $::env(MODE)
set dir $handoff/$level_name
# The kit's Liberty has timing groups from output ports (OpenSTA warning 1212).
suppress_msg 1212

foreach vt {LVT RVT SLVT} {
    foreach lib [cell_libs $vt SS] {
        read_liberty $lib
    }
}
if {$level_name eq "walnut_rx"} {
    source flow/walnut_rx.tcl
    read_liberty [macro_lib $sram_master SS]
    read_liberty $handoff/$slice_master/${slice_master}_SS.lib
}
read_verilog $dir/$level_name.v
link_design $level_name
read_spef $dir/${level_name}_SS.spef
read_sdc $dir/$level_name.$mode.sdc
puts "$level_name $mode at SS, hand-off views read in plain OpenSTA:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
