source $::env(STAGE_VARS)
source $::env(PLATFORM_TCL)

# one corner a session, so that no view takes another corner's arcs
set corner $::env(VIEW_CORNER)
set libraries [dict get {slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach lib $::env($libraries) {
  read_liberty $lib
}
# A partition with its tree (4_1_cts on) is timed with propagated clocks, a
# placed one with ideal clocks. Routed databases get extracted wires, the
# others placement estimates.
set tree_built [string match {[456]_*} $::env(VIEW_ODB)]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_db $::env(STAGE_RESULTS)/$::env(VIEW_ODB)
source [file join [file dirname [info script]] .. common constant_outputs.tcl]
set constants [constant_outputs]
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(VIEW_ODB) in {5_3_fill.odb 6_final.odb}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

# interface register latency
# The top's tree places a partition clock pin ahead of the top's flops by the
# view's clock tree path, which write_timing_model sets to the deepest flop.
# The flops at the clk ports are what the top must meet, so their mean clock
# arrival is written beside the view, and the top's run-time copy of the view
# takes it as the clock tree path.
if {$tree_built} {
  set data_inputs [get_ports {flit_* crd_take hdr_credit* data_ready}]
  set data_outputs [get_ports {crd_valid crd_field* hdr_valid hdr_slice* hdr_msg* data_valid data_tag* data_line*}]
  set clock_pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
  }
  set interface {}
  foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend interface [get_property $path endpoint_clock_pin]
  }
  foreach path [find_timing_paths -to $data_outputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend interface [get_property $path startpoint]
  }
  set arrivals {}
  set seen {}
  foreach pin $interface {
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set name [get_full_name $pin]
    if {[dict exists $clock_pins $name] && ![dict exists $seen $name]} {
      dict set seen $name 1
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    error "abstract: no interface registers found on clk"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set stream [open $::env(VIEW_DIR)/rcm_port_$corner.interface w]
  puts $stream [format "interface_registers %d" [llength $arrivals]]
  puts $stream [format "interface_latency_ps %.1f" $mean]
  puts $stream [format "interface_latency_range_ps %.1f %.1f" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  close $stream
}

write_timing_model -library_name rcm_port_$corner -cell_name rcm_port \
  $::env(VIEW_DIR)/rcm_port_$corner.lib
mark_constant_outputs $::env(VIEW_DIR)/rcm_port_$corner.lib $constants
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/rcm_port.lef
}
