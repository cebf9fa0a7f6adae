# Sign-off runs set SIGNOFF_MODE to func or shift. Without it the file serves the
# flow's own stages, which time the func clocks with scan_en left free.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# RCM_REVISION B0 moves the slice 2 and 3 headers to the east edge and tightens the flit inputs
set revision A0
if {[info exists ::env(RCM_REVISION)]} {
  set revision $::env(RCM_REVISION)
}

# clocks
if {$mode eq "shift"} {
  set clk_period 10000.0
  set ring_period 10000.0
  set reg_period 10000.0
} else {
  set clk_period 943.0
  set ring_period 833.0
  set reg_period 5000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan enable
# scan_en is a static level in each sign-off mode, so it is held by case analysis there.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# drivers, loads and derates
# Hand-off views are written without a driver, because write_timing_model
# counts the clock port's driver into every arc.
if {![info exists ::env(TOP_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The kit's register files have a typical view only. They are instances here only
# when the partitions are read as netlists for a flat run.
set typical_only [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeregfile_128x64}]
if {[llength $typical_only]} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
}

source /opt/signoff/sdc.tcl

# clk: flit inputs and credit return, south edge
set core [at_mean_arrival clk]
set flit_share 0.40
if {$revision eq "B0"} {
  set flit_share 0.50
}
set_input_delay {*}$core -max [expr {$flit_share * $clk_period}] [get_ports flit*]
set_input_delay {*}$core -min 0 [get_ports flit*]
set_input_delay {*}$core -max [expr {0.40 * $clk_period}] [get_ports crd*_take]
set_input_delay {*}$core -min 0 [get_ports crd*_take]
set_output_delay {*}$core -max [expr {0.40 * $clk_period}] [get_ports {crd*_valid crd*_field*}]
set_output_delay {*}$core -min 0 [get_ports {crd*_valid crd*_field*}]

# clk: line outputs, north edge
set_input_delay {*}$core -max [expr {0.45 * $clk_period}] [get_ports data*_ready]
set_input_delay {*}$core -min 0 [get_ports data*_ready]
set_output_delay {*}$core -max [expr {0.45 * $clk_period}] [get_ports {data*_valid data*_tag* data*_line*}]
set_output_delay {*}$core -min 0 [get_ports {data*_valid data*_tag* data*_line*}]

# clk: header lanes, north edge and in B0 the east edge for slices 2 and 3
foreach slice {0 1 2 3} {
  set hdr_share 0.45
  if {$revision eq "B0" && $slice >= 2} {
    set hdr_share 0.55
  }
  set_input_delay {*}$core -max [expr {$hdr_share * $clk_period}] [get_ports hdr${slice}_ready*]
  set_input_delay {*}$core -min 0 [get_ports hdr${slice}_ready*]
  set_output_delay {*}$core -max [expr {$hdr_share * $clk_period}] [get_ports [list hdr${slice}_valid* hdr${slice}_msg*]]
  set_output_delay {*}$core -min 0 [get_ports [list hdr${slice}_valid* hdr${slice}_msg*]]
}

# ring_clk: ring, west in and east out
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max [expr {0.50 * $ring_period}] [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max [expr {0.50 * $ring_period}] [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# reg_clk: register port, west edge
set register [at_mean_arrival reg_clk]
set_input_delay {*}$register -max [expr {0.50 * $reg_period}] [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$register -max [expr {0.50 * $reg_period}] [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata*}]

# scan chains
# Chains 0 to 127 are the partitions' and run on clk. Of the top's own 64 chains,
# 128 to 188 hold clk registers, 189 and 190 ring_clk and 191 reg_clk, split by
# the flop count of each domain in top synthesis, and the stitching keeps to it.
foreach {first last launch period} [list 0 188 $core $clk_period 189 190 $ring $ring_period 191 191 $register $reg_period] {
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay {*}$launch -max [expr {0.50 * $period}] [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$launch -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$launch -max [expr {0.50 * $period}] [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$launch -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

# asynchronous resets
# Each reset enters a two-stage synchronizer in its own domain. The input delay
# only names that domain, and the bound of one period of it replaces the setup
# check, with no hold check. The delay takes the clock alone, because the
# reference pin of at_mean_arrival would add the registers' clock arrival to the
# input after the tree, and -ignore_clock_latency leaves that in.
foreach {reset clock bound} {rst_n clk 943 ring_rst_n ring_clk 833 reg_rst_n reg_clk 5000} {
  set_input_delay -clock $clock 0 [get_ports $reset]
  set_max_delay -ignore_clock_latency $bound -from [get_ports $reset]
  set_false_path -hold -from [get_ports $reset]
}

# register handshake, reg_clk to clk
# The splitter's request, address, data and register reset reach each partition as
# asynchronous pins that the partition synchronizes into clk. The splitter raises
# a request two reg_clk cycles after it captures address and data, and holds them
# until the acknowledge, so one reg_clk period bounds each wire and still leaves
# address and data settled before the request arrives.
# reg_wdata[31:9] are not read inside the partition (CREDIT[8:0] is the widest
# writable field), so they are no endpoint and are left out.
set partition_inputs [get_pins {u_port*/reg_req u_port*/reg_write u_port*/reg_addr* u_port*/reg_rst_n}]
for {set bit 0} {$bit < 9} {incr bit} {
  set partition_inputs [concat $partition_inputs [get_pins "u_port*/reg_wdata\[$bit\]"]]
}
set_max_delay -ignore_clock_latency 5000 -from [get_clocks reg_clk] -to $partition_inputs
set_false_path -hold -from [get_clocks reg_clk] -to $partition_inputs

# register handshake, clk to reg_clk
# The acknowledge enters a two-stage synchronizer in reg_clk and the read data is
# captured after it, held while the acknowledge is high. One reg_clk period bounds both.
# The partitions' reg_ack and reg_rdata are the only paths from clk to reg_clk (40
# endpoints: the eight synchronizer first stages and the 32 read data registers).
# The paths start at those pins, and sign-off's exceptions check found no path
# for a -through that named them.
set_max_delay -ignore_clock_latency 5000 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# scan enable and shift paths in the flow
# scan_en is left free in the flow so that repair sees the shift paths. It only
# changes with every clock stopped, so it is bounded by one shift period. As
# with the resets, its delay names clk without a reference pin.
if {$mode eq "flow"} {
  set_input_delay -clock clk 0 [get_ports scan_en]
  set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# The flow times the chains at the functional periods, where links between
# groups far apart and the partitions' chains across the die cannot meet them.
# Their setup is left to mode shift, in which sign-off times them at 10 ns, and
# the flow repairs only their hold.
if {$mode eq "flow"} {
  set_false_path -setup -to [get_pins -hierarchical */SI]
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# shift paths in mode func
# With scan_en held at 0 every scan multiplexer selects its functional input,
# in the top's scan flops and inside the partitions, so no shift path is a
# functional path. The kit's scan flop and the partition views keep the scan
# input check whatever the enable is, so case analysis alone does not remove
# them. Their setup is removed here and timed in mode shift, and their hold
# stays checked. The synthesized netlist has no scan flops yet.
# The check scan_en_held_off in rcm_top_tb and rcm_port_tb fails any
# functional run in which scan_en leaves 0.
if {$mode eq "func"} {
  set scan_inputs [get_pins -quiet -hierarchical */SI]
  if {[llength $scan_inputs] > 0} {
    set_false_path -setup -to $scan_inputs
  }
  set_false_path -setup -to [get_pins u_port*/scan_in*]
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}
