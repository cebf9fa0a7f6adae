set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
set stage_dir $::env(TOP_BUILD)
file mkdir $stage_dir/reports

set_thread_count $::env(NUM_CORES)
source $platform/liberty_suppressions.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(PORT_LEF)

define_corners slow fast
foreach {corner kit_corner port_lib} [list slow SS $::env(PORT_LIB_SLOW) fast FF $::env(PORT_LIB_FAST)] {
  foreach vt {LVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $library/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_2*]] 0]
    }
  }
  read_liberty -corner $corner $port_lib
}

# as in synthesis, with DFFHQx4 left out since it has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

proc open_stage {name} {
  global stage_dir platform
  read_db $stage_dir/$name.odb
  source $platform/setRC.tcl
  read_sdc $::env(TOP_SDC)
}

proc save_stage {name} {
  global stage_dir
  write_db $stage_dir/$name.odb
}
