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

# the platform's releases of each group, as its own lists name them
define_corners slow fast
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach {corner kit_corner port_lib} [list slow SS $::env(PORT_LIB_SLOW) fast FF $::env(PORT_LIB_FAST)] {
  foreach vt {LVT RVT} {
    dict for {group release} $releases {
      read_liberty -corner $corner $library/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$release
    }
  }
  read_liberty -corner $corner $port_lib
}

# as in synthesis, with DFFHQx4 left out since it has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

proc open_stage {name} {
  global stage_dir platform dont_use
  read_db $stage_dir/$name.odb
  set_dont_use $dont_use
  source $platform/setRC.tcl
  # The platform's signal wire is a mean over M2 to M7 that the lower layers
  # dominate. Most nets of the top are long and run on M4 to M7, so M4 is used.
  set_wire_rc -signal -layer M4
  read_sdc $::env(TOP_SDC)
}

proc save_stage {name} {
  global stage_dir
  write_db $stage_dir/$name.odb
}
