# Worst setup and hold slack at each corner, then the worst paths at the slow
# corner with their logic depth.
proc report_stage_timing {file {count 30}} {
  set out [open $file w]
  foreach corner {slow fast} {
    puts $out [format "%s wns_ps %.1f tns_ps %.1f hold_ps %.1f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
  puts $out "slack_ps levels startpoint endpoint"
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set path [$path_end path]
    set start [[$path start_path] pin]
    set levels 0
    set counting 0
    foreach pin [lreverse [$path pins]] {
      if {$counting && [$pin is_driver]} {
        incr levels
      }
      if {$pin eq $start} {
        set counting 1
      }
    }
    puts $out [format "%.1f %d %s %s" [sta::time_sta_ui [$path_end slack]] $levels \
      [get_full_name $start] [get_full_name [$path_end pin]]]
  }
  close $out
}
