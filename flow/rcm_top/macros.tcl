source $::env(TOP_FLOW)/open.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid_x 0.432
set channel 12.0
set side_margin 6.264

# partitions in port order, west to east along the south edge
set ports {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rcm_port" && [regexp {^u_port(\d+)$} [$inst getName] -> index]} {
    lappend ports [list $index $inst]
  }
}
set ports [lsort -integer -index 0 $ports]
if {[llength $ports] != 8} {
  error "expected 8 rcm_port instances u_port0..u_port7, found [llength $ports]"
}

set port_width [ord::dbu_to_microns [[[lindex $ports 0 1] getMaster] getWidth]]
set column_pitch [expr {floor(($port_width + $channel) / $grid_x) * $grid_x}]
set west [expr {[ord::dbu_to_microns [$core xMin]] + $side_margin}]
# above the band of port buffers, on an M4 track so that the west pins line up
set south_band 4.2
set south [expr {ceil(([ord::dbu_to_microns [$core yMin]] + $south_band) / 0.048) * 0.048}]
foreach entry $ports {
  lassign $entry index inst
  set x [expr {$west + $index * $column_pitch}]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $south]
  $inst setPlacementStatus FIRM
  puts [format "%s at %.3f %.3f" [$inst getName] $x $south]
}

# no rows under the partitions or in their 2 um halo
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

save_stage 2_2_macros
