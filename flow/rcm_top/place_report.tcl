source $::env(TOP_FLOW)/open.tcl
source $::env(TOP_FLOW)/report.tcl
open_stage 3_3_detail_place
set_routing_layers -signal M2-M7 -clock M4-M7

# timing at the slow corner with placement parasitics, in the mode that
# SIGNOFF_MODE names (flow when unset)
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
estimate_parasitics -placement
set report $stage_dir/reports/place_$mode.rpt
close [open $report w]
tee -append -file $report {check_setup -verbose}
tee -append -file $report {report_design_area}
tee -append -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_tns -digits 1}
path_summary crossbar -from [get_cells u_xbar/u_input*/*] -to [get_cells u_xbar/u_slice*/*]
path_summary credit_return -from [get_cells u_xbar/u_slice*/*] -to [get_cells u_xbar/u_input*/*]
path_summary slice_internal -from [get_cells u_xbar/u_slice*/*] -to [get_cells u_xbar/u_slice*/*]
path_summary port_to_input -from [get_cells u_port*] -to [get_cells u_xbar/u_input*/*]
path_summary ring_in -from [get_ports ring_in*]
path_summary ring_stages -from [get_cells u_ring/u_stage1/*] -to [get_cells u_ring/u_stage2/*]
path_summary ring_out -to [get_ports ring_out*]
path_summary header_out -to [get_ports hdr*]
path_summary header_ready -from [get_ports hdr*]
path_summary flit_in -from [get_ports flit*]
path_summary credit_out -to [get_ports crd*]
path_summary data_out -to [get_ports data*]
path_summary register -from [get_clocks reg_clk]
tee -append -file $report {report_checks -path_delay max -group_path_count 10 -format end}
tee -append -file $report {report_checks -path_delay max -fields {slew cap fanout} -digits 1}
report_checks -path_delay max -from [get_cells u_xbar/u_input*/*] -to [get_cells u_xbar/u_slice*/*] -fields {slew cap fanout} -digits 1 >> $report
