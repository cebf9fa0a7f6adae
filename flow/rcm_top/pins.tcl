source $::env(TOP_FLOW)/open.tcl
source $::env(TOP_FLOW)/pin_places.tcl
open_stage 2_2_macros

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
lassign [strip_band] strip_bottom strip_top

# south: flit inputs and credit returns under their partitions, clk at the centre
set placed 0
incr placed [place_aligned flit* south]
incr placed [place_aligned crd* south]
set port3 [[$block findInst u_port3] getBBox]
set port4 [[$block findInst u_port4] getBBox]
set centre [ord::dbu_to_microns [expr {([$port3 xMax] + [$port4 xMin]) / 2}]]
edge_pin clk M5 south [expr {0.012 + round(($centre - 0.012) / 0.048) * 0.048}]
incr placed

# north: lines over their partitions, header lanes of slices 0 and 1 in the west
# half and of slices 2 and 3 at the east end
incr placed [place_aligned data* north]
set quarter [expr {$die_width / 4}]
incr placed [place_span hdr0_* north M7 [expr {$quarter - 32.0}] [expr {$quarter - 1.0}]]
incr placed [place_span hdr1_* north M7 [expr {$quarter + 1.0}] [expr {$quarter + 32.0}]]
if {[info exists ::env(RCM_REVISION)] && $::env(RCM_REVISION) eq "B0"} {
  lassign [b0_header_span] from to
  set middle [expr {($from + $to) / 2}]
  incr placed [place_span hdr2_* east {M4 M6} $from [expr {$middle - 0.5}]]
  incr placed [place_span hdr3_* east {M4 M6} [expr {$middle + 0.5}] $to]
} else {
  incr placed [place_span hdr2_* north M7 [expr {$die_width - 66.0}] [expr {$die_width - 35.0}]]
  incr placed [place_span hdr3_* north M7 [expr {$die_width - 33.0}] [expr {$die_width - 2.0}]]
}

# west: scan, ring input, register port, clocks and resets, all within the strip
incr placed [place_span {scan_[io]*} west {M4 M6} [expr {$strip_bottom + 2.0}] [expr {$strip_bottom + 25.0}]]
incr placed [place_span ring_in_* west {M4 M6} [expr {$strip_bottom + 27.0}] [expr {$strip_bottom + 57.0}]]
set west_rest {}
foreach pattern {reg_* ring_clk rst_n ring_rst_n scan_en} {
  lappend west_rest {*}[port_names $pattern]
}
set west_rest [lsort -unique $west_rest]
set from [expr {$strip_bottom + 59.0}]
set step [expr {($strip_top - 2.0 - $from) / [llength $west_rest]}]
set step [expr {floor($step / 0.096) * 0.096}]
set along [expr {0.012 + ceil(($from - 0.012) / 0.096) * 0.096}]
foreach name $west_rest {
  edge_pin $name M4 west $along
  set along [expr {$along + $step}]
  incr placed
}

# east: ring output, with the span above it left free for the B0 header pins
incr placed [place_span ring_out_* east {M4 M6} [expr {$strip_bottom + 2.0}] [expr {$strip_bottom + 32.0}]]

set total [llength [port_names *]]
puts "placed $placed of $total pins"
if {$placed != $total} {
  error "[expr {$total - $placed}] pins have no place"
}
save_stage 2_3_pins
