source $::env(TOP_FLOW)/open.tcl
source $::env(TOP_FLOW)/pin_places.tcl
source $::env(TOP_FLOW)/report.tcl
open_stage 3_3_detail_place
set_routing_layers -signal M2-M7 -clock M4-M7

# slice 2 and 3 header pins to their B0 span on the east edge
set block [ord::get_db_block]
lassign [b0_header_span] from to
set middle [expr {($from + $to) / 2}]
place_span hdr2_* east {M4 M6} $from [expr {$middle - 0.5}]
place_span hdr3_* east {M4 M6} [expr {$middle + 0.5}] $to

# Each moved pin takes its port buffer along, as the ECO would. Other cells stay.
set east [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set moved 0
foreach name [concat [port_names hdr2_*] [port_names hdr3_*]] {
  set bterm [$block findBTerm $name]
  set y [ord::dbu_to_microns [[[lindex [$bterm getBPins] 0] getBBox] yMin]]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    $inst setLocation [ord::microns_to_dbu [expr {$east - $width - 1.0}]] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "moved $moved port buffers"
detailed_placement
estimate_parasitics -placement

set report $stage_dir/reports/b0_timing.rpt
set b0_outputs [get_ports {hdr2_valid* hdr2_msg* hdr3_valid* hdr3_msg*}]
set b0_inputs [get_ports {hdr2_ready* hdr3_ready*}]
close [open $report w]
tee -append -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_tns -digits 1}
path_summary b0_header_out -to $b0_outputs
path_summary b0_header_ready -from $b0_inputs
path_summary b0_flit_in -from [get_ports flit*]
report_checks -path_delay max -to $b0_outputs -group_path_count 5 -format end >> $report
report_checks -path_delay max -to $b0_outputs -fields {slew cap fanout} -digits 1 >> $report

# the same paths once the ECO's repair has run on them
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -max_passes 2000
detailed_placement
estimate_parasitics -placement
path_summary b0_header_out_repaired -to $b0_outputs
path_summary b0_header_ready_repaired -from $b0_inputs
tee -append -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_tns -digits 1}
save_stage b0_timing
