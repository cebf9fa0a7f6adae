source flow/common/load.tcl
source flow/common/cells.tcl
source flow/common/timing.tcl

set ::clock_tree_built 1
read_stage 4_1_cts.odb
set_wire_rc -clock -layer M5

# layers
# M2 carries the rails and most pin access, so the router counts half of it.
# M3 and M5 are the only vertical layers, and the macro band between the
# flit side and the output side overflowed on them at the platform's 0.25.
foreach {layer adjustment} {M2 0.5 M3 0.1 M4 0.2 M5 0.1 M6 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# route
pin_access
# The partition's first pass overflows on its two vertical layers (M3, M5).
# PORT_GRT_ROUNDS rip-up rounds follow; the last overflow is reported and the
# detailed router takes what is left.
global_route -congestion_iterations $::env(PORT_GRT_ROUNDS) -allow_congestion -verbose \
  -congestion_report_file $::env(STAGE_REPORTS)/5_1_grt_congestion.rpt
write_guides $::env(STAGE_RESULTS)/5_1_grt.guide

# timing on the routes
estimate_parasitics -global_routing
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_cells $::env(STAGE_REPORTS)/5_1_grt_cells.txt
report_stage_timing $::env(STAGE_REPORTS)/5_1_grt_timing.txt
report_checks -path_delay max -corner slow -fields {fanout cap} -digits 1 \
  > $::env(STAGE_REPORTS)/5_1_grt_worst.txt
write_stage 5_1_grt.odb

# congestion picture
# The heat map needs the router's grid in this session, so the stage runs
# under the offscreen GUI and draws it here.
if {![gui::enabled]} {
  error "the congestion picture needs openroad -gui"
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::fit
save_image -resolution 0.25 $::env(STAGE_REPORTS)/5_1_grt_congestion.png
puts "wrote $::env(STAGE_REPORTS)/5_1_grt_congestion.png"
