source flow/common/load.tcl

read_stage $::env(GATE_ODB)
set block [ord::get_db_block]
set failures 0

# constraints
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# the registers behind the gates are untimed here in mode shift. Sign-off times
# them, and the flow mode, with scan_en free, times the same paths.
if {$::env(SIGNOFF_MODE) ne "shift" && ![check_setup -verbose]} {
  puts "gate: check_setup is not clean"
  incr failures
}

# macros legal and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    puts "gate: macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "gate: macro [$inst getName] lies outside the core"
    incr failures
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "gate: macro [$inst getName] is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "gate: macros [$inst getName] and [$other getName] overlap"
      incr failures
    }
  }
  lappend macros $inst
}

# every supply pin on a supply net of its kind
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$open < 10} {
        puts "gate: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
      incr open
    }
  }
}
if {$open} {
  puts "gate: $open supply pins open"
  incr failures
}

puts "gate: $failures failures in mode $::env(SIGNOFF_MODE)"
if {$failures} {
  exit 1
}
