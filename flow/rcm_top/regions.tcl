proc cell_area {pattern} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

# A region holds every cell whose name matches; others may share it.
proc place_region {name pattern box} {
  set block [ord::get_db_block]
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "region $name: no instance matches $pattern"
  }
  puts [format "region %-10s %6d cells %8.1f um2 in %s" $name $count [cell_area $pattern] $box]
}
