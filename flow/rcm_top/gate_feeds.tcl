# Clock gate and partition feeds, sourced by cts.tcl once the tree stands.
#
# The tree builder puts the 264 clock gates of clk and the eight partition
# clock pins on one macro tree and balances the gates' clock pins to one
# another. Below each gate it builds the gated tree afterwards, so the gate's
# own latency (102 to 143 ps to its flops) and the macro tree's spread left
# the mean arrival of the gated groups between 1,489 and 1,605 ps against
# 1,518 ps for the ungated flops, and the partitions' flops 20 to 58 ps ahead
# of them (probe of the tree of run record rcm_top_rebuild_route). Hold repair
# then ran out of buffers on the shift and data paths between the groups.
#
# Here each gate, and each partition clock pin, is taken off its net and fed
# by a leaf buffer of its own from the net of the clk tree whose arrival lands
# the gate's flops (or the partition's interface registers, by the view's
# clock tree path) on the mean arrival of the ungated flops. Buffers of the
# macro tree left without a load are removed. One more pass corrects each
# feed by the miss that it measures.

proc feed_pin_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "gate_feeds: no pin $name"
  }
  return [get_property $pin arrival_max_rise]
}

proc feed_iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc feed_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# the net at the root of the buffers that drive a net
proc feed_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![feed_is_buffer [$driver getInst]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  error "gate_feeds: buffer chain deeper than 64 stages"
}

# the register clock pins below a net, through buffers
proc feed_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[feed_is_buffer $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      } else {
        lappend leaves $iterm
      }
    }
  }
  return $leaves
}

proc feed_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set feed_block [ord::get_db_block]
set feed_root clk
set feed_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set feed_tolerance 15.0
set feed_register_root ${feed_root}_regs
if {[$feed_block findNet $feed_register_root] eq "NULL"} {
  error "gate_feeds: no register tree root $feed_register_root"
}

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# mean arrival of the ungated flops of clk
set feed_ungated {}
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[$iterm getInst] getMaster] eq "NULL"} {
    continue
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  if {[feed_source [$iterm getNet]] eq $feed_root} {
    lappend feed_ungated [get_property $pin arrival_max_rise]
  }
}
if {[llength $feed_ungated] == 0} {
  error "gate_feeds: no ungated flop of $feed_root"
}
set feed_target [feed_mean $feed_ungated]
puts [format "gate_feeds: %d ungated flops of %s, mean arrival %.1f ps" \
  [llength $feed_ungated] $feed_root $feed_target]

# the sinks to feed: clock gates of clk with their flops, and partition pins
set feed_sinks {}
foreach inst [$feed_block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    set clock [$inst findITerm CLK]
    if {[$clock getNet] eq "NULL" || [feed_source [$clock getNet]] ne $feed_root} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    lappend feed_sinks [list gate $inst $clock $gated]
  } elseif {[$master isBlock]} {
    set clock [$inst findITerm clk]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [feed_source [$clock getNet]] eq $feed_root} {
      lappend feed_sinks [list partition $inst $clock NULL]
    }
  }
}
puts "gate_feeds: [llength $feed_sinks] sinks to feed"

# latency from a sink's clock pin to the registers that it stands for
proc feed_latency {kind clock gated} {
  set at_pin [feed_pin_arrival [feed_iterm_name $clock]]
  if {$kind eq "partition"} {
    return $::view_latency
  }
  set arrivals {}
  foreach leaf [feed_leaves $gated] {
    lappend arrivals [feed_pin_arrival [feed_iterm_name $leaf]]
  }
  if {[llength $arrivals] == 0} {
    error "gate_feeds: no flop below [[$clock getInst] getName]"
  }
  return [expr {[feed_mean $arrivals] - $at_pin}]
}

