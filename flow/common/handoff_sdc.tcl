# One mode a session, with the drivers that the view sessions leave out.
source $::env(STAGE_VARS)
source $::env(PLATFORM_TCL)
foreach lib [concat $::env(TYPICAL_LIB_FILES) $::env(HANDOFF_LIBS)] {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_DIR)/$::env(HANDOFF_NAME)_$::env(SIGNOFF_MODE).sdc
