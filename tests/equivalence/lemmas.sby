[tasks]
booth_ffe_17 booth
booth_ffe_19 booth
booth_rotator_19 booth
booth_rotator_20 booth
booth_rotate_back_15 booth
booth_rotate_back_16 booth
booth_correlation_13 booth
booth_correlation_14 booth
tree_ffe tree
tree_rotator tree
tree_rotate_back tree
booth_sanity booth
tree_sanity tree

[options]
mode prove
depth 1

[engines]
smtbmc yices

[script]
booth_ffe_17: read_slang -I rtl --top lemma_booth -G SET=0 rtl/walnut_slice*.v release_1_2/release_walnut_slice*.v lemma_booth.sv
booth_ffe_19: read_slang -I rtl --top lemma_booth -G SET=1 rtl/walnut_slice*.v release_1_2/release_walnut_slice*.v lemma_booth.sv
booth_rotator_19: read_slang -I rtl --top lemma_booth -G SET=2 rtl/walnut_slice*.v release_1_2/release_walnut_slice*.v lemma_booth.sv
booth_rotator_20: read_slang -I rtl --top lemma_booth -G SET=3 rtl/walnut_slice*.v release_1_2/release_walnut_slice*.v lemma_booth.sv
booth_rotate_back_15: read_slang -I rtl --top lemma_booth -G SET=4 rtl/walnut_slice*.v release_1_2/release_walnut_slice*.v lemma_booth.sv
booth_rotate_back_16: read_slang -I rtl --top lemma_booth -G SET=5 rtl/walnut_slice*.v release_1_2/release_walnut_slice*.v lemma_booth.sv
booth_correlation_13: read_slang -I rtl --top lemma_booth -G SET=6 rtl/walnut_slice*.v release_1_2/release_walnut_slice*.v lemma_booth.sv
booth_correlation_14: read_slang -I rtl --top lemma_booth -G SET=7 rtl/walnut_slice*.v release_1_2/release_walnut_slice*.v lemma_booth.sv
booth_sanity: read_slang -I rtl -DSANITY --top lemma_booth -G SET=1 rtl/walnut_slice*.v release_1_2/release_walnut_slice*.v lemma_booth.sv
tree_ffe: read_slang -I rtl --top compressor_chain -G WIDTH=19 -G COUNT=33 rtl/walnut_slice*.v lemma_compressor.sv
tree_rotator: read_slang -I rtl --top compressor_chain -G WIDTH=20 -G COUNT=13 rtl/walnut_slice*.v lemma_compressor.sv
tree_rotate_back: read_slang -I rtl --top compressor_chain -G WIDTH=16 -G COUNT=9 rtl/walnut_slice*.v lemma_compressor.sv
tree_sanity: read_slang -I rtl -DSANITY --top compressor_chain -G WIDTH=19 -G COUNT=33 rtl/walnut_slice*.v lemma_compressor.sv
prep
flatten
setundef -undriven -anyseq

[files]
booth: lemma_booth.sv
tree: lemma_compressor.sv
rtl ../../rtl
release_1_2
