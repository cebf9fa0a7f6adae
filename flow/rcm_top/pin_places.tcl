# track grids of the pin layers, offset and pitch in um
set pin_tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

proc edge_pin {name layer edge along} {
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set wide [expr {$layer in {M6 M7} ? 0.032 : 0.024}]
  switch $edge {
    south {set location [list $along 0.0]; set size [list $wide 0.3]}
    north {set location [list $along $height]; set size [list $wide 0.3]}
    west {set location [list 0.0 $along]; set size [list 0.3 $wide]}
    east {set location [list $width $along]; set size [list 0.3 $wide]}
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Each top pin of a partition's own interface is placed on the same M5 track as
# the partition pin that it feeds, so the wire between them is straight.
proc place_aligned {pattern edge} {
  set count 0
  foreach name [port_names $pattern] {
    set bterm [[ord::get_db_block] findBTerm $name]
    set target ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "rcm_port"} {
        set target $iterm
      }
    }
    if {$target eq ""} {
      error "$name reaches no partition pin"
    }
    set box [$target getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    edge_pin $name M5 $edge $x
    incr count
  }
  return $count
}

# Pins of a group are spread evenly over a span of an edge, every second track of
# each layer, in bus order.
proc place_span {pattern edge layers from to} {
  global pin_tracks
  set slots {}
  foreach layer $layers {
    lassign [dict get $pin_tracks $layer] offset pitch
    set track [expr {int(ceil(($from - $offset) / $pitch))}]
    if {$track % 2} {
      incr track
    }
    for {} {$offset + $track * $pitch <= $to} {incr track 2} {
      lappend slots [list [expr {$offset + $track * $pitch}] $layer]
    }
  }
  set slots [lsort -real -index 0 $slots]
  set names [port_names $pattern]
  if {[llength $names] > [llength $slots]} {
    error "$pattern: [llength $names] pins on [llength $slots] slots of $edge $from..$to"
  }
  set step [expr {double([llength $slots]) / [llength $names]}]
  set index 0
  foreach name $names {
    lassign [lindex $slots [expr {int($index * $step)}]] along layer
    edge_pin $name $layer $edge $along
    incr index
  }
  return [llength $names]
}

# strip band, from the partitions' north edge to the top of the core
proc strip_band {} {
  set block [ord::get_db_block]
  set top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rcm_port"} {
      set top [expr {max($top, [[$inst getBBox] yMax])}]
    }
  }
  return [list [ord::dbu_to_microns $top] [ord::dbu_to_microns [[$block getCoreArea] yMax]]]
}

# The B0 places of the slice 2 and 3 header pins, on the east edge beside ring_out_
proc b0_header_span {} {
  lassign [strip_band] bottom top
  return [list [expr {$bottom + 40.0}] [expr {$top - 2.0}]]
}
