# walnut_slice, functional mode (ps, fF)

# dsp_clk, gated at the top and brought in on clk
create_clock -name dsp_clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks dsp_clk]
set_clock_uncertainty -hold 8 [get_clocks dsp_clk]

# Propagated once the flow reads this file again after clock tree synthesis
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode pins
# Functional mode holds test_mode and scan_en low, so every scan flop takes its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# scan_in comes straight from the top's scan_in pins, which are low in functional mode.
set_case_analysis 0 [get_ports scan_in*]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input && name != clk" *]
set_load 5 [all_outputs]

# Port budgets
# Each slice port joins a top register to a slice boundary register. Both are clocked at the same
# mean insertion, so the path has 941 - 28 = 913 ps. The slice's part is one flop and its pin wire:
# about 90 ps clock-to-output or 30 ps setup at the slow corner, and up to 100 um of buffered wire.
# We keep 300 ps of the path for that and give the top the other 610 ps. The longest top part is
# grad_data across the spine into the tap engine's 26-bit four-way sum, estimated at 530 ps with
# 150 um of wire from slice 0. The minimum is 0 because every top part starts at a flop.
source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival dsp_clk]

# West, samples from align_reg and ovl_reg
set_input_delay {*}$dsp_outside -max 610 [get_ports smp_*]
set_input_delay {*}$dsp_outside -min 0 [get_ports smp_*]

# East, reset, rotator, taps and gradient controls from the top
set east_inputs [get_ports {rst_n cap_raw rot_* tap_* grad_snap grad_index*}]
set_input_delay {*}$dsp_outside -max 610 $east_inputs
set_input_delay {*}$dsp_outside -min 0 $east_inputs

# East, decoded bits, capture word, phase error and gradients to the top
set east_outputs [get_ports {dec_* cap_data* perr_data* grad_data*}]
set_output_delay {*}$dsp_outside -max 610 $east_outputs
set_output_delay {*}$dsp_outside -min 0 $east_outputs
