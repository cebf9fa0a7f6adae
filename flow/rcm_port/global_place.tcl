source flow/common/load.tcl
source flow/common/scan_stitch.tcl
source flow/common/cells.tcl

read_stage 2_3_pdn.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ABC builds its fanout trees without placement, so each buffer in the queue
# table drives ten loads spread over the whole table. Those buffers are removed
# and repair_design rebuilds the trees from the placement. The other trees are
# kept, because the allocation loop runs through them.
set queue_buffers {}
foreach inst [module_cells u_queues] {
  if {[regexp {^_[0-9]+_$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend queue_buffers [$inst getName]
  }
}
remove_buffers {*}$queue_buffers

# A first placement without the pins gives the flops a location, and the
# chains are stitched by it before the real placement.
global_placement -skip_io -density $::env(PLACE_DENSITY)
scan_stitch $::env(PORT_SCAN_CHAINS) $::env(PORT_SCAN_MAX_CHAIN) \
  $::env(STAGE_REPORTS)/scan_chains.txt

buffer_ports

# Synthesis leaves one tie cell of each kind for the whole partition; the low
# one drove the eight constant credit output buffers with a 3.39 ns slew at
# the slow corner. Each load gets a tie cell of its own, placed next to it.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  set tie_cell [lindex $tie 0]
  set tie_lib [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_lib/$tie_cell/[lindex $tie 1]
}

# Timing-driven placement rebuffers every net in each of its timing passes,
# and its first pass had not ended after 13 minutes at 136,000 cells. The
# placement is routability-driven only, and timing is repaired in its own stage.
global_placement -density $::env(PLACE_DENSITY) -routability_driven

estimate_parasitics -placement
report_cells $::env(STAGE_REPORTS)/3_1_gpl_cells.txt
report_worst_slack -max
report_tns
write_stage 3_1_gpl.odb
