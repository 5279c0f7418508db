# The clock path rule of targets/clock_paths.tcl (path_kinds_fault) on
# made-up paths, good and bad (tclsh targets/clock_paths_test.tcl). Each
# case gives the path's start, its cells from the port on as name:kind, and
# the fault expected, empty for a good path.

source targets/clock_paths.tcl

set port dsp_clk
set cases {
    {dsp_clk {mux:logic root:buffer} ""}
    {dsp_clk {mux:logic root:buffer u_gate_loop.u_icg:gate leaf:buffer} ""}
    {dsp_clk {mux:logic u_gate_slice0.u_icg:gate u_slice0/clkbuf_0:buffer} ""}
    {dsp_clk {mux:logic u_gate_slice0.u_icg:gate u_slice0/u_accumulator.u_gate.u_icg:gate u_slice0/leaf:buffer} ""}
    {scan_clk {mux:logic root:buffer} "starts at scan_clk"}
    {dsp_clk {root:buffer leaf:buffer} "0 cells other than buffers and gates"}
    {dsp_clk {mux:logic other_mux:logic} "2 cells other than buffers and gates"}
    {dsp_clk {u_gate_io.u_icg:gate mux:logic} "gate ahead of the mux"}
    {dsp_clk {mux:logic u_gate_io.u_icg:gate u_gate_loop.u_icg:gate} "2 gates"}
    {dsp_clk {mux:logic u_gate_slice0.u_icg:gate u_slice0/u_taps.u_gate.u_icg:gate u_slice0/u_accumulator.u_gate.u_icg:gate} "2 gates inside the slice"}
    {dsp_clk {mux:logic u_gate_slice0.u_icg:gate u_taps_outside.u_gate.u_icg:gate} "2 gates"}
}
set failed 0
foreach case $cases {
    lassign $case start cells expected
    set names [lmap cell $cells {lindex [split $cell :] 0}]
    set kinds [lmap cell $cells {lindex [split $cell :] 1}]
    set fault [path_kinds_fault $start $port $names $kinds]
    if {$fault eq $expected} {
        puts "PASS  [expr {$expected eq "" ? "good" : "bad"}] path $cells: '$fault'"
    } else {
        puts "FAIL  path $cells: '$fault', expected '$expected'"
        incr failed
    }
}
puts "clock path rule: [expr {[llength $cases] - $failed}] of [llength $cases] cases as expected"
exit [expr {$failed != 0}]
