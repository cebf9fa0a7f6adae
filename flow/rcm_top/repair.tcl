source $::env(TOP_FLOW)/open.tcl
source $::env(TOP_FLOW)/regions.tcl
open_stage 3_1_global_place
dissolve_regions

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# every switching port gets its own buffer
buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

clear_partitions
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 5000
report_worst_slack -max -digits 1
report_tns -digits 1

clear_partitions
detailed_placement
save_stage 3_2_repair
