# Run once for each mode and corner, in a session of its own, since with
# several corners loaded the timer mixes their clock latencies.
source $::env(STAGE_VARS)
set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)

# libraries of one corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

# both levels' final netlists, linked at the top
foreach name {FLAT_PORT_NETLIST FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PORT_SPEF} {
  if {![file exists $::env($name)]} {
    error "flat timing: $name $::env($name) does not exist"
  }
}
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rcm_top
# port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc constraints/rcm_top.sdc
# The top's SDC bounds the register request, address, data and reset at the
# partitions' reg_* pins, which are hierarchical pins here and end no path.
# The same bound of one reg_clk period is put on the crossing by clock pair;
# the partition synchronizes these signals into clk (rcm_port crossings).
set_max_delay -ignore_clock_latency 5000 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# one SPEF for the top and one for every partition copy
read_spef $::env(FLAT_TOP_SPEF)
set copies 0
foreach inst [get_cells u_port*] {
  read_spef -path [get_full_name $inst] $::env(FLAT_PORT_SPEF)
  incr copies
}
if {$copies != 8} {
  error "flat timing: $copies partition copies found, 8 expected"
}
set_propagated_clock [all_clocks]

# slack
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_tns -digits 1

# skew across the hierarchy
# The arrival at every register clock pin of clk, in the top and inside the
# eight partitions, with the register files counted apart from the flops.
set flop_early 1e9
set flop_late -1e9
set macro_early 1e9
set macro_late -1e9
set flops 0
# leaf clock pins only: a partition's clk is a hierarchical pin here
set unclocked 0
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || [string match -nocase *inf* $arrival]} {
    incr unclocked
    continue
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeregfile* $cell]} {
    set macro_early [expr {min($macro_early, $arrival)}]
    set macro_late [expr {max($macro_late, $arrival)}]
  } elseif {[regexp {^(DFF|SDF)} $cell]} {
    set flop_early [expr {min($flop_early, $arrival)}]
    set flop_late [expr {max($flop_late, $arrival)}]
    incr flops
  }
}
# the register files' clock pins, in case all_registers leaves them out
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] {
  foreach name {rclk wclk} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {[llength $pin] == 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string match -nocase *inf* $arrival]} {
      incr unclocked
      continue
    }
    set macro_early [expr {min($macro_early, $arrival)}]
    set macro_late [expr {max($macro_late, $arrival)}]
  }
}
puts "flat timing: $flops flop clock pins of clk, $unclocked clock pins with no clk arrival"
if {$flop_late < $flop_early} {
  error "flat timing: no clk arrival found at any flop"
}
set flop_skew [expr {$flop_late - $flop_early}]
set all_skew [expr {max($flop_late, $macro_late) - min($flop_early, $macro_early)}]
report_clock_skew -digits 1
report_clock_latency -digits 1

# summary
set verdict PASS
if {$setup < 0 || $hold < 0 || ($mode eq "func" && $flop_skew > 100.0)} {
  set verdict FAIL
}
puts [format "FLAT %s %s %s setup_ps %.1f hold_ps %.1f flop_clk_ps %.1f..%.1f flop_skew_ps %.1f skew_with_macros_ps %.1f no_arrival %d" \
  $verdict $mode $corner $setup $hold $flop_early $flop_late $flop_skew $all_skew $unclocked]
