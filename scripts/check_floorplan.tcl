source flow/common/load.tcl

# targets of the plan's floorplan and scan design
set target_utilization 52.0
set utilization_margin 2.0
set target_gap 3.0
set gap_margin 0.5
set halo 1.0
set min_row 14.0
set max_chain 1024
set chain_count 16
set top_layer M6

set failures 0

proc judge {name value pass target} {
  puts [format "%s %-26s %-12s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $value $target]
  if {!$pass} {
    incr ::failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc cell_area {block} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return $area
}

# Area of the core closed to cells: every macro grown by its halo, and the
# placement blockages, counted once where they overlap.
proc blocked_area {block halo} {
  set core [$block getCoreArea]
  set grow [expr {round($halo * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set clipped {}
  set edges {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set x1 [expr {max($x1, [$core xMin])}]
    set y1 [expr {max($y1, [$core yMin])}]
    set x2 [expr {min($x2, [$core xMax])}]
    set y2 [expr {min($y2, [$core yMax])}]
    if {$x1 < $x2 && $y1 < $y2} {
      lappend clipped [list $x1 $y1 $x2 $y2]
      lappend edges $x1 $x2
    }
  }
  set edges [lsort -integer -unique $edges]
  set area 0.0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach box $clipped {
      lassign $box x1 y1 x2 y2
      if {$x1 <= $left && $x2 >= $right} {
        lappend spans [list $y1 $y2]
      }
    }
    set covered 0
    set reach -1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y1 y2
      set y1 [expr {max($y1, $reach)}]
      if {$y2 > $y1} {
        incr covered [expr {$y2 - $y1}]
        set reach $y2
      }
    }
    set area [expr {$area + double($right - $left) * $covered}]
  }
  return $area
}

proc box_area {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}

# settings of the flow
judge setting_utilization $::env(PORT_TARGET_UTILIZATION) \
  [expr {$::env(PORT_TARGET_UTILIZATION) == $target_utilization}] "= $target_utilization"
judge setting_top_layer $::env(MAX_ROUTING_LAYER) \
  [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] "= $top_layer"
judge setting_inner_gap $::env(PORT_INNER_GAP) \
  [expr {abs($::env(PORT_INNER_GAP) - $target_gap) <= $gap_margin}] "$target_gap +/- $gap_margin"
judge setting_min_row $::env(PORT_MIN_ROW) [expr {$::env(PORT_MIN_ROW) >= $min_row}] ">= $min_row"
judge setting_scan_chains $::env(PORT_SCAN_CHAINS) \
  [expr {$::env(PORT_SCAN_CHAINS) == $chain_count}] "= $chain_count"
judge setting_max_chain $::env(PORT_SCAN_MAX_CHAIN) \
  [expr {$::env(PORT_SCAN_MAX_CHAIN) <= $max_chain}] "<= $max_chain"

# starting utilization, on the floorplan with scan flops and taps
set start [odb::dbDatabase_create]
odb::read_db $start $::env(STAGE_RESULTS)/$::env(CHECK_FLOORPLAN)
set start_block [[$start getChip] getBlock]
set start_core [box_area [$start_block getCoreArea]]
set start_cells [cell_area $start_block]
set start_blocked [blocked_area $start_block $halo]
set utilization [expr {100.0 * ($start_cells + $start_blocked) / $start_core}]
set um2 [expr {double([$start_block getDbUnitsPerMicron]) ** 2}]
puts [format "INFO start_cells_um2 %.1f blocked_um2 %.1f core_um2 %.1f" \
  [expr {$start_cells / $um2}] [expr {$start_blocked / $um2}] [expr {$start_core / $um2}]]
judge start_utilization_pct [format %.1f $utilization] \
  [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
  "$target_utilization +/- $utilization_margin"

# the placed partition, with the broken case applied on request
read_stage $::env(CHECK_PLACED)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)]} {
  # odb turns no locked instance, so the macros are released for the case
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  read_def -incremental $::env(CHECK_CASE)
}
set core [$block getCoreArea]
set die [$block getDieArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set utilization [expr {100.0 * ([cell_area $block] + [blocked_area $block $halo]) / [box_area $core]}]
puts [format "INFO placed_utilization_pct     %.1f" $utilization]

# macros: outer columns flush east and one channel in west, inner columns one gap in, pins towards the logic
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
judge macro_count [llength $macros] [expr {[llength $macros] == 16}] "= 16"

set worst_flush 0.0
set worst_gap $target_gap
set wrong_orient {}
set wrong_pins {}
foreach inst $macros {
  set box [$inst getBBox]
  set west [expr {([$box xMin] + [$box xMax]) / 2 < $middle}]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  }
  set pin_x [lsort -integer $pin_x]
  set box_middle [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$west} {
    set facing [expr {[lindex $pin_x 0] > $box_middle}]
  } else {
    set facing [expr {[lindex $pin_x end] < $box_middle}]
  }
  if {!$facing} {
    lappend wrong_pins [$inst getName]
  }
  if {[$inst getOrient] ne [expr {$west ? "MY" : "R0"}]} {
    lappend wrong_orient "[$inst getName]:[$inst getOrient]"
  }
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set offset [expr {$west ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    set expected [expr {$west ? $::env(PORT_WEST_CHANNEL) : 0.0}]
    set worst_flush [expr {max($worst_flush, abs([um $offset] - $expected))}]
  } else {
    set outer_edge {}
    foreach other $macros {
      set other_box [$other getBBox]
      if {[[$other getMaster] getName] ne "fakeregfile_128x64"
          || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
        continue
      }
      if {$west && [$other_box xMax] <= [$box xMin]} {
        lappend outer_edge [um [expr {[$box xMin] - [$other_box xMax]}]]
      } elseif {!$west && [$other_box xMin] >= [$box xMax]} {
        lappend outer_edge [um [expr {[$other_box xMin] - [$box xMax]}]]
      }
    }
    foreach gap $outer_edge {
      if {abs($gap - $target_gap) > abs($worst_gap - $target_gap)} {
        set worst_gap $gap
      }
    }
    if {![llength $outer_edge]} {
      set worst_gap -1
    }
  }
}
judge outer_column_offset_um [format %.3f $worst_flush] [expr {$worst_flush < 0.001}] "= 0 east, west channel"
judge inner_column_gap_um [format %.3f $worst_gap] \
  [expr {abs($worst_gap - $target_gap) <= $gap_margin}] "$target_gap +/- $gap_margin"
judge macro_orientation [llength $wrong_orient] [expr {![llength $wrong_orient]}] "west MY, east R0"
foreach name $wrong_orient {
  puts "  $name"
}
judge macro_pins_face_logic [llength $wrong_pins] [expr {![llength $wrong_pins]}] "every macro"
foreach name $wrong_pins {
  puts "  $name"
}

# blockage in every gap beside an inner macro
set blockages [$block getBlockages]
set open_gaps 0
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set box [$inst getBBox]
  set west [expr {([$box xMin] + [$box xMax]) / 2 < $middle}]
  set gap_x1 [expr {$west ? [$core xMin] : [$box xMax]}]
  set gap_x2 [expr {$west ? [$box xMin] : [$core xMax]}]
  set covered 0
  foreach blockage $blockages {
    set area [$blockage getBBox]
    if {[$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]
        && [$area xMax] > $gap_x1 && [$area xMin] < $gap_x2
        && [um [expr {[$area xMax] - [$area xMin]}]] >= $target_gap - $gap_margin} {
      set covered 1
    }
  }
  if {!$covered} {
    incr open_gaps
  }
}
judge gap_blockages_missing $open_gaps [expr {$open_gaps == 0}] "= 0"

# keep-out: no row within the halo of a macro
set halo_dbu [ord::microns_to_dbu [expr {$halo - 0.01}]]
set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_dbu && [$box xMax] > [$keep xMin] - $halo_dbu
        && [$box yMin] < [$keep yMax] + $halo_dbu && [$box yMax] > [$keep yMin] - $halo_dbu} {
      incr intruders
    }
  }
}
judge rows_in_macro_halo $intruders [expr {$intruders == 0}] "= 0 within $halo um"

