source flow/common/load.tcl
source flow/common/cells.tcl
source flow/common/timing.tcl

# Fill and the extracted timing of the routed partition, a stage of
# its own, so that a new fill or report reads the routed database again
# without routing it again.
set ::clock_tree_built 1
read_stage $::env(PORT_FILL_INPUT).odb
# The kit has no antenna rules, so this confirms only that none is checked.
check_antennas -report_file $::env(STAGE_REPORTS)/5_2_route_antennas.txt

# fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# The database is written ahead of extraction, which drops the wires'
# patches (the min-area and via-enclosure extensions that the router adds);
# the top's final database lost all 338,649 of its patches that way.
write_stage 5_3_fill.odb

# timing on the extracted routes
# One rule set serves both corners. The SPEF is read back for each corner,
# as the top's final stage does: with the extraction alone, the routed
# partition of commit 776ee1f read -30.2 ps here and -336.4 ps in sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_RESULTS)/5_3_fill.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_RESULTS)/5_3_fill.spef
}
report_clock_skew -setup
report_clock_skew -hold
report_cells $::env(STAGE_REPORTS)/5_2_route_cells.txt
report_stage_timing $::env(STAGE_REPORTS)/5_2_route_timing.txt
report_checks -path_delay max -corner slow -fields {fanout cap} -digits 1 \
  > $::env(STAGE_REPORTS)/5_2_route_worst.txt
report_checks -path_delay min -corner fast -digits 1 \
  > $::env(STAGE_REPORTS)/5_2_route_hold.txt
