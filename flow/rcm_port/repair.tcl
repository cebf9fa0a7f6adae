source flow/common/load.tcl
source flow/common/cells.tcl

read_stage 3_1_gpl.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Without a fanout limit repair_design strings the 15,900 scan enable loads
# on a few long buffer chains, 2.1 ns late at the scan flops.
set_max_fanout 24 [current_design]
repair_design -slew_margin 20 -cap_margin 20

# The first placement had 24,608 failing endpoints and gained little after
# the first thousand moves, so the repair is capped to keep the stage near
# ten minutes.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
  -max_iterations 1500 -verbose

report_cells $::env(STAGE_REPORTS)/3_2_repair_cells.txt
report_worst_slack -max
report_tns
write_stage 3_2_repair.odb
