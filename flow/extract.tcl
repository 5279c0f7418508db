# Extraction of a routed stage (STAGE), written as STAGE.spef for the ECO
# pass that repairs on it. The database is not saved, since extraction
# drops the router's patches from it.

set macro_views final
source flow/setup.tcl
load_stage $::env(STAGE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/$::env(STAGE).spef
