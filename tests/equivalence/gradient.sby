[tasks]
rotate proof rotation
correlate proof correlation
rotate_sanity sanity rotation
correlate_sanity sanity correlation

[options]
mode prove
rotation: depth 3
rotation: skip 2
correlation: depth 5
correlation: skip 4

[engines]
smtbmc yices

[script]
read_verilog -formal formal_cells.v
rotation: read_slang -I rtl -DROTATE --top miter_gradient --blackboxed-module walnut_slice_booth --blackboxed-module release_walnut_slice_booth --blackboxed-module walnut_slice_compressor --extern-modules rtl/walnut_slice*.v release_1_2/release_walnut_slice*.v miter_gradient.sv
correlate: read_slang -I rtl --top miter_gradient --blackboxed-module walnut_slice_booth --blackboxed-module release_walnut_slice_booth --blackboxed-module walnut_slice_compressor --extern-modules rtl/walnut_slice*.v release_1_2/release_walnut_slice*.v miter_gradient.sv
correlate_sanity: read_slang -I rtl -DSANITY --top miter_gradient --blackboxed-module walnut_slice_booth --blackboxed-module release_walnut_slice_booth --blackboxed-module walnut_slice_compressor --extern-modules rtl/walnut_slice*.v release_1_2/release_walnut_slice*.v miter_gradient.sv
script abstract.ys

# Rounding constant of one rotate-back tree cleared, a ? standing for each bracket
rotate_sanity: select -assert-count 1 miter_gradient/u_current.rotate_back?0?.rotate_part?0?.u_tree
rotate_sanity: setparam -set DEFICIT 128 miter_gradient/u_current.rotate_back?0?.rotate_part?0?.u_tree

# Only light clean-up: prep's width reductions hide the sums' cancellations from the solver
hierarchy -top miter_gradient
proc
flatten
opt_clean

# Release 1.2's rotated errors taken from the working copy, which the rotate run shows equal
correlation: delete miter_gradient/$driver$u_release.rotate_back?*?.rotated_re miter_gradient/$driver$u_release.rotate_back?*?.rotated_im
correlation: connect -set u_release.rotate_back[0].rotated_re u_current.rotate_back[0].rotate_part[0].value
correlation: connect -set u_release.rotate_back[0].rotated_im u_current.rotate_back[0].rotate_part[1].value
correlation: connect -set u_release.rotate_back[1].rotated_re u_current.rotate_back[1].rotate_part[0].value
correlation: connect -set u_release.rotate_back[1].rotated_im u_current.rotate_back[1].rotate_part[1].value
correlation: connect -set u_release.rotate_back[2].rotated_re u_current.rotate_back[2].rotate_part[0].value
correlation: connect -set u_release.rotate_back[2].rotated_im u_current.rotate_back[2].rotate_part[1].value
correlation: connect -set u_release.rotate_back[3].rotated_re u_current.rotate_back[3].rotate_part[0].value
correlation: connect -set u_release.rotate_back[3].rotated_im u_current.rotate_back[3].rotate_part[1].value

opt_clean

[files]
formal_cells.v
miter_gradient.sv
abstract.ys
models.sv
rtl ../../rtl
release_1_2
