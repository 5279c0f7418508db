# walnut_rx, functional mode (ps, fF)

# dsp_clk
create_clock -name dsp_clk -period 941 [get_ports dsp_clk]
set_clock_uncertainty -setup 28 [get_clocks dsp_clk]
set_clock_uncertainty -hold 8 [get_clocks dsp_clk]

# cfg_clk
# cfg_clk is dsp_clk divided by two outside the block, with rising edges aligned, so the two are
# timed both ways as one synchronous pair, with no clock groups between them.
create_clock -name cfg_clk -period 1882 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Propagated once the flow reads this file again after clock tree synthesis
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode pins
# Functional mode holds test_mode and scan_en low, so both clock muxes pass dsp_clk and cfg_clk and
# every scan flop takes its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# A copy's scan_in is driven by the scan_out of the copy below, which is low in functional mode.
set_case_analysis 0 [get_ports scan_in*]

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
set dsp_outside [at_mean_arrival dsp_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# West, ADC samples
set_input_delay {*}$dsp_outside -max 425 [get_ports adc_*]
set_input_delay {*}$dsp_outside -min 0 [get_ports adc_*]

# South, overlap from the block below
set_input_delay {*}$dsp_outside -max 330 [get_ports ovl_south_*]
set_input_delay {*}$dsp_outside -min 0 [get_ports ovl_south_*]

# North, overlap to the block above
set_output_delay {*}$dsp_outside -max 330 [get_ports ovl_north_*]
set_output_delay {*}$dsp_outside -min 0 [get_ports ovl_north_*]

# North, AXI4-Lite
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$cfg_outside -max 940 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 940 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# East, decoded bits
set_output_delay {*}$dsp_outside -max 470 [get_ports dec_*]
set_output_delay {*}$dsp_outside -min 0 [get_ports dec_*]

# Resets
# dsp_rst_n asserts at any time and only feeds the first two stages of its synchronizer. We bound
# that wire to one dsp_clk period, so the 8-cycle minimum pulse still holds, and drop its hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports dsp_rst_n]
set_false_path -hold -from [get_ports dsp_rst_n]
# cfg_rst_n is bound the same way to one cfg_clk period, for its 4-cycle minimum pulse.
set_max_delay 1882 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
