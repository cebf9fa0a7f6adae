source $::env(TOP_FLOW)/open.tcl
source $::env(TOP_FLOW)/pin_places.tcl
source $::env(TOP_FLOW)/regions.tcl
source $::env(TOP_FLOW)/stitch.tcl
open_stage 2_6_scan

set block [ord::get_db_block]
set core [$block getCoreArea]
set west [expr {[ord::dbu_to_microns [$core xMin]] + 6.264}]
set east [expr {[ord::dbu_to_microns [$core xMax]] - 6.264}]
lassign [strip_band] strip_bottom strip_top
set strip_bottom [expr {$strip_bottom + 2.0}]
set region_density 0.5

# crossbar inputs, each just above its partition's header pins
set input_top [expr {$strip_bottom + 8.0}]
for {set port 0} {$port < 8} {incr port} {
  set pins [lsearch -all -inline -glob [lmap iterm [[$block findInst u_port$port] getITerms] {
    list [[$iterm getMTerm] getName] $iterm}] {hdr_*}]
  set low 1e9
  set high 0
  foreach entry $pins {
    set box [[lindex $entry 1] getBBox]
    set low [expr {min($low, [ord::dbu_to_microns [$box xMin]])}]
    set high [expr {max($high, [ord::dbu_to_microns [$box xMax]])}]
  }
  set input_width [expr {max($high - $low + 8.0, [cell_area "u_xbar/u_input$port/*"] / ($region_density * ($input_top - $strip_bottom)))}]
  set centre [expr {($low + $high) / 2}]
  set input_x($port) $centre
  place_region input$port "u_xbar/u_input$port/*" \
    [list [expr {$centre - $input_width / 2}] $strip_bottom [expr {$centre + $input_width / 2}] $input_top]
}

# slice groups, 0 and 1 about the west quarter, 3 and 2 in from the north-east
# corner, above the inputs and as wide as their cells need
set slice_bottom [expr {$input_top + 2.0}]
set slice_height [expr {$strip_top - $slice_bottom}]
foreach slice {0 1 2 3} {
  set width($slice) [expr {[cell_area "u_xbar/u_slice$slice/*"] / ($region_density * $slice_height)}]
}
set quarter [expr {($west + $east) / 4}]
set ring_column 14.0
set slice_x(0) [expr {$quarter - $width(0)}]
set slice_x(1) $quarter
set slice_x(3) [expr {$east - $ring_column - $width(3)}]
set slice_x(2) [expr {$slice_x(3) - $width(2)}]
foreach slice {0 1 2 3} {
  place_region slice$slice "u_xbar/u_slice$slice/*" \
    [list $slice_x($slice) $slice_bottom [expr {$slice_x($slice) + $width($slice)}] $strip_top]
}

# crossbar relay stages
# Wirelength alone leaves a relay anywhere on the straight line between its
# ends, often at one of them, so each stage gets a column at its even share of
# the span from the input to the slice group.
set relay_column 12.0
# Synthesis flattens each stage array into bits and gives the last stage the
# names of the relay's outputs, so the stage comes from the bit index.
set relay_pattern {gen_route\W*(\d)\W*gen_slice\W*(\d)\W*gen_relay\W*u_relay/\W*(msg_q|request_q|credit_q|slice_msg|slice_request|input_credit)\W*(\d+)}
foreach inst [$block getInsts] {
  if {[regexp $relay_pattern [$inst getName] -> port slice array bit]} {
    lappend relay_found($port,$slice) [list $inst $array $bit]
  }
}
if {![array size relay_found]} {
  error "no crossbar relay register found"
}
foreach pair [array names relay_found] {
  set inner -1
  foreach entry $relay_found($pair) {
    lassign $entry inst array bit
    if {$array eq "msg_q"} {
      set inner [expr {max($inner, $bit / 112)}]
    }
  }
  set relay_count($pair) [expr {$inner + 2}]
  foreach entry $relay_found($pair) {
    lassign $entry inst array bit
    switch $array {
      msg_q { set stage [expr {$bit / 112}] }
      request_q - credit_q { set stage [expr {$bit / 2}] }
      slice_msg - slice_request { set stage [expr {$relay_count($pair) - 1}] }
      input_credit { set stage 0 }
    }
    lappend relay_cells($pair,$stage) $inst
  }
}
foreach key [lsort [array names relay_cells]] {
  lassign [split $key ,] port slice stage
  set slice_centre [expr {$slice_x($slice) + $width($slice) / 2}]
  set x [expr {$input_x($port) + ($stage + 1.0) / ($relay_count($port,$slice) + 1) * ($slice_centre - $input_x($port))}]
  set x0 [expr {max($west, $x - $relay_column / 2)}]
  set x1 [expr {min($east, $x0 + $relay_column)}]
  set region [odb::dbRegion_create $block relay_${port}_${slice}_$stage]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $slice_bottom] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $strip_top]
  set group [odb::dbGroup_create $region relay_${port}_${slice}_$stage]
  foreach inst $relay_cells($key) {
    $group addInst $inst
  }
  puts [format "region relay %d-%d stage %d of %d: %d cells at x %.1f" $port $slice $stage \
    $relay_count($port,$slice) [llength $relay_cells($key)] $x]
}

