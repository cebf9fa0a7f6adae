source $::env(STAGE_VARS)

proc read_corners {} {
  source $::env(PLATFORM_TCL)
  # The fast corner's SIMPLE library is a later release than the slow one, and
  # every arc that only it has is reported.
  suppress_message STA 1111
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_stage {odb} {
  read_corners
  read_db $::env(STAGE_RESULTS)/$odb
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

proc write_stage {odb} {
  global_connect
  write_db $::env(STAGE_RESULTS)/$odb
  puts "wrote $::env(STAGE_RESULTS)/$odb"
}
