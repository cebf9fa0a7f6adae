# chains of the top's own flops, by clock domain and by place
set chain_ranges {clk {128 164} ring_clk {165 166} reg_clk {167 167}}

proc clock_root {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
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
      if {[string match *sync_stage1* [[lindex $ordered end] getName]]} {
        set ordered [concat [lrange $ordered 0 end-2] [lindex $ordered end] [lindex $ordered end-1]]
      }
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