# rows
set shortest 1e9
foreach row [$block getRows] {
  set box [$row getBBox]
  set shortest [expr {min($shortest, [um [expr {[$box xMax] - [$box xMin]}]])}]
}
judge shortest_row_um [format %.2f $shortest] [expr {$shortest >= $min_row}] ">= $min_row"

# pin sides and layers
proc expected_edge {name} {
  if {[regexp {^(flit_|crd_)} $name]} {
    return south
  }
  if {[regexp {^(data_|hdr_)} $name] || $name eq "clk"} {
    return north
  }
  if {[regexp {^(reg_|scan_)} $name] || $name eq "rst_n"} {
    return west
  }
  return unknown
}

set misplaced {}
set high_pins {}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$level != $top_level} {
          lappend high_pins "$name:[[$box getTechLayer] getName]"
        }
        incr supply_pins
        continue
      }
      if {$level > $top_level} {
        lappend high_pins "$name:[[$box getTechLayer] getName]"
      }
      set edge none
      if {[$box yMax] == [$die yMax]} {
        set edge north
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      }
      if {$edge ne [expected_edge $name]} {
        lappend misplaced "$name:$edge"
      }
    }
  }
}
judge pins_off_their_edge [llength $misplaced] [expr {![llength $misplaced]}] "= 0"
foreach entry [lrange $misplaced 0 9] {
  puts "  $entry"
}
judge supply_pin_shapes $supply_pins [expr {$supply_pins > 0}] "on $top_layer"
judge pins_off_layer [llength $high_pins] [expr {![llength $high_pins]}] "signal to $top_layer, supply on $top_layer"
foreach entry [lrange $high_pins 0 9] {
  puts "  $entry"
}