# ring stages
# The ring's hops cover about 0.6 ps/um at the slow corner. The enable of the
# stage 1 gate reaches only about 50 um from the west edge, and the output
# hop, with half a ring_clk period, about 300 um, so stage 1 stands 30 um in
# from the west edge and stage 2 250 um in from the east edge
# (runs/rcm_top_ring_trials.rst). TOP_RING_STAGE1_X and TOP_RING_STAGE2_X move
# them, in um from the west and the east edge.
set stage1_x [expr {$west + 30.0}]
if {[info exists ::env(TOP_RING_STAGE1_X)]} {
  set stage1_x [expr {$west + $::env(TOP_RING_STAGE1_X)}]
}
place_region stage1 "u_ring/u_stage1/*" \
  [list [expr {$stage1_x - $ring_column / 2}] [expr {$strip_bottom + 20.0}] [expr {$stage1_x + $ring_column / 2}] [expr {$strip_bottom + 62.0}]]
# Stage 2 stays clear of slice 2's region, since the two overlapping put the
# worst overflow of global route on them (build rr).
set stage2_x [expr {min($east - 250.0, $slice_x(2) - $ring_column / 2 - 2.0)}]
if {[info exists ::env(TOP_RING_STAGE2_X)]} {
  set stage2_x [expr {$east - $::env(TOP_RING_STAGE2_X)}]
}
place_region stage2 "u_ring/u_stage2/*" \
  [list [expr {$stage2_x - $ring_column / 2}] $strip_bottom [expr {$stage2_x + $ring_column / 2}] [expr {$strip_bottom + 34.0}]]

# ring reset pipeline
# Each reset copy stands beside its stage and the synchronizer midway between
# them, so that the two copy hops and the ring_rst_n wire from the west pin
# each span about 550 um, well inside a ring_clk period.
set copy_width 6.0
set copy_x0 [expr {$stage1_x + $ring_column / 2}]
place_region ring_copy0 "u_rst_ring/gen_copy*0*.copy_q*" \
  [list $copy_x0 [expr {$strip_bottom + 20.0}] [expr {$copy_x0 + $copy_width}] [expr {$strip_bottom + 62.0}]]
set copy_x1 [expr {$stage2_x - $ring_column / 2 - $copy_width}]
place_region ring_copy1 "u_rst_ring/gen_copy*1*.copy_q*" \
  [list $copy_x1 $strip_bottom [expr {$copy_x1 + $copy_width}] [expr {$strip_bottom + 34.0}]]
set sync_x [expr {($stage1_x + $stage2_x) / 2}]
place_region ring_sync "u_rst_ring/u_sync/*" \
  [list [expr {$sync_x - $copy_width / 2}] $strip_bottom [expr {$sync_x + $copy_width / 2}] [expr {$strip_bottom + 34.0}]]

global_placement -density 0.55 -pad_left 1 -pad_right 1 -routability_driven

stitch_top_chains

# spare cells
# Clusters of six gates share a tie cell and are spread evenly over the strip after
# global placement. They are dont_touch so that repair leaves them alone, and no
# spare flop is made, since a dont_touch flop stops the clock tree builder.
set db [ord::get_db]
set logic 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    incr logic
  }
}
set spare_masters {NAND2x1 NOR2x1 INVx2 BUFx2 AOI21x1 OAI21x1}
set clusters [expr {int(ceil(0.02 * $logic / [llength $spare_masters]))}]
set columns [expr {int(ceil(sqrt($clusters * ($east - $west) / ($strip_top - $strip_bottom))))}]
set rows [expr {int(ceil(double($clusters) / $columns))}]
set dx [expr {($east - $west) / $columns}]
set dy [expr {($strip_top - $strip_bottom) / $rows}]
set made 0
set spares {}
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
  set x [expr {$west + ($cluster % $columns + 0.5) * $dx}]
  set y [expr {$strip_bottom + ($cluster / $columns + 0.5) * $dy}]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_tie_$cluster]
  set tie_net [odb::dbNet_create $block spare_low_$cluster]
  [$tie findITerm L] connect $tie_net
  $tie setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $tie setPlacementStatus PLACED
  lappend spares $tie
  set offset 1.0
  foreach gate $spare_masters {
    set spare [odb::dbInst_create $block [$db findMaster ${gate}_ASAP7_75t_L] spare_${cluster}_$gate]
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $spare setLocation [ord::microns_to_dbu [expr {$x + $offset}]] [ord::microns_to_dbu $y]
    $spare setPlacementStatus PLACED
    lappend spares $spare
    set offset [expr {$offset + 1.0}]
    incr made
  }
  $tie_net setDoNotTouch 1
}
puts "spare cells: $made in $clusters clusters, for $logic placed cells"

# supplies first, since global_connect skips dont_touch cells
global_connect
foreach spare $spares {
  $spare setDoNotTouch 1
}
save_stage 3_1_global_place
