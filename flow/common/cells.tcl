# Counts leave out taps, fill and decap, as the sign-off figures do.
proc report_cells {{file ""}} {
  set block [ord::get_db_block]
  set count 0
  set area 0.0
  set flops 0
  set gates 0
  set macros 0
  array set vt {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
      continue
    }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr count
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[regexp {^(DFF|SDF)} $name]} {
      incr flops
    }
    if {[regexp {^ICG} $name]} {
      incr gates
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      incr vt($flavour)
    }
  }
  set lines {}
  lappend lines [format "cells %d" $count]
  lappend lines [format "cell_area_um2 %.1f" $area]
  lappend lines [format "flops %d" $flops]
  lappend lines [format "clock_gates %d" $gates]
  lappend lines [format "macros %d" $macros]
  foreach flavour {L R SL} {
    lappend lines [format "vt_%s_pct %.1f" $flavour [expr {100.0 * $vt($flavour) / max($count, 1)}]]
  }
  foreach line $lines {
    puts $line
  }
  if {$file ne ""} {
    set out [open $file w]
    puts $out [join $lines "\n"]
    close $out
  }
}
