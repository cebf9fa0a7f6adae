source $::env(TOP_FLOW)/open.tcl

read_verilog $::env(TOP_NETLIST)
link_design rcm_top
set_dont_use $dont_use
source $platform/setRC.tcl
read_sdc $::env(TOP_SDC)

# partition size from its abstract
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster rcm_port]
set port_width [ord::dbu_to_microns [$port_master getWidth]]
set port_height [ord::dbu_to_microns [$port_master getHeight]]

# Column pitch and the first column's x are kept on 0.432 um, the common
# multiple of the site and the M5 track pitch, so that every partition's pins
# sit on the top's own tracks.
set grid_x 0.432
set row_height 0.27
set channel 12.0
set column_pitch [expr {floor(($port_width + $channel) / $grid_x) * $grid_x}]

# outline
set core_margin 1.08
set side_margin 6.264
# About 1,800 signals cross the middle of the strip from west to east (two
# crossbar halves of 480, the ring's 513, the register bus and the partitions'
# scan chains). M4 and M6 give 35 tracks a micron beside the M6 straps, so 84 um
# fills about 60% of them.
set strip_height 84.0
# The buffers of the flit and credit pins stand in a band of rows under the
# partitions, beyond the 2 um row halo.
set south_band 4.2
set die_width [expr {2 * ($core_margin + $side_margin) + 7 * $column_pitch + $port_width}]
set die_width [expr {ceil($die_width / $grid_x) * $grid_x}]
set core_height [expr {ceil(($south_band + $port_height + $strip_height) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

puts [format "die %.3f x %.3f um, partition %.3f x %.3f um, column pitch %.3f um, channel %.3f um" \
  $die_width $die_height $port_width $port_height $column_pitch [expr {$column_pitch - $port_width}]]
save_stage 2_1_floorplan
