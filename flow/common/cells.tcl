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

# The netlist is flat, and synthesis names only flops and gates. A cell without
# a hierarchical name joins the module of most of the named cells that it
# reaches through nets of up to 16 pins, in rounds until none changes.
proc module_cells {prefix} {
  set block [ord::get_db_block]
  set unnamed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [string match TAP_* $name] || [string match PHY_* $name]} {
      continue
    }
    if {[string first . $name] < 0} {
      set side($name) ""
      lappend unnamed $inst
    } elseif {[string match $prefix.* $name]} {
      set side($name) 1
    } else {
      set side($name) 0
    }
  }

  foreach round {1 2 3 4 5 6} {
    set changed 0
    foreach inst $unnamed {
      set name [$inst getName]
      set inside 0.0
      set outside 0.0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set others [$net getITerms]
        set degree [llength $others]
        if {$degree < 2 || $degree > 16} {
          continue
        }
        set weight [expr {1.0 / ($degree - 1)}]
        foreach other $others {
          set other_name [[$other getInst] getName]
          if {$other_name eq $name || ![info exists side($other_name)]} {
            continue
          }
          if {$side($other_name) eq "1"} {
            set inside [expr {$inside + $weight}]
          } elseif {$side($other_name) eq "0"} {
            set outside [expr {$outside + $weight}]
          }
        }
      }
      if {$inside + $outside == 0} {
        continue
      }
      set vote [expr {$inside > $outside ? 1 : 0}]
      if {$side($name) ne $vote} {
        set next($name) $vote
        incr changed
      }
    }
    foreach name [array names next] {
      set side($name) $next($name)
    }
    array unset next
    if {$changed == 0} {
      break
    }
  }

  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists side($name)] && $side($name) eq "1"} {
      lappend members $inst
    }
  }
  return $members
}
