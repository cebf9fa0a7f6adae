# Path summary for the run record: slack, ends and the straight distance between
# them, which tells a wire-bound path from a logic-bound one.
proc pin_place {pin} {
  set term [sta::sta_to_db_pin $pin]
  if {$term ne "NULL"} {
    set box [[$term getInst] getBBox]
  } else {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
  }
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc path_summary {label args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  if {![llength $paths]} {
    summary_line [format "%-20s no path" $label]
    return
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  lassign [concat [pin_place $start] [pin_place $end]] x0 y0 x1 y1
  summary_line [format "%-20s slack %7.1f ps  length %6.1f um  %s -> %s" $label \
    [get_property $path slack] [expr {abs($x1 - $x0) + abs($y1 - $y0)}] \
    [get_full_name $start] [get_full_name $end]]
}

# to the log and to the stage report that ::report names
proc summary_line {line} {
  puts $line
  set out [open $::report a]
  puts $out $line
  close $out
}