# whether a net lies below the register tree's root net
proc feed_on_register_tree {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$net getName] eq $::feed_register_root} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![feed_is_buffer [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# candidate feeds: outputs of the clk tree's buffers, with arrival, place and
# whether they lie on the register tree
proc feed_candidates {} {
  set candidates {}
  foreach inst [$::feed_block getInsts] {
    if {![feed_is_buffer $inst]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[string match clkbuf_feed_* [$inst getName]]} {
      continue
    }
    if {[feed_source $net] ne $::feed_root} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend candidates [list $net [feed_pin_arrival "[$inst getName]/Y"] $x $y [feed_on_register_tree $net]]
  }
  return $candidates
}

# nearest feed within the tolerance of the wanted arrival, else the closest in
# arrival. A gate takes a feed on the register tree where one lies within
# feed_reach of it: below the tree's root all ungated flops share the
# builder's delay chain (about 900 ps at the slow corner), which clock
# reconvergence then credits on paths between gated and ungated flops, where
# the macro tree shares only its first 240 ps with them. Taking the register
# tree alone, far gates were fed over long wires and missed by up to 1.1 ns.
set feed_reach 120.0
proc feed_choose {candidates kind want x y} {
  set reach [expr {$::feed_reach * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set best ""
  set best_cost 1e18
  foreach candidate $candidates {
    lassign $candidate net arrival cx cy on_register_tree
    set miss [expr {abs($arrival - $want)}]
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$miss > $::feed_tolerance} {
      set cost [expr {1e15 + $miss}]
    } elseif {$kind eq "gate" && $on_register_tree && $distance <= $reach} {
      set cost $distance
    } else {
      set cost [expr {1e12 + $distance}]
    }
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  return $best
}

# first pass: measure each sink, then move it onto a buffer of its own
set feed_candidates [feed_candidates]
puts "gate_feeds: [llength $feed_candidates] buffer outputs of the $feed_root tree"
# BUFx4 into one clock pin over a short wire, at the slow corner
set feed_leaf_delay 22.0
set feed_plan {}
foreach sink $feed_sinks {
  lassign $sink kind inst clock gated
  set latency [feed_latency $kind $clock $gated]
  lappend feed_plan [list $kind $inst $clock $gated $latency]
}
set feed_count 0
set feed_old_nets {}
foreach entry $feed_plan {
  lassign $entry kind inst clock gated latency
  lassign [$clock getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  set want [expr {$feed_target - $latency - $feed_leaf_delay}]
  set choice [feed_choose $feed_candidates $kind $want $x $y]
  if {$choice eq ""} {
    error "gate_feeds: no feed for [$inst getName]"
  }
  lassign $choice feed arrival fx fy on_register_tree
  set name [string map {/ _ \\ {} [ _ ] _ . _} [$inst getName]]
  set buffer [odb::dbInst_create $feed_block $feed_master "clkbuf_feed_$name"]
  set net [odb::dbNet_create $feed_block "clknet_feed_$name"]
  $net setSigType CLOCK
  lappend feed_old_nets [$clock getNet]
  $clock disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $clock connect $net
  $buffer setLocation [expr {round(($fx + $x) / 2)}] [expr {round(($fy + $y) / 2)}]
  $buffer setPlacementStatus PLACED
  incr feed_count
}
puts "gate_feeds: $feed_count sinks fed"

# buffers of the old tree left without a load
set feed_removed 0
set feed_changed 1
while {$feed_changed} {
  set feed_changed 0
  foreach inst [$feed_block getInsts] {
    if {![feed_is_buffer $inst]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} {
      continue
    }
    set loads 0
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$out getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr feed_removed
      set feed_changed 1
    }
  }
}
puts "gate_feeds: $feed_removed buffers without a load removed"

# correction passes: each feed moved by the miss that it measures
proc feed_misses {} {
  set misses {}
  foreach entry $::feed_plan {
    lassign $entry kind inst clock gated latency
    lappend misses [expr {[feed_pin_arrival [feed_iterm_name $clock]] + $latency - $::feed_target}]
  }
  return $misses
}

for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -placement
  set feed_candidates [feed_candidates]
  set feed_moved 0
  foreach entry $feed_plan miss [feed_misses] {
    lassign $entry kind inst clock gated latency
    if {abs($miss) <= $feed_tolerance} {
      continue
    }
    set buffer [[[$clock getNet] getFirstOutput] getInst]
    set input [$buffer findITerm A]
    set feed_arrival [feed_pin_arrival [feed_iterm_name $input]]
    lassign [$buffer getLocation] x y
    set choice [feed_choose $feed_candidates $kind [expr {$feed_arrival - $miss}] $x $y]
    if {$choice eq "" || [lindex $choice 0] eq [$input getNet]} {
      continue
    }
    lassign $choice feed arrival fx fy on_register_tree
    $input disconnect
    $input connect $feed
    lassign [$clock getAvgXY] found cx cy
    if {!$found} {
      lassign [$inst getLocation] cx cy
    }
    $buffer setLocation [expr {round(($fx + $cx) / 2)}] [expr {round(($fy + $cy) / 2)}]
    incr feed_moved
  }
  puts "gate_feeds: pass $pass moved $feed_moved feeds"
  if {$feed_moved == 0} {
    break
  }
}

estimate_parasitics -placement
set feed_result [feed_misses]
puts [format "gate_feeds: misses after the passes %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$feed_result] [tcl::mathfunc::max {*}$feed_result]]
foreach entry $feed_plan miss $feed_result {
  if {abs($miss) > $feed_tolerance} {
    puts [format "gate_feeds: %s misses by %.1f ps" [[lindex $entry 1] getName] $miss]
  }
}
