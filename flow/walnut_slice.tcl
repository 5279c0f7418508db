# walnut_slice settings, by stage

set top_module walnut_slice
set level block
set threads 8

# Sources
set rtl_files [lsort [glob rtl/walnut_slice.v rtl/walnut_slice_*.v]]
set rtl_include rtl
set sdc_func constraints/walnut_slice.func.sdc
set sdc_shift constraints/walnut_slice.shift.sdc
set macros {}

# Synthesis
# ABC reads every Vt at the slow corner but maps in LVT alone, and the
# resizer moves critical cells to faster Vts after placement.
# A register-to-register path has 941 - 28 - 33 - 82 = 798 ps of logic, or
# 760 ps before the late derate. Placement then buffers the high-fanout nets
# (Booth recodes into about 20 loads), which cost about 100 ps on the worst
# FFE paths, so ABC aims at 660 ps.
set synth_vts {LVT RVT SLVT}
set flop_vt LVT
set abc_delay_ps 660
set slvt_share_max 32.0

# Floorplan
# The slice is about 2.4 times as wide as it is tall, so that four of them
# stacked with three channels and the two strips give an outline about 1.5
# times as tall as it is wide.
set utilization 62.0
set width_over_height 2.4
set core_margin 1.08
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_size {0.240 0.024}
set west_bus smp_data
set west_pins {clk smp_valid}
set clock_port clk
set tap_distance 25
set macro_halo {1.0 1.0}

# Power grid
set grid_pins M5
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.5

# Scan
set scan_chains 4
set scan_chain_offset 0
set scan_strip_width 2.0
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set test_mode_port test_mode
# Chains start and end on the east edge, so each one runs west along the
# lower half of its band and back east along the upper half.
set scan_route folded

# Placement
set place_density 0.70
set signal_layers M2-M5
set clock_layers M4-M5
set top_signal_layer M5

# Checks
set pin_sides {
    west {smp_data* clk smp_valid}
    east {*}
}
set middle_pins {clk}
set middle_tolerance 2.5
set ordered_buses {smp_data}
set matched_buses {}
