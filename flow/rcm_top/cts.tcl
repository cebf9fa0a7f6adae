source $::env(TOP_FLOW)/open.tcl
source $::env(TOP_FLOW)/regions.tcl
source $::env(TOP_FLOW)/report.tcl
source $::env(TOP_FLOW)/stitch.tcl
open_stage 3_3_detail_place

set_routing_layers -signal M2-M7 -clock M4-M7
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to
# M7, and M5 is the estimate for all of them.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# partition insertion delay
# The tree builder clocks each partition pin ahead of the top's flops by the
# maximum clock tree path of the partition's view, and balances the clock
# gates' own branches the same way. In the run-time copy that the stages read,
# a view with an ideal clock inside gives 0, and a view with its tree the mean
# arrival of the partition's flops at its clk ports (port_views.py).
source $::env(TOP_FLOW)/feed_procs.tcl
set view_latency [clock_tree_path $::env(PORT_LIB_SLOW) max]
puts "cts: partition insertion delay $view_latency ps from $::env(PORT_LIB_SLOW)"

# ring gate copies
# Each ring stage gate clocks 512 flops through a subtree of its own, so its
# clock pin runs about 280 ps ahead of them and its enable, a ring input or
# the stage 1 valid, loses that time. TOP_RING_GATE_FLOPS=N splits each ring
# gate by location into copies of at most N flops.
if {[info exists ::env(TOP_RING_GATE_FLOPS)] && $::env(TOP_RING_GATE_FLOPS) > 0} {
  set gate_flop_limit $::env(TOP_RING_GATE_FLOPS)
  set gate_pattern u_ring/*
  source $::env(TOP_FLOW)/../rcm_port/gate_clones.tcl
  detailed_placement
}

# tree
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# clock gates and partitions onto feeds that land their flops on the ungated
# flops' mean arrival
source $::env(TOP_FLOW)/gate_feeds.tcl

# ring_clk sinks away from stage 2 onto feeds that land them on its arrival
source $::env(TOP_FLOW)/ring_feeds.tcl

# chains by clock leaf
# Most hold misses were scan hops between the subtrees of two crossbar queue
# entries, so the chains are stitched again by clock leaf net once the tree
# stands (8,541 failing endpoints before repair against 31,766). The new scan
# nets are repaired before timing is read, since a hop between two leaves can
# be long. TOP_SCAN_RESTITCH=0 keeps the chains of placement.
set restitch [expr {!([info exists ::env(TOP_SCAN_RESTITCH)] && !$::env(TOP_SCAN_RESTITCH))}]
if {$restitch} {
  restitch_by_leaf
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20
}

# propagated clocks
# The SDC is read again so that the port budgets count from the mean arrival
# of the built tree.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
clear_partitions
detailed_placement
estimate_parasitics -placement

set report $stage_dir/reports/cts.rpt
close [open $report w]
proc tree_report {label} {
  summary_line "cts: $label"
  foreach corner {slow fast} {
    tee -append -file $::report -quiet "report_clock_skew -setup -scenes $corner -include_internal_latency -digits 1"
    tee -append -file $::report -quiet "report_clock_latency -scenes $corner -include_internal_latency -digits 1"
  }
  tee -append -file $::report {report_worst_slack -max -digits 1}
  tee -append -file $::report {report_tns -max -digits 1}
  tee -append -file $::report {report_worst_slack -min -digits 1}
  tee -append -file $::report {report_tns -min -digits 1}
  if {[catch partition_balance message]} {
    summary_line "cts: partition balance not read: $message"
  }
}

# The partitions' arrival plus the latency of their view should equal the mean
# arrival at the top's own flops of clk.
proc partition_balance {} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match u_port* [get_full_name $pin]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  summary_line [format "flops of clk: %d, arrival %.1f to %.1f ps, mean %.1f ps" [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
  foreach pin [get_pins u_port*/clk] {
    set arrival [get_property $pin arrival_max_rise]
    summary_line [format "%s arrival %.1f ps, view latency %.1f ps, %+.1f ps against the flop mean" \
      [get_full_name $pin] $arrival $::view_latency [expr {$arrival + $::view_latency - $mean}]]
  }
}

tree_report "after the tree"

# setup, then hold at both corners
# The crossbar's long wires and the slice arbiter cannot meet the period by
# sizing, so setup repair works on the worst endpoints only and is capped.
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_iterations 300
# Hold repair may use the kit's delay cells (HB*xp67), which the don't-use
# pattern for weak cells bars elsewhere. With plain buffers alone it stopped at
# its cap (RSZ-0060). Setup reads 50 to 80 ps worse at global route than here,
# so hold buffers keep 60 ps of setup slack. TOP_HOLD_DELAY_CELLS=0 and
# TOP_HOLD_SETUP_MARGIN give the older repair.
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
set free_hold_cells [expr {!([info exists ::env(TOP_HOLD_DELAY_CELLS)] && !$::env(TOP_HOLD_DELAY_CELLS))}]
if {$free_hold_cells} {
  unset_dont_use $hold_cells
}
set hold_setup_margin 60
if {[info exists ::env(TOP_HOLD_SETUP_MARGIN)]} {
  set hold_setup_margin $::env(TOP_HOLD_SETUP_MARGIN)
}
if {[catch {repair_timing -hold -hold_margin 10 -setup_margin $hold_setup_margin -max_buffer_percent 12} message]} {
  summary_line "cts: hold repair stopped: $message"
}
set_dont_use $hold_cells

clear_partitions
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
tree_report "after repair"
tee -append -file $report -quiet {report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1}
tee -append -file $report -quiet {report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1}
tee -append -file $report -quiet {report_checks -path_delay min -scenes slow -digits 1}
save_stage 4_1_cts
