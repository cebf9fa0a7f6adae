# Ring clock feeds, sourced by cts.tcl once the tree stands.
#
# ring_clk enters at the west edge and clocks two groups 1,100 um apart: ring
# stage 1 with its gate and the west reset copy next to the pin, and the 513
# flops of stage 2 with the east reset copy 250 um in from the east edge. The
# reset synchronizer stands midway. The tree builder roots its register tree
# between the groups, reaches the west flops back over the strip and balances
# the gate on its own estimate, so the west group arrived 456 ps after stage 2
# (run record rcm_top_ring_trials, build rg). Here the mean arrival of stage
# 2 is the target, and every other sink of ring_clk is fed by a buffer of its
# own from a tap that lands it there. Where no tap of the tree near a sink is
# late enough, a chain of buffers is built from the latest one.

source $::env(TOP_FLOW)/feed_procs.tcl

set ring_block [ord::get_db_block]
set feed_block $ring_block
set ring_stage_pattern u_ring/u_stage2/*
set ring_reach [expr {150.0 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set ring_chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ring_feed_master [[ord::get_db] findMaster $feed_master_name]
set ring_leaf_delay 22.0
set clk_feed_root $feed_root
set feed_root ring_clk

# The trunk to stage 2 is one long horizontal run on M6 or M7, so the feeds
# are set on the M6 estimate. With it and the return branch below, build rt
# landed the two stages within 22 ps of each other at global route.
set_wire_rc -clock -layer M6
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

proc ring_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock ring_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [feed_source [$iterm getNet]] eq "ring_clk"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# target: the mean arrival of stage 2
set arrivals {}
foreach iterm [ring_register_pins] {
  if {[string match $ring_stage_pattern [[$iterm getInst] getName]]} {
    lappend arrivals [feed_pin_arrival [feed_iterm_name $iterm]]
  }
}
if {[llength $arrivals] == 0} {
  error "ring_feeds: no flop of ring stage 2 on ring_clk"
}
set ring_target [feed_mean $arrivals]
puts [format "ring_feeds: stage 2, %d flops, mean arrival %.1f ps, %.1f to %.1f ps" [llength $arrivals] \
  $ring_target [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# sinks: the gates of ring_clk with their flops, and the ungated flops outside stage 2
set ring_sinks {}
foreach inst [$ring_block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {[$clock getNet] eq "NULL" || [feed_source [$clock getNet]] ne "ring_clk"} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  lappend ring_sinks [list gate $inst $clock $gated [feed_latency gate $clock $gated]]
}
foreach iterm [ring_register_pins] {
  set inst [$iterm getInst]
  if {![string match $ring_stage_pattern [$inst getName]]} {
    lappend ring_sinks [list flop $inst $iterm NULL 0.0]
  }
}
puts "ring_feeds: [llength $ring_sinks] sinks to feed"

# taps: outputs of the ring_clk tree's buffers below the anchor, other than the feeds
proc ring_below_anchor {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $::ring_anchor} {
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

proc ring_taps {} {
  set taps {}
  foreach inst [$::ring_block getInsts] {
    if {![feed_is_buffer $inst] || [string match clkbuf_ring_feed_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [feed_source $net] ne "ring_clk"} {
      continue
    }
    if {![ring_below_anchor $net]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend taps [list $net [feed_pin_arrival "[$inst getName]/Y"] $x $y]
  }
  return $taps
}

# the tap within reach nearest to the wanted arrival, else the latest within reach
proc ring_choose {taps want x y} {
  set best ""
  set best_cost 1e18
  foreach tap $taps {
    lassign $tap net arrival tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$distance > $::ring_reach} {
      continue
    }
    set miss [expr {abs($arrival - $want)}]
    if {$miss <= $::feed_tolerance} {
      set cost $distance
    } elseif {$arrival < $want} {
      set cost [expr {1e12 + $miss}]
    } else {
      set cost [expr {1e15 + $miss}]
    }
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  return $best
}

proc ring_sink_place {entry} {
  lassign $entry kind inst clock
  lassign [$clock getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  return [list $x $y]
}

# return branch
# Fed over delay cells next to the pin, the west group shares only the first
# repeater with stage 2, and on-chip variation then costs the stage hop about
# 100 ps of the 890 ps latency. The west group hangs instead on a branch that
# leaves the trunk at the tap nearest to midway and runs back west with
# repeaters about as far apart as the trunk's. Both halves are then mostly
# wire of the same length, so they follow the wire model alike, and the trunk
# up to midway is common to both stages.
set stage1_xs {}
set stage2_xs {}
foreach entry $ring_sinks {
  lappend stage1_xs [lindex [ring_sink_place $entry] 0]
}
foreach iterm [ring_register_pins] {
  if {[string match $ring_stage_pattern [[$iterm getInst] getName]]} {
    lassign [$iterm getAvgXY] found x y
    lappend stage2_xs $x
  }
}
set west_x [tcl::mathfunc::min {*}$stage1_xs]
set middle_x [expr {($west_x + [feed_mean $stage2_xs]) / 2}]
set ring_anchor [$ring_block findNet ring_clk]
set anchor ""
set anchor_cost 1e18
foreach tap [ring_taps] {
  lassign $tap net arrival tx ty
  if {$arrival < $ring_target - 200.0 && abs($tx - $middle_x) < $anchor_cost} {
    set anchor_cost [expr {abs($tx - $middle_x)}]
    set anchor $tap
  }
}
if {$anchor eq ""} {
  error "ring_feeds: no tap of the ring_clk trunk near midway"
}
lassign $anchor anchor_net anchor_arrival anchor_x anchor_y
set return_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set return_step [expr {100.0 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set return_count [expr {max(1, int(round(($anchor_x - $west_x) / $return_step)))}]
set from $anchor_net
for {set stage 1} {$stage <= $return_count} {incr stage} {
  set buffer [odb::dbInst_create $ring_block $return_master "clkbuf_ring_return_$stage"]
  set out [odb::dbNet_create $ring_block "clknet_ring_return_$stage"]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $out
  $buffer setLocation [expr {round($anchor_x - $stage * ($anchor_x - $west_x) / $return_count)}] [expr {round($anchor_y)}]
  $buffer setPlacementStatus PLACED
  set from $out
}
set ring_anchor $anchor_net
estimate_parasitics -placement
puts [format "ring_feeds: return branch of %d buffers from %s at x %.1f um (%.1f ps), midway %.1f um" \
  $return_count [$anchor_net getName] [expr {$anchor_x / 1000.0}] $anchor_arrival [expr {$middle_x / 1000.0}]]

# delay chains where the tree has no tap late enough
set chain_count 0
set chain_stages 0
foreach entry $ring_sinks {
  lassign $entry kind inst clock gated latency
  lassign [ring_sink_place $entry] x y
  set want [expr {$ring_target - $latency - $ring_leaf_delay}]
  set taps [ring_taps]
  set tap [ring_choose $taps $want $x $y]
  if {$tap eq ""} {
    error "ring_feeds: no tap of ring_clk within reach of [$inst getName]"
  }
  lassign $tap net arrival tx ty
  if {$arrival >= $want - $::feed_tolerance} {
    continue
  }
  # a BUFx4 into the next over about 1 um, at the slow corner, plus three
  # stages for the correction passes to choose from
  set stages [expr {int(ceil(($want - $arrival) / 17.0)) + 3}]
  set from $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $ring_block $ring_chain_master "clkbuf_ring_delay_${chain_count}_$stage"]
    set out [odb::dbNet_create $ring_block "clknet_ring_delay_${chain_count}_$stage"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $out
    $buffer setLocation [expr {round($x + ($stage % 8) * 1000)}] [expr {round($y + ($stage / 8) * 1000)}]
    $buffer setPlacementStatus PLACED
    set from $out
  }
  incr chain_count
  incr chain_stages $stages
  estimate_parasitics -placement
  puts [format "ring_feeds: chain of %d buffers from %s (%.1f ps) for %s, wanted %.1f ps" \
    $stages [$net getName] $arrival [$inst getName] $want]
}
puts "ring_feeds: $chain_count chains, $chain_stages buffers"

# feeds
set ring_plan {}
set taps [ring_taps]
foreach entry $ring_sinks {
  lassign $entry kind inst clock gated latency
  lassign [ring_sink_place $entry] x y
  set want [expr {$ring_target - $latency - $ring_leaf_delay}]
  lassign [ring_choose $taps $want $x $y] net arrival tx ty
  set name [string map {/ _ \\ {} [ _ ] _ . _ $ _} [$inst getName]]
  set buffer [odb::dbInst_create $ring_block $ring_feed_master "clkbuf_ring_feed_$name"]
  set feed_net [odb::dbNet_create $ring_block "clknet_ring_feed_$name"]
  $feed_net setSigType CLOCK
  $clock disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $feed_net
  $clock connect $feed_net
  $buffer setLocation [expr {round(($tx + $x) / 2)}] [expr {round(($ty + $y) / 2)}]
  $buffer setPlacementStatus PLACED
  lappend ring_plan [list $kind $inst $clock $gated $latency $buffer]
}
puts "ring_feeds: [llength $ring_plan] sinks fed"

proc ring_misses {} {
  set misses {}
  foreach entry $::ring_plan {
    lassign $entry kind inst clock gated latency
    lappend misses [expr {[feed_pin_arrival [feed_iterm_name $clock]] + $latency - $::ring_target}]
  }
  return $misses
}

# correction passes: each feed moved to the tap that cancels its miss
for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -placement
  set taps [ring_taps]
  set moved 0
  foreach entry $ring_plan miss [ring_misses] {
    lassign $entry kind inst clock gated latency buffer
    if {abs($miss) <= $feed_tolerance} {
      continue
    }
    set input [$buffer findITerm A]
    set at_input [feed_pin_arrival [feed_iterm_name $input]]
    lassign [$buffer getLocation] x y
    set tap [ring_choose $taps [expr {$at_input - $miss}] $x $y]
    if {$tap eq "" || [lindex $tap 0] eq [$input getNet]} {
      continue
    }
    $input disconnect
    $input connect [lindex $tap 0]
    incr moved
  }
  puts "ring_feeds: pass $pass moved $moved feeds"
  if {$moved == 0} {
    break
  }
}

# buffers of the ring tree left without a load
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$ring_block getInsts] {
    if {![feed_is_buffer $inst]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [$out getSigType] ne "CLOCK" || [feed_source $out] ne "ring_clk"} {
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
      incr removed
      set changed 1
    }
  }
}
puts "ring_feeds: $removed buffers without a load removed"

estimate_parasitics -placement
set misses [ring_misses]
foreach entry $ring_plan miss $misses {
  puts [format "ring_feeds: %s misses by %.1f ps" [[lindex $entry 1] getName] $miss]
}
set feed_root $clk_feed_root
set_wire_rc -clock -layer M5
estimate_parasitics -placement
