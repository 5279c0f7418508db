[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -sv -formal cells.v
read_verilog -sv walnut_reset_sync.v walnut_clock_gate.v walnut_rx_sequencer.v walnut_rx_input.v walnut_rx_output.v
read_verilog -sv -formal -DMUT109 proof_io.sv
prep -top proof_io
flatten
opt -full
techmap
opt -full
opt -full
opt -full
opt_clean
stat

[files]
cells.v
proof_io.sv
../../rtl/walnut_reset_sync.v
../../rtl/walnut_clock_gate.v
../../rtl/walnut_rx_sequencer.v
../../rtl/walnut_rx_input.v
../../rtl/walnut_rx_output.v
