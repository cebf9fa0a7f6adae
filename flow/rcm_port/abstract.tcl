source $::env(STAGE_VARS)
source $::env(PLATFORM_TCL)

# one corner a session, so that no view takes another corner's arcs
set corner $::env(VIEW_CORNER)
set libraries [dict get {slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_db $::env(STAGE_RESULTS)/3_3_detail.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name rcm_port_$corner -cell_name rcm_port \
  $::env(VIEW_DIR)/rcm_port_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/rcm_port.lef
}
