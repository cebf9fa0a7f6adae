source flow/common/load.tcl
source flow/common/cells.tcl
source flow/common/timing.tcl

read_stage 3_2_repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD -error_file $::env(STAGE_REPORTS)/3_3_detail_VDD.rpt
check_power_grid -net VSS -error_file $::env(STAGE_REPORTS)/3_3_detail_VSS.rpt

estimate_parasitics -placement
report_cells $::env(STAGE_REPORTS)/3_3_detail_cells.txt
report_stage_timing $::env(STAGE_REPORTS)/3_3_detail_timing.txt
report_checks -path_delay max -corner slow -fields {fanout cap} -digits 1 \
  > $::env(STAGE_REPORTS)/3_3_detail_worst.txt
write_stage 3_3_detail.odb
