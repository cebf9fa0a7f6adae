source flow/common/load.tcl
source flow/common/scan_swap.tcl
source flow/common/cells.tcl

read_stage 1_synth.odb
scan_swap scan_en
report_cells $::env(STAGE_REPORTS)/2_1_scan_cells.txt
write_stage 2_1_scan.odb
