source $::env(TOP_FLOW)/open.tcl
open_stage 2_5_taps

# DFFHQN to SDFH of the same drive and threshold, enable on scan_en. The masters
# differ in pin count, which swapMaster refuses, so each flop is rebuilt under its
# own name.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
set other {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_([LR])$} $master -> drive vt]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  } elseif {[regexp {^(DFF|DHL|DLL|SDF|ASYNC)} $master] && ![string match SDFH* $master]} {
    lappend other "[$inst getName] ($master)"
  }
}
if {[llength $other]} {
  error "flops without a scan twin: [lrange $other 0 9]"
}

foreach entry $flops {
  lassign $entry inst scan_name
  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $term] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
puts "replaced [llength $flops] flops by scan flops"

save_stage 2_6_scan
