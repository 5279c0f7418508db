[tasks]
x_re proof component_0
x_im proof component_1
y_re proof component_2
y_im proof component_3
x_re_sanity sanity component_0
x_im_sanity sanity component_1
y_re_sanity sanity component_2
y_im_sanity sanity component_3

[options]
mode prove
depth 4
skip 3

[engines]
smtbmc yices

[script]
read_verilog -formal formal_cells.v
component_0: read_slang -I rtl -DCOMPONENT=0 --top miter_ffe --blackboxed-module walnut_slice_booth --blackboxed-module release_walnut_slice_booth --blackboxed-module walnut_slice_compressor --extern-modules rtl/walnut_slice*.v release_1_2/release_walnut_slice*.v miter_ffe.sv
component_1: read_slang -I rtl -DCOMPONENT=1 --top miter_ffe --blackboxed-module walnut_slice_booth --blackboxed-module release_walnut_slice_booth --blackboxed-module walnut_slice_compressor --extern-modules rtl/walnut_slice*.v release_1_2/release_walnut_slice*.v miter_ffe.sv
component_2: read_slang -I rtl -DCOMPONENT=2 --top miter_ffe --blackboxed-module walnut_slice_booth --blackboxed-module release_walnut_slice_booth --blackboxed-module walnut_slice_compressor --extern-modules rtl/walnut_slice*.v release_1_2/release_walnut_slice*.v miter_ffe.sv
component_3: read_slang -I rtl -DCOMPONENT=3 --top miter_ffe --blackboxed-module walnut_slice_booth --blackboxed-module release_walnut_slice_booth --blackboxed-module walnut_slice_compressor --extern-modules rtl/walnut_slice*.v release_1_2/release_walnut_slice*.v miter_ffe.sv
script abstract.ys

# Rounding constant of the component's tree cleared, a ? standing for each bracket
x_re_sanity: select -assert-count 1 miter_ffe/u_current.output_sum?0?.output_part?0?.u_tree
x_re_sanity: setparam -set DEFICIT 64 miter_ffe/u_current.output_sum?0?.output_part?0?.u_tree
x_im_sanity: select -assert-count 1 miter_ffe/u_current.output_sum?0?.output_part?1?.u_tree
x_im_sanity: setparam -set DEFICIT 64 miter_ffe/u_current.output_sum?0?.output_part?1?.u_tree
y_re_sanity: select -assert-count 1 miter_ffe/u_current.output_sum?1?.output_part?0?.u_tree
y_re_sanity: setparam -set DEFICIT 64 miter_ffe/u_current.output_sum?1?.output_part?0?.u_tree
y_im_sanity: select -assert-count 1 miter_ffe/u_current.output_sum?1?.output_part?1?.u_tree
y_im_sanity: setparam -set DEFICIT 64 miter_ffe/u_current.output_sum?1?.output_part?1?.u_tree

# Only light clean-up: prep's width reductions hide the sums' cancellations from the solver
hierarchy -top miter_ffe
proc
flatten
opt_clean

[files]
formal_cells.v
miter_ffe.sv
abstract.ys
models.sv
rtl ../../rtl
release_1_2
