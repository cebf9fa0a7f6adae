source $::env(STAGE_VARS)
source flow/common/cells.tcl

read_db $::env(STAGE_RESULTS)/1_synth.odb
report_cells $::env(STAGE_REPORTS)/1_synth_cells.txt
