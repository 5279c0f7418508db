[tasks]
proof
sanity

[options]
mode prove
multiclock on
depth 14

[engines]
smtbmc yices

[script]
# The working slice's clock gates are kit cells, modelled as in the formal tests
read_verilog -formal formal_cells.v
proof: read_slang -I rtl --top miter_slice --blackboxed-module walnut_slice_ffe --blackboxed-module walnut_slice_rotator --blackboxed-module walnut_slice_gradient --blackboxed-module release_walnut_slice_ffe --blackboxed-module release_walnut_slice_rotator --blackboxed-module release_walnut_slice_gradient --extern-modules cells.v rtl/*.v release_1_2/release_walnut_slice*.v miter_slice.sv
sanity: read_slang -I rtl -DSANITY --top miter_slice --blackboxed-module walnut_slice_ffe --blackboxed-module walnut_slice_rotator --blackboxed-module walnut_slice_gradient --blackboxed-module release_walnut_slice_ffe --blackboxed-module release_walnut_slice_rotator --blackboxed-module release_walnut_slice_gradient --extern-modules cells.v rtl/*.v release_1_2/release_walnut_slice*.v miter_slice.sv

# The three units of both versions, tied by the miter's assumptions
select -assert-count 10 t:*walnut_slice_ffe t:*walnut_slice_rotator %u t:*walnut_slice_gradient %u
cutpoint -blackbox

prep -top miter_slice

[files]
miter_slice.sv
formal_cells.v
../formal/cells.v
rtl ../../rtl
release_1_2
