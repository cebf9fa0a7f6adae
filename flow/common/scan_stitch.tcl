# Stitches the scan flops into chains by location, each chain within one clock
# domain. The chains of a domain share its flops evenly along a serpentine
# through horizontal bands, so that every chain stays in one area. Chain c runs
# from scan_in[first + c] to scan_out[first + c]. SDFH has only QN, so the data
# is inverted at every stage.
proc scan_stitch {chain_count max_length report {first 0}} {
  set block [ord::get_db_block]

  # flops by domain
  set domains {}
  set total 0
  foreach clock [all_clocks] {
    set members {}
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend members $inst
      }
    }
    if {[llength $members]} {
      dict set domains [get_name $clock] $members
      incr total [llength $members]
    }
  }
  set scan_count 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_count
    }
  }
  if {$scan_count != $total} {
    error "scan_stitch: $scan_count scan flops, but $total of them in clock domains"
  }

  # chains shared by flop count
  set shares {}
  set left_chains $chain_count
  set left_flops $total
  foreach {clock members} [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $domains] {
    set count [expr {max(1, round(double([llength $members]) * $left_chains / $left_flops))}]
    set count [expr {min($count, $left_chains - ([dict size $domains] - [dict size $shares] - 1))}]
    dict set shares $clock $count
    incr left_chains -$count
    incr left_flops -[llength $members]
  }

  set out [open $report w]
  puts $out "chain clock flops first last"
  set chain $first
  dict for {clock members} $domains {
    set count [dict get $shares $clock]

    # serpentine order
    set placed {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 2 $placed]
    set bands [expr {2 * $count}]
    set per_band [expr {int(ceil(double([llength $placed]) / $bands))}]
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
      set slice [lrange $placed [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]
      if {$band % 2} {
        set slice [lsort -integer -decreasing -index 1 $slice]
      } else {
        set slice [lsort -integer -index 1 $slice]
      }
      foreach entry $slice {
        lappend order [lindex $entry 0]
      }
    }

    set length [expr {int(ceil(double([llength $order]) / $count))}]
    if {$length > $max_length} {
      error "scan_stitch: $clock needs chains of $length flops, over $max_length"
    }
    for {set index 0} {$index < $count} {incr index} {
      set members [lrange $order [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]

      # A chain that ends on a synchronizer's first stage would time a
      # crossing into scan_out, so that flop moves up the chain.
      set last [expr {[llength $members] - 1}]
      for {set swap $last} {$swap > 0 && [string match *sync_stage1* [[lindex $members $swap] getName]]} {incr swap -1} {}
      if {$swap != $last} {
        set tail [lindex $members $last]
        set members [lreplace $members $last $last [lindex $members $swap]]
        set members [lreplace $members $swap $swap $tail]
      }
      if {[string match *sync_stage1* [[lindex $members end] getName]]} {
        error "scan_stitch: chain $chain can only end on a synchronizer"
      }

      # scan_in to the first flop, QN to SI along the chain, last QN to scan_out
      set scan_in [$block findBTerm "scan_in\[$chain\]"]
      set net [$scan_in getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
      }
      foreach inst $members {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
          $output connect $net
        }
      }
      set scan_out [$block findBTerm "scan_out\[$chain\]"]
      set old [$scan_out getNet]
      if {$old ne "NULL"} {
        $scan_out disconnect
        if {[llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
          foreach iterm [$old getITerms] {
            odb::dbInst_destroy [$iterm getInst]
          }
          odb::dbNet_destroy $old
        }
      }
      $scan_out connect $net
      puts $out "$chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
      incr chain
    }
  }
  close $out
  puts "scan_stitch: $total flops in [expr {$chain - $first}] chains"
}
