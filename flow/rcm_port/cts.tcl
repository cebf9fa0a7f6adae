source flow/common/load.tcl
source flow/common/cells.tcl
source flow/common/timing.tcl

read_stage 3_3_detail.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The platform's clock wire is 51 ohm/um, more than twice what the tree sees
# on M4 to M6, so the tree is estimated on M5.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# register file clocks off the tree
# The tree builder would give the 16 macros a tree of their own, clocked well
# ahead of the flops. Their clock pins are taken off here and hung on the
# register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin has no clock net"
    }
    set root [$net getName]
    lappend pins $iterm
    $iterm disconnect
  }
  lappend macro_clocks [list $inst $pins $root]
}
puts "cts: [llength $macro_clocks] macros taken off the tree"

# tree
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# macros onto the register tree
# Both clock pins of a macro load 50 fF, about a whole leaf of flops, so each
# macro gets a leaf buffer of its own beside the nearest leaf buffer of the
# same clock. Joined to a flop leaf directly, a macro was clocked up to 345 ps
# after the flops.
proc clock_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list [[$inst findITerm CLK] getNet] $x $y]
  }
}
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
array set source_of {}
foreach entry $macro_clocks {
  lassign $entry inst pins root
  lassign [[lindex $pins 0] getAvgXY] found x y
  if {!$found} {
    error "[$inst getName] clock pin has no shape"
  }
  set ranked {}
  foreach flop $flops {
    lassign $flop net flop_x flop_y
    lappend ranked [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $net]
  }
  set leaf NULL
  foreach candidate [lsort -integer -index 0 $ranked] {
    set net [lindex $candidate 1]
    set name [$net getName]
    if {![info exists source_of($name)]} {
      set source_of($name) [clock_source $net]
    }
    if {$source_of($name) eq $root} {
      set leaf $net
      break
    }
  }
  if {$leaf eq "NULL"} {
    error "no register leaf of $root for [$inst getName]"
  }
  set driver [[$leaf getFirstOutput] getInst]
  set feed [[$driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block $leaf_master "clkbuf_macro_[$inst getName]"]
  set macro_net [odb::dbNet_create $block "clknet_macro_[$inst getName]"]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $macro_net
  foreach iterm $pins {
    $iterm connect $macro_net
  }
  lassign [$driver getLocation] driver_x driver_y
  $buffer setLocation [expr {($driver_x + $x) / 2}] $driver_y
  $buffer setPlacementStatus PLACED
  puts "cts: [$inst getName] from [$feed getName] beside [$driver getName]"
}

# propagated clocks
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
puts "cts: after the tree"
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_stage_timing $::env(STAGE_REPORTS)/4_1_tree_timing.txt 10
report_worst_slack -max
report_tns

# setup, then hold at the fast corner
# The worst paths are the queue refill loop of the RTL, which sizing cannot
# close, so only the worst endpoints are worked on. With half of the failing
# endpoints, 300 moves took 9 minutes and the endpoint phase had no end.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 0 \
  -max_iterations 100 -verbose

# Hold repair stops with RSZ-0060 once 5% of the cells are hold buffers. The
# stage goes on from there, and the hold left over is reported below.
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -verbose} message]} {
  puts "cts: hold repair stopped: $message"
}

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "cts: after repair"
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_cells $::env(STAGE_REPORTS)/4_1_cts_cells.txt
report_stage_timing $::env(STAGE_REPORTS)/4_1_cts_timing.txt
report_checks -path_delay max -corner slow -fields {fanout cap} -digits 1 \
  > $::env(STAGE_REPORTS)/4_1_cts_worst.txt
report_checks -path_delay min -corner fast -digits 1 \
  > $::env(STAGE_REPORTS)/4_1_cts_hold.txt
write_stage 4_1_cts.odb
