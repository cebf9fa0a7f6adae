source flow/common/load.tcl
source flow/common/pins.tcl

read_stage 2_1_scan.odb
set block [ord::get_db_block]

# outline
set core_area [expr {$::env(PORT_CORE_WIDTH) * $::env(PORT_CORE_HEIGHT)}]
set sized_area [expr {($::env(PORT_CELL_AREA) + $::env(PORT_BLOCKED_AREA)) * 100.0 / $::env(PORT_TARGET_UTILIZATION)}]
if {abs($core_area / $sized_area - 1.0) > 0.01} {
  error "core of $core_area um2 is not the $sized_area um2 of the configured utilization"
}

# The core stands two rows in from every die edge. The M1 and M2 rails then end
# inside it, so that the only supply pins are the M6 straps, and the outer rails
# keep their vias clear of the signal pins on the die edge.
set margin $::env(PORT_CORE_MARGIN)
set die_width [expr {$::env(PORT_CORE_WIDTH) + 2 * $margin}]
set die_height [expr {$::env(PORT_CORE_HEIGHT) + 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area "0 0 $die_width $die_height" \
  -core_area "$margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]"
source $::env(MAKE_TRACKS)
set core [$block getCoreArea]
set west [ord::dbu_to_microns [$core xMin]]
set east [ord::dbu_to_microns [$core xMax]]

# macros
# Each column is a stack on a 0.048 um pitch, so that the left-edge M4 pins of
# every macro fall on M4 tracks. The line macros form the outer columns, flush
# with the core edge, and the header banks the inner ones. West-side macros are
# mirrored so that all pins face the logic in the middle.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc stack_pitch {inst} {
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  return [expr {ceil($height / 0.048 - 1e-6) * 0.048}]
}

proc place_column {macros x orient} {
  set count [llength $macros]
  set pitch [stack_pitch [lindex $macros 0]]
  set height [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getHeight]]
  set span [expr {$pitch * ($count - 1) + $height}]
  set core [[ord::get_db_block] getCoreArea]
  set middle [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
  set bottom [expr {round(($middle - $span / 2.0) / 0.048) * 0.048}]
  foreach inst $macros {
    incr count -1
    set y [expr {$bottom + $count * $pitch}]
    place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orient -exact
  }
}

set line_west {}
set line_east {}
foreach chunk {0 1 2 3} {
  lappend line_west [find_macro "u_line_ram\\.u_mem$chunk\$"]
  lappend line_east [find_macro "u_line_ram\\.u_mem[expr {$chunk + 4}]\$"]
}
set bank_west {}
set bank_east {}
foreach bank {0 1} {
  foreach half {lo hi} {
    lappend bank_west [find_macro "u_hdr_bank$bank\\.u_mem_$half\$"]
    lappend bank_east [find_macro "u_hdr_bank[expr {$bank + 2}]\\.u_mem_$half\$"]
  }
}

set line_width [ord::dbu_to_microns [[[lindex $line_west 0] getMaster] getWidth]]
set bank_width [ord::dbu_to_microns [[[lindex $bank_west 0] getMaster] getWidth]]
set gap $::env(PORT_INNER_GAP)
place_column $line_west $west MY
place_column $line_east [expr {$east - $line_width}] R0
place_column $bank_west [expr {$west + $line_width + $gap}] MY
place_column $bank_east [expr {$east - $line_width - $gap - $bank_width}] R0

# Cells in the gap between the columns would block the escape of the outer
# column's pins, so the gap beside every inner macro is closed to placement.
foreach {outer inner} [list $line_west $bank_west $line_east $bank_east] {
  set outer_box [[lindex $outer 0] getBBox]
  foreach inst $inner {
    set box [$inst getBBox]
    if {[$box xMin] > [$outer_box xMax]} {
      set x1 [$outer_box xMax]
      set x2 [$box xMin]
    } else {
      set x1 [$box xMax]
      set x2 [$outer_box xMin]
    }
    odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]
  }
}

# pins
set macro_top [ord::dbu_to_microns [[[lindex $line_west 0] getBBox] yMax]]
set macro_bottom [ord::dbu_to_microns [[[lindex $line_west end] getBBox] yMin]]

# north edge: lines of chunks 0 and 1 over the west macros, headers and the
# clock in the middle, lines of chunks 2 and 3 over the east macros
set middle_west [expr {0.40 * $die_width}]
set middle_east [expr {0.60 * $die_width}]
place_edge_pins [bits data_line 0 255] north M5 1.0 $middle_west
place_edge_pins [concat data_valid [bits data_tag 0 2] data_ready clk \
  hdr_valid [bits hdr_slice 0 1] [bits hdr_msg 0 111] [bits hdr_credit 0 7]] \
  north M5 $middle_west $middle_east
place_edge_pins [bits data_line 256 511] north M5 $middle_east [expr {$die_width - 1.0}]

# south edge: flit beat in slot order, sideband and credit return in the middle
place_edge_pins [bits flit_data 0 255] south M5 1.0 $middle_west
place_edge_pins [concat flit_valid flit_sof [bits flit_slot_kind 0 7] \
  crd_take crd_valid [bits crd_field 0 43]] south M5 $middle_west $middle_east
place_edge_pins [bits flit_data 256 511] south M5 $middle_east [expr {$die_width - 1.0}]

# west edge: register port and resets above the macros, next to the strip
# that brings them from the splitter, and scan below them
place_edge_pins [concat rst_n reg_rst_n reg_req reg_write [bits reg_addr 0 11] \
  [bits reg_wdata 0 31] reg_ack [bits reg_rdata 0 31]] \
  west M4 [expr {$macro_top + 0.5}] [expr {$die_height - 0.5}]
place_edge_pins [concat scan_en [bits scan_in 0 15] [bits scan_out 0 15]] \
  west M4 0.5 [expr {$macro_bottom - 0.5}]

check_pins_placed

write_stage 2_2_floorplan.odb
