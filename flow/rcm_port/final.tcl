source flow/common/load.tcl

set ::clock_tree_built 1
read_stage 5_3_fill.odb
write_db $::env(STAGE_RESULTS)/6_final.odb
write_sdc $::env(STAGE_RESULTS)/6_final.sdc

# netlist and DEF for the stream-out
# SCRIPTS_DIR is relative to the flow folder, so the flow path is spelled out.
source $::env(FLOW_HOME)/scripts/util.tcl
source $::env(FLOW_HOME)/scripts/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(STAGE_RESULTS)/6_final.def
write_verilog $::env(STAGE_RESULTS)/6_final.v -remove_cells [find_physical_only_masters]
