[options]
mode bmc
depth 140
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -sv -formal cells.v
read_verilog -sv walnut_reset_sync.v walnut_clock_gate.v walnut_rx_sequencer.v walnut_rx_crossing.v walnut_rx_axi.v walnut_sram.v walnut_rx_capture.v
read_verilog -sv -formal -DSANITY proof_sram.sv
prep -top proof_sram

[files]
cells.v
proof_sram.sv
../../rtl/walnut_reset_sync.v
../../rtl/walnut_clock_gate.v
../../rtl/walnut_rx_sequencer.v
../../rtl/walnut_rx_crossing.v
../../rtl/walnut_rx_axi.v
../../rtl/walnut_sram.v
../../rtl/walnut_rx_capture.v
