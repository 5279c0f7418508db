# walnut_slice settings, by stage

set top_module walnut_slice
set level block
set threads 8

# Sources
set rtl_files [lsort [glob rtl/walnut_slice.v rtl/walnut_slice_*.v rtl/walnut_clock_gate.v]]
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
# Release 2.0's outline target (85% of release 1.2's) needs 66%. At 66% the
# slice routed with no overflow and no violation (trial a05), with 13% of
# M2's and 3% of M3's gcells full at global routing, against 11% and 1% at
# 62% in release 1.2.
set utilization 66.0

# The slice is about 2.4 times as wide as it is tall, so that four of them
# stacked with three channels and the two strips give an outline about 1.5
# times as tall as it is wide.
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

# Clock tree
# The clock enters at the middle of the west edge. Insertion is budgeted at
# 250 ps inside the slice and skew at 80 ps, both at SS. The platform
# estimates clock wires at 51 ohm/um, while the tree runs on M4 and M5, so
# they are estimated as M5 (19 ohm/um).
# An LVT tree reached 245 ps at the far east corners, too close to the
# budget, and an SLVT one 212 ps.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_cluster_size 20
set clock_cluster_diameter 30

# Repair after the tree
# Hold inside a block reads a few ps worse once it sits in the top, so
# hold is repaired with 10 ps to spare at FF. Setup read 10 ps worse after
# extraction than at global route in the first routed slice (+7.7 to
# -2.7 ps), so it is repaired with 20 ps to spare.
set setup_margin 20
set hold_margin 10

# Global routing
# The platform's flat 0.25 leaves M2 about half used. Shifting demand to M4
# (0.5, 0.35 and 0.15 from M2 up) cost 16 ps of slack at SS before repair,
# for no overflow gained.
set route_adjustment 0.25

# Detailed routing and fill
set route_iterations 64
# The filler placer fills each gap with the flavour of its neighbours.
set fill_cells {}
foreach tag {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# Checks
set pin_sides {
    west {smp_data* clk smp_valid}
    east {*}
}
set middle_pins {clk}
set middle_tolerance 2.5
set ordered_buses {smp_data}
set matched_buses {}
