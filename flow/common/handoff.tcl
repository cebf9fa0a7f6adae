# One corner a session, so that each Liberty view keeps its own corner's arcs.
source $::env(STAGE_VARS)
source $::env(PLATFORM_TCL)
set corner $::env(HANDOFF_CORNER)
set name $::env(HANDOFF_NAME)
set out $::env(HANDOFF_DIR)

set libraries [dict get {slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(HANDOFF_LIBS)] {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] constant_outputs.tcl]
set constants [constant_outputs]
read_sdc $::env(HANDOFF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The view is written from the SDC without driving cells, which would count
# the clock port's driver into every arc.
write_timing_model -library_name ${name}_$corner -cell_name $name $out/${name}_$corner.lib
mark_constant_outputs $out/${name}_$corner.lib $constants

if {$corner eq "typical"} {
  write_spef $out/$name.spef
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
  source $::env(FLOW_HOME)/scripts/util.tcl
  write_verilog $out/$name.v -remove_cells [find_physical_only_masters]
}
