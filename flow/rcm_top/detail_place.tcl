source $::env(TOP_FLOW)/open.tcl
source $::env(TOP_FLOW)/report.tcl
open_stage 3_2_repair

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage 3_3_detail_place

# timing at the slow corner with placement parasitics
estimate_parasitics -placement
set report $stage_dir/reports/place.rpt
close [open $report w]
tee -append -file $report {check_setup -verbose}
tee -append -file $report {report_design_area}
tee -append -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_tns -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}
tee -append -file $report {path_summary crossbar -from [get_cells u_xbar/u_input*/*] -to [get_cells u_xbar/u_slice*/*]}
tee -append -file $report {path_summary credit_return -from [get_cells u_xbar/u_slice*/*] -to [get_cells u_xbar/u_input*/*]}
tee -append -file $report {path_summary ring_in -from [get_ports ring_in*]}
tee -append -file $report {path_summary ring_stages -from [get_cells u_ring/u_stage1/*] -to [get_cells u_ring/u_stage2/*]}
tee -append -file $report {path_summary ring_out -to [get_ports ring_out*]}
tee -append -file $report {path_summary header_out -to [get_ports hdr*]}
tee -append -file $report {path_summary flit_in -from [get_ports flit*]}
tee -append -file $report {path_summary data_out -to [get_ports data*]}
tee -append -file $report {path_summary register -from [get_clocks reg_clk]}
tee -append -file $report {report_checks -path_delay max -group_path_count 5 -format end}
tee -append -file $report {report_checks -path_delay max -fields {slew cap fanout} -digits 1}

# quick global route for the overflow estimate, not saved
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_iterations 20 \
  -congestion_report_file $stage_dir/reports/congestion.rpt
