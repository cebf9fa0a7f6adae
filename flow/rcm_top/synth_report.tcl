source $::env(TOP_FLOW)/open.tcl

read_verilog $::env(TOP_NETLIST)
link_design rcm_top
set_dont_use $dont_use
read_sdc $::env(TOP_SDC)

set report [open $stage_dir/reports/synth.rpt w]
proc line {text} {
  global report
  puts $report $text
  puts $text
}

# cells by kind, partitions left out
proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set cells 0
set flops 0
set area 0.0
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  set area [expr {$area + [master_area $master]}]
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} {
    incr flops
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr vt_count $vt
  }
}
line [format "cells %d, flops %d, cell area %.1f um2 (partitions excluded)" $cells $flops $area]
line [format "threshold mix: LVT %d, RVT %d, SLVT %d" \
  [dict get $vt_count L] [dict get $vt_count R] [dict get $vt_count SL]]

# flops of each clock, which set the split of the top scan chains
foreach clock {clk ring_clk reg_clk} {
  set registers [all_registers -edge_triggered -clock $clock -cells]
  set own 0
  foreach register $registers {
    if {[get_property $register ref_name] ne "rcm_port"} {
      incr own
    }
  }
  line [format "%-9s %6d flops" $clock $own]
}

# cells of each group that the floorplan places
foreach {label pattern} {
  crossbar_inputs u_xbar/u_input*
  crossbar_slices u_xbar/u_slice*
  ring u_ring/*
  register_split u_reg_split/*
  reset_pipes u_rst_*
} {
  set count 0
  set group_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      incr count
      set group_area [expr {$group_area + [master_area [$inst getMaster]]}]
    }
  }
  line [format "%-16s %6d cells %9.1f um2" $label $count $group_area]
}
# slack at the slow corner, ideal clocks and no wires
line [format "worst slack %.1f ps, total negative slack %.0f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
