# walnut_rx, scan shift mode (ps, fF)

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Propagated once the flow reads this file again after clock tree synthesis
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode pins
# Shift mode holds test_mode and scan_en high, so both clock muxes pass scan_clk to every flop and
# every clock gate is held open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macro has only a typical view, so its delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
# The slices' late and early views carry their own delays, which get the
# 5% above like any cell's.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {dsp_clk cfg_clk scan_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input && name !~ *_clk" *]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Every port against scan_clk
set shift_inputs [get_ports -filter "direction == input && name !~ *_clk && name !~ *_rst_n && name != test_mode && name != scan_en" *]
set_input_delay {*}$scan_outside -max 4000 $shift_inputs
set_input_delay {*}$scan_outside -min 0 $shift_inputs
set_output_delay {*}$scan_outside -max 4000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# Data inputs into scan flops
# scan_en holds every scan flop on its SI input here, so a data input's path
# into a D pin is never captured, and those paths are false in this mode.
# The scan shift simulation flushes every chain with every scan flop's D at X.
# Before scan insertion the scan flops are still DFFHQN, and none is left after.
set_false_path -from [get_ports -filter "direction == input" {adc_* ovl_south_* axi_*}] \
    -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH* || ref_name =~ DFFHQN*" *] -filter "name == D"]

# Resets
# The reset pins stay asynchronous in shift mode and still only feed the first two stages of their
# synchronizers. We keep the functional bounds on those wires and drop their hold checks.
set_max_delay 941 -ignore_clock_latency -from [get_ports dsp_rst_n]
set_false_path -hold -from [get_ports dsp_rst_n]
set_max_delay 1882 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
