set ::clock_tree_built 1
source $::env(TOP_FLOW)/open.tcl
source $::env(TOP_FLOW)/report.tcl
open_stage 5_2_route
set block [ord::get_db_block]
set report $stage_dir/reports/eco.rpt
close [open $report w]

# routed parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/5_2_route.spef
}
proc eco_summary {label} {
  summary_line [format "eco %-6s setup %7.1f ps, TNS %9.1f ns; hold %7.1f ps, TNS %8.1f ns, %d hold endpoints" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd min]] / 1000.0}] \
    [sta::endpoint_violation_count min]]
}
eco_summary before

# routed cells stay where they are
# Only the cells that the repair adds or resizes are legalized, into the gaps
# that fill would take, so that every other routed net keeps its wires.
set routed_cells {}
set masters {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend routed_cells $inst
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}
read_guides $stage_dir/5_1_grt.guide
global_route -start_incremental

# slew and capacitance on the routed parasitics
# Swapped pins and cloned or removed gates would change the connections of
# routed cells, so the repairs below only resize cells and add buffers.
proc eco_setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
if {[eco_setting TOP_ECO_DESIGN 1]} {
  repair_design -slew_margin 10 -cap_margin 10
  eco_summary design
}

# setup, capped to the worst endpoints
if {[eco_setting TOP_ECO_SETUP 1]} {
  if {[catch {repair_timing -setup -setup_margin 0 -repair_tns 0 -max_iterations 200 \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal} message]} {
    summary_line "eco: setup repair stopped: $message"
  }
  eco_summary setup
}

# hold
# The same delay cells as the tree stage's repair. The nets that the repair
# changes are estimated on their incremental global routes, so setup keeps a
# margin for them.
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_dont_use $hold_cells
set hold_setup_margin [eco_setting TOP_ECO_SETUP_MARGIN 40]
if {[catch {repair_timing -hold -hold_margin 5 -setup_margin $hold_setup_margin -max_buffer_percent 4 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose} message]} {
  summary_line "eco: hold repair stopped: $message"
}
set_dont_use $hold_cells
eco_summary hold

# resized cells are legalized with the new ones
set resized 0
foreach inst $routed_cells {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne [dict get $masters $name]} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
summary_line "eco: $resized cells resized"
detailed_placement
check_placement -verbose

# The router keeps the wires of a changed net and can then find no access to
# its new pins (DRT-1231), so the changed nets are routed from scratch.
set changed_nets {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
summary_line "eco: [llength $routed_cells] cells kept, [dict size $changed_nets] nets routed again"
global_route -end_incremental
foreach inst $routed_cells {
  $inst setPlacementStatus PLACED
}
global_connect

# route the changed nets
detailed_route -droute_end_iter 7 -output_drc $stage_dir/reports/eco_drc.rpt -verbose 1
save_stage 5_2_eco
