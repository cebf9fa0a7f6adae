source flow/common/load.tcl
source flow/common/cells.tcl

read_stage 3_1_gpl.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

report_cells $::env(STAGE_REPORTS)/3_2_repair_cells.txt
report_worst_slack -max
report_tns
write_stage 3_2_repair.odb
