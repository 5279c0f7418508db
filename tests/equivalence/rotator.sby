[tasks]
proof
sanity

[options]
mode prove
depth 3
skip 2

[engines]
smtbmc yices

[script]
read_verilog -formal formal_cells.v
read_slang -I rtl --top miter_rotator --blackboxed-module walnut_slice_booth --blackboxed-module release_walnut_slice_booth --blackboxed-module walnut_slice_compressor --extern-modules rtl/walnut_slice*.v release_1_2/release_walnut_slice*.v miter_rotator.sv
script abstract.ys

# Rounding constant of one tree cleared, a ? standing for each bracket
sanity: select -assert-count 1 miter_rotator/u_current.symbol?0?.component?0?.u_tree
sanity: setparam -set DEFICIT 128 miter_rotator/u_current.symbol?0?.component?0?.u_tree

# Only light clean-up: prep's width reductions hide the sums' cancellations from the solver
hierarchy -top miter_rotator
proc
flatten
opt_clean

[files]
formal_cells.v
miter_rotator.sv
abstract.ys
models.sv
rtl ../../rtl
release_1_2
