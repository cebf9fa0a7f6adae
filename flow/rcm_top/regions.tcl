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

# Repair puts its buffers on the straight line of each net, which often lies
# over a partition where there are no rows, and the legalizer then searches
# for each of them for minutes. They are moved to the nearest side of the
# partition's halo first.
proc clear_partitions {} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu 2.2]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rcm_port"} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set sides [list \
        [list [expr {$x + $width - $x0}] [expr {$x0 - $width}] $y] \
        [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y1 - $y}] $x $y1] \
        [list [expr {$y + $height - $y0}] $x [expr {$y0 - $height}]]]
      lassign [lindex [lsort -integer -index 0 $sides] 0] distance new_x new_y
      $inst setLocation $new_x $new_y
      incr moved
      break
    }
  }
  puts "moved $moved cells off the partitions"
}

# The legalizer keeps every cell outside a group out of the group's region, and
# repair buffers and the data pins' port buffers join no group, so the regions
# are dissolved once global placement has clustered their cells.
proc dissolve_regions {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}
