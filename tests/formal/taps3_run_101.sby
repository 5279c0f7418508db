[options]
mode bmc
depth 120
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -sv -formal cells.v
read_verilog -sv -I. -DTAPS3 walnut_reset_sync.v walnut_clock_gate.v walnut_rx_sequencer.v walnut_rx_tap_engine.v walnut_slice_taps.v
read_verilog -sv -formal -DTAPS3 -DMUT101 proof_taps.sv
prep -top proof_taps
flatten
connect -set u_engine.rounded broadcast_bits
opt -full
techmap
opt -full
opt -full
opt -full
opt_clean
stat

[files]
cells.v
proof_taps.sv
taps3/walnut_config.vh
../../rtl/walnut_reset_sync.v
../../rtl/walnut_clock_gate.v
../../rtl/walnut_rx_sequencer.v
../../rtl/walnut_rx_tap_engine.v
../../rtl/walnut_slice_taps.v