# grid and wires
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
judge supply_wires_above_top $high_wires [expr {$high_wires == 0}] "= 0"

# scan chains, traced through the buffers that the flow adds
proc buffer_like {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc next_scan_input {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[buffer_like $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found $bterm
      }
    }
  }
  return $found
}

set domain {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend domain [$inst getName] [get_name $clock]
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set chained 0
set longest 0
set broken {}
set mixed {}
set sync_ends {}
set found_chains 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend broken "$chain:no_input"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set clocks {}
  set last ""
  while 1 {
    set next [next_scan_input $net]
    if {[llength $next] != 1} {
      lappend broken "$chain:fanout_[llength $next]_after_$length"
      break
    }
    set next [lindex $next 0]
    if {[string match *dbBTerm* $next]} {
      if {[$next getName] ne "scan_out\[$chain\]"} {
        lappend broken "$chain:ends_at_[$next getName]"
      } else {
        incr found_chains
      }
      break
    }
    incr length
    if {$length > $scan_flops} {
      lappend broken "$chain:loop"
      break
    }
    foreach clock [expr {[dict exists $domain [$next getName]] ? [dict get $domain [$next getName]] : "none"}] {
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
    }
    set last [$next getName]
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend broken "$chain:open_after_$length"
      break
    }
  }
  incr chained $length
  set longest [expr {max($longest, $length)}]
  if {[llength $clocks] > 1 || "none" in $clocks} {
    lappend mixed "$chain:[join $clocks ,]"
  }
  if {[string match *sync_stage1* $last]} {
    lappend sync_ends "$chain:$last"
  }
}
judge scan_chains_complete $found_chains [expr {$found_chains == $chain_count}] "= $chain_count"
foreach entry $broken {
  puts "  $entry"
}
judge scan_flops_in_chains "$chained/$scan_flops" [expr {$chained == $scan_flops && $scan_flops > 0}] "every scan flop"
judge longest_chain $longest [expr {$longest <= $max_chain && $longest > 0}] "<= $max_chain"
judge chains_across_domains [llength $mixed] [expr {![llength $mixed]}] "= 0"
judge chains_ending_on_sync [llength $sync_ends] [expr {![llength $sync_ends]}] "= 0"

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr plain
  }
}
judge flops_without_scan $plain [expr {$plain == 0}] "= 0"

# threshold-voltage mix of the placed standard cells
set max_slvt_pct 32.0
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] != "CORE"} {
    continue
  }
  incr logic_cells
  if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_pct [expr {$logic_cells ? 100.0 * $slvt_cells / $logic_cells : 100.0}]
judge slvt_share_pct [format %.1f $slvt_pct] [expr {$logic_cells > 0 && $slvt_pct <= $max_slvt_pct}] "<= $max_slvt_pct"

puts "check_floorplan: $failures failed"
if {$failures} {
  exit 1
}
