source flow/common/load.tcl

# Routed parasitics for the ECO stage. Extraction drops the router's patches
# from the database in memory, so it runs in a session of its own that writes
# only the SPEF.
set ::clock_tree_built 1
read_stage 5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_RESULTS)/5_2_route.spef
