read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

proc box_line {kind box} {
  return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
  } elseif {[regexp {^u_xbar/u_(slice|input)(\d)/} [$inst getName] -> unit index]} {
    set kind $unit$index
  } elseif {[regexp {^u_ring/u_(stage\d)/} [$inst getName] -> stage]} {
    set kind $stage
  } else {
    set kind cell
  }
  puts $out [box_line $kind [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out [box_line pin $box]
    }
  }
}
close $out
