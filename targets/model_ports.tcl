# Port paths of walnut_rx through its hand-off timing model against flat
# timing of the same database, for the hand-off record (a report, not a
# check)
#
# VIEW=model reads the late and early models (build/handoff/walnut_rx/
# walnut_rx_CORNER.lib and _early.lib) as the one cell of a wrapper with the
# same ports; VIEW=flat reads both levels' hand-off netlists and SPEFs. Both
# get the same plain constraints: clocks at their ports, propagated (the
# model holds its own tree), every input delay and output delay 0,
# functional mode, and the functional constraints' 5% derates, which the
# models' delays leave out. Prints the worst setup and hold slack of each
# port group.

source flow/kit.tcl
source flow/walnut_rx.tcl
suppress_msg 1212
set view $::env(VIEW)
set corner $::env(CORNER)
set handoff [expr {[info exists ::env(HANDOFF)] ? $::env(HANDOFF) : "build/handoff"}]
set dir $handoff/walnut_rx

foreach vt {LVT RVT SLVT} {
    foreach lib [cell_libs $vt $corner] {
        read_liberty $lib
    }
}
read_liberty [macro_lib $sram_master $corner]
if {$view eq "model"} {
    read_liberty -max $dir/walnut_rx_$corner.lib
    read_liberty -min $dir/walnut_rx_${corner}_early.lib
    # Wrapper with the netlist's port declarations
    set netlist [open $dir/walnut_rx.v]
    set text [read $netlist]
    close $netlist
    set declarations {}
    set connections {}
    foreach {- direction width name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $text] {
        lappend declarations "$direction $width$name;"
        lappend connections ".$name\($name\)"
    }
    if {![llength $declarations]} {
        error "no port declaration read from $dir/walnut_rx.v"
    }
    set wrapper [open $dir/model_wrapper.v w]
    puts $wrapper "module model_wrapper ([join [lmap c $connections {regsub {^\.(\w+).*} $c {\1}}] {, }]);"
    puts $wrapper [join $declarations "\n"]
    puts $wrapper "walnut_rx u_model ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $dir/model_wrapper.v
    link_design model_wrapper
} else {
    read_verilog $dir/walnut_rx.v
    read_verilog $handoff/$slice_master/$slice_master.v
    link_design walnut_rx
    read_spef $dir/walnut_rx_$corner.spef
    foreach slice [get_cells -filter "ref_name == $slice_master" *] {
        read_spef -path [get_full_name $slice] $handoff/$slice_master/${slice_master}_$corner.spef
    }
}

create_clock -name dsp_clk -period 941 [get_ports dsp_clk]
create_clock -name cfg_clk -period 1882 [get_ports cfg_clk]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_case_analysis 0 [get_ports scan_in*]
# Propagated clocks in both views: with an ideal clock, OpenSTA takes the
# model's own clock tree delay out of its arcs.
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {$view eq "flat"} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram_master]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram_master]
}
set groups {
    adc_data {adc_* dsp_clk in} ovl_south_data {ovl_south_* dsp_clk in} axi_in {axi_* cfg_clk in}
    ovl_north_data {ovl_north_* dsp_clk out} dec_data {dec_* dsp_clk out} axi_out {axi_* cfg_clk out}
}
dict for {group setting} $groups {
    lassign $setting pattern clock side
    set ports [get_ports -filter "direction == [expr {$side eq "in" ? "input" : "output"}]" $pattern]
    if {$side eq "in"} {
        set_input_delay 0 -clock $clock $ports
    } else {
        set_output_delay 0 -clock $clock $ports
    }
}
dict for {group setting} $groups {
    lassign $setting pattern clock side
    set ports [get_ports -filter "direction == [expr {$side eq "in" ? "input" : "output"}]" $pattern]
    set option [expr {$side eq "in" ? "-from" : "-to"}]
    set figures {}
    foreach delay {max min} {
        set paths [find_timing_paths $option $ports -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            error "no $delay path for $group"
        }
        lappend figures [get_property [lindex $paths 0] slack] \
            [get_full_name [get_property [lindex $paths 0] [expr {$side eq "in" ? "startpoint" : "endpoint"}]]]
    }
    puts [format "%-15s %-3s %-5s setup %8.1f ps (%s)  hold %8.1f ps (%s)" $group $corner $view {*}$figures]
}
