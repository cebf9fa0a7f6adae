source flow/common/load.tcl
source flow/common/cells.tcl
source flow/common/timing.tcl

# Post-route repair on the routed partition's own parasitics: slew and
# capacitance, then hold at the fast corner, by resizing and buffering only.
# Routed cells stay where they are; the new and resized cells are legalized
# into the gaps that fill would take, and only the nets whose pins changed
# lose their wires. The eco_route stage routes them.
set ::clock_tree_built 1
read_stage 5_2_route.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_RESULTS)/5_2_route.spef
}

proc eco_summary {label} {
  puts [format "eco %-6s setup %7.1f ps, TNS %10.1f ns; hold %6.1f ps, TNS %7.1f ns, %d hold endpoints" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd min]] / 1000.0}] \
    [sta::endpoint_violation_count min]]
}
eco_summary before

set routed_cells {}
set masters {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend routed_cells $inst
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}
read_guides $::env(STAGE_RESULTS)/5_1_grt.guide
global_route -start_incremental

# Swapped pins and cloned or removed gates would change the connections of
# routed cells, so the repairs only resize cells and add buffers.
repair_design -slew_margin 10 -cap_margin 10
eco_summary design

# The delay cells take fewer cells, and so fewer new nets, than the buffers
# of the tree stage's repair. The nets that the repair changes are estimated
# on their incremental global routes, so setup keeps a margin for them.
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_dont_use $hold_cells
if {[catch {repair_timing -hold -hold_margin 5 -setup_margin 20 -max_buffer_percent 3 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose} message]} {
  puts "eco: hold repair stopped: $message"
}
set_dont_use $hold_cells
eco_summary hold

set resized 0
foreach inst $routed_cells {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne [dict get $masters $name]} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
puts "eco: $resized cells resized"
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
puts "eco: [llength $routed_cells] cells kept, [dict size $changed_nets] nets routed again"
global_route -end_incremental
foreach inst $routed_cells {
  $inst setPlacementStatus PLACED
}
report_cells $::env(STAGE_REPORTS)/5_2_eco_cells.txt
write_guides $::env(STAGE_RESULTS)/5_2_eco.guide
write_stage 5_2_eco_place.odb
