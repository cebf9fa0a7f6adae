# chains of the top's own flops, by clock domain and by place
set chain_ranges {clk {128 188} ring_clk {189 190} reg_clk {191 191}}

# A chain that ends on a synchronizer's first stage would time an
# asynchronous input into scan_out. The last flop that is not one moves to
# the end, since a synchronizer's eight first stages can sit side by side.
proc end_off_synchronizer {ordered} {
  set last [expr {[llength $ordered] - 1}]
  set swap $last
  while {$swap >= 0 && [string match *sync_stage1* [[lindex $ordered $swap] getName]]} {
    incr swap -1
  }
  if {$swap < 0} {
    error "stitch: a chain holds only synchronizer first stages"
  }
  if {$swap == $last} {
    return $ordered
  }
  return [concat [lreplace $ordered $swap $swap] [list [lindex $ordered $swap]]]
}

# After the tree, a gated flop lies behind the gate's subtree, its feed and the
# builder's delay chain of the register tree, over 40 cells deep.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 400} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block "${name}_net"]
  }
  return [$bterm getNet]
}

proc output_net {inst} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_qn"]
  }
  return [$iterm getNet]
}

proc stitch_top_chains {} {
  global chain_ranges
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set root [clock_root [$inst findITerm CLK]]
      if {![dict exists $chain_ranges $root]} {
        error "[$inst getName]: clock from '$root', which has no chains"
      }
      set box [$inst getBBox]
      dict lappend flops $root [list [$box xMin] [$box yMin] $inst]
    }
  }

  dict for {root range} $chain_ranges {
    lassign $range first last
    set members [lsort -integer -index 0 [dict get $flops $root]]
    set count [expr {$last - $first + 1}]
    set size [expr {int(ceil(double([llength $members]) / $count))}]
    for {set chain $first} {$chain <= $last} {incr chain} {
      set slice [lrange $members [expr {($chain - $first) * $size}] [expr {($chain - $first + 1) * $size - 1}]]
      # snake through bands of 5 um so that each chain link stays short
      set band 5000
      set ordered [lsort -command [list snake_order $band] $slice]
      set ordered [lmap entry $ordered {lindex $entry 2}]
      # the last flop drives scan_out, which must not be a synchronizer's first stage
      set ordered [end_off_synchronizer $ordered]
      set previous [port_net "scan_in\[$chain\]"]
      foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
      }
      set out [$block findBTerm "scan_out\[$chain\]"]
      set old [$out getNet]
      $out disconnect
      $out connect $previous
      if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
        set tie [[lindex [$old getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
      puts "chain $chain ($root): [llength $ordered] flops"
    }
  }
}

proc snake_order {band left right} {
  lassign $left x0 y0
  lassign $right x1 y1
  set row0 [expr {$y0 / $band}]
  set row1 [expr {$y1 / $band}]
  if {$row0 != $row1} {
    return [expr {$row0 < $row1 ? -1 : 1}]
  }
  set sign [expr {$row0 % 2 ? -1 : 1}]
  return [expr {$x0 < $x1 ? -$sign : ($x0 > $x1 ? $sign : 0)}]
}

# After the tree, the chains are stitched again so that neighbours in a chain
# share a clock leaf. Stitched by place alone, about 29,000 of the 33,400 links
# joined flops on different branches, up to 150 ps apart at the fast corner,
# and failed hold. Each domain keeps its chain range and its even split.
proc chain_head {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "[$bterm getName]: no scan input behind the port"
}

proc chain_tail {bterm} {
  set net [$bterm getNet]
  set previous $bterm
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $previous
    }
    # A repeater that also drives logic belongs to the last flop's functional
    # net, and moving its input would hand that logic to the new last flop.
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
      return $previous
    }
    set previous [$inst findITerm A]
    set net [$previous getNet]
  }
  error "[$bterm getName]: more than 40 buffers between the port and the last flop"
}

proc restitch_by_leaf {} {
  global chain_ranges
  set block [ord::get_db_block]

  # ports of each chain, before any scan input is cut
  set heads {}
  set tails {}
  dict for {root range} $chain_ranges {
    lassign $range first last
    for {set chain $first} {$chain <= $last} {incr chain} {
      dict set heads $chain [chain_head [$block findBTerm "scan_in\[$chain\]"]]
      dict set tails $chain [chain_tail [$block findBTerm "scan_out\[$chain\]"]]
    }
  }

  # flops of each domain, grouped by the net at their clock pin
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set root [clock_root $clock]
    if {![dict exists $chain_ranges $root]} {
      error "[$inst getName]: clock from '$root', which has no chains"
    }
    set box [$inst getBBox]
    dict lappend leaves [list $root [[$clock getNet] getName]] [list [$box xMin] [$box yMin] $inst]
    [$inst findITerm SI] disconnect
  }

  dict for {root range} $chain_ranges {
    # leaves in a snake over 20 um columns by their centre, so that a chain
    # stays in one column, and the flops of a leaf in a snake that runs the
    # same way as its column
    set groups {}
    dict for {key members} $leaves {
      if {[lindex $key 0] ne $root} {
        continue
      }
      set x 0
      set y 0
      foreach member $members {
        set x [expr {$x + [lindex $member 0]}]
        set y [expr {$y + [lindex $member 1]}]
      }
      set count [llength $members]
      lappend groups [list [expr {$y / $count}] [expr {$x / $count}] [lsort -command [list snake_order 5000] $members]]
    }
    set column 20000
    set ordered {}
    foreach group [lsort -command [list snake_order $column] $groups] {
      set members [lmap member [lindex $group 2] {lindex $member 2}]
      if {int([lindex $group 1] / $column) % 2} {
        set members [lreverse $members]
      }
      lappend ordered {*}$members
    }

    lassign $range first last
    set count [expr {$last - $first + 1}]
    set size [expr {int(ceil(double([llength $ordered]) / $count))}]
    for {set chain $first} {$chain <= $last} {incr chain} {
      set slice [lrange $ordered [expr {($chain - $first) * $size}] [expr {($chain - $first + 1) * $size - 1}]]
      set slice [end_off_synchronizer $slice]
      set previous [dict get $heads $chain]
      foreach inst $slice {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
      }
      set tail [dict get $tails $chain]
      $tail disconnect
      $tail connect $previous
      puts "chain $chain ($root): [llength $slice] flops"
    }
  }

  # scan-only output nets that lost their load
  set removed 0
  foreach net [$block getNets] {
    if {[string match *_qn [$net getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      [lindex [$net getITerms] 0] disconnect
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "restitch: $removed scan-only output nets removed"
}
