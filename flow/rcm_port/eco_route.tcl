source flow/common/load.tcl

# Routes the nets that the ECO changed, and works on in every round on the
# violations that the first route left.
set ::clock_tree_built 1
read_stage 5_2_eco_place.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_guides $::env(STAGE_RESULTS)/5_2_eco.guide
set last_round [expr {$::env(PORT_ECO_ROUTE_ROUNDS) - 1}]
detailed_route -droute_end_iter $last_round \
  -output_drc $::env(STAGE_REPORTS)/5_2_eco_drc.rpt \
  -drc_report_iter_step 1 -verbose 1
write_stage 5_2_eco.odb
