# Models in place of the multipliers and trees, after read_slang has left
# them as black boxes

# Every parameter set must be one that the lemmas cover
select -assert-none t:walnut_slice_booth t:release_walnut_slice_booth %u \
    r:WIDTH=10 r:DIGITS=3 %i r:OUT=17 %i %d r:WIDTH=10 r:DIGITS=3 %i r:OUT=19 %i %d \
    r:WIDTH=9 r:DIGITS=5 %i r:OUT=19 %i %d r:WIDTH=9 r:DIGITS=5 %i r:OUT=20 %i %d \
    r:WIDTH=9 r:DIGITS=3 %i r:OUT=15 %i %d r:WIDTH=9 r:DIGITS=3 %i r:OUT=16 %i %d \
    r:WIDTH=6 r:DIGITS=3 %i r:OUT=13 %i %d r:WIDTH=6 r:DIGITS=3 %i r:OUT=14 %i %d
select -assert-none t:walnut_slice_compressor \
    r:WIDTH=19 r:COUNT=33 %i %d r:WIDTH=20 r:COUNT=13 %i %d r:WIDTH=16 r:COUNT=9 %i %d

# read_slang passes the Booth module's localparams and genvar as parameters
setparam -type walnut_slice_booth t:release_walnut_slice_booth
setparam -unset digit -unset WEIGHTS -unset OFFSET t:walnut_slice_booth
# The Booth model takes its product from release 1.2's multiplier
read_verilog -overwrite release_1_2/release_walnut_slice_booth.v
read_verilog -sv -formal -overwrite models.sv
