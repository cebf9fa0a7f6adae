proc bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Spreads ports in the given order along one die edge, from west to east or
# from south to north, between two offsets in um, each on a track of its layer.
proc place_edge_pins {ports edge layer from to} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set die [$block getDieArea]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set length 0.192
  set step [expr {($to - $from) / [llength $ports]}]
  if {$step < 2 * [ord::dbu_to_microns $pitch]} {
    error "place_edge_pins: [llength $ports] pins do not fit between $from and $to on $edge"
  }
  set index 0
  foreach port $ports {
    set along [ord::microns_to_dbu [expr {$from + ($index + 0.5) * $step}]]
    set along [ord::dbu_to_microns [expr {$origin + round(double($along - $origin) / $pitch) * $pitch}]]
    switch $edge {
      north {
        set location "$along [expr {[ord::dbu_to_microns [$die yMax]] - $length / 2}]"
        set size "$width $length"
      }
      south {
        set location "$along [expr {[ord::dbu_to_microns [$die yMin]] + $length / 2}]"
        set size "$width $length"
      }
      west {
        set location "[expr {[ord::dbu_to_microns [$die xMin]] + $length / 2}] $along"
        set size "$length $width"
      }
      east {
        set location "[expr {[ord::dbu_to_microns [$die xMax]] - $length / 2}] $along"
        set size "$length $width"
      }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "ports without a place: [lrange $missing 0 9]"
  }
}
