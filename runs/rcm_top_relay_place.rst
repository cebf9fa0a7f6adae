rcm_top placement with the crossbar relay stages
================================================

The top RTL of commit 10b19e4, which adds relay stages to the 15 crossbar
pairs more than 500 um apart (plan, section Relay stages), was synthesized and
placed with the same round 3 partition views as the run record "rcm_top route
with the round 3 partition views" (written from the partition's
``3_3_detail.odb``). The run is ``build/rcm_top_relay`` on six threads, with
``make top-place TOP_BUILD=build/rcm_top_relay``, through detailed placement
and its reports. Timing is read at the slow corner with placement parasitics
and ideal clocks. The partitions are timing views and the register files have
a typical view only, so every figure is an estimate.

.. image:: rcm_top_relay_place.png

The global placement stage now gives each relay stage an inclusive region, a
column 12 um wide across the strip at its even share of the span between the
input's transport register and the slice group. With wirelength alone the
placer may leave a relay anywhere on the straight line between its ends. The
stage finds the relay registers by name and stops if it finds none:

.. code-block:: text

   region relay 0-3 stage 0 of 2: 116 cells at x 488.9
   region relay 0-3 stage 1 of 2: 116 cells at x 903.7
   region relay 7-0 stage 0 of 2: 116 cells at x 961.9
   region relay 7-0 stage 1 of 2: 116 cells at x 624.8

All 19 stages were found with 116 registers each. The grey columns in the
strip of the picture are the relays.

Results
-------

====================================  ==================  ==================
Figure                                rcm_top_route2      this run
====================================  ==================  ==================
commit                                ec7f841             10b19e4
top cells at synthesis                110,316             115,165
top flops                             33,425              35,629
WNS after repair (mode flow)          -358.2              -152.5
WNS after detailed placement          not reported        -154.6
TNS after detailed placement          not reported        -72,995.6
worst crossbar transfer               -358.2              +121.4
worst credit return                   not reported        +463.3
====================================  ==================  ==================

The path summary of ``place_report.tcl`` after detailed placement:

.. code-block:: text

   crossbar        slack   121.4 ps  length 501.7 um  u_input4/write_msg[0] -> u_slice0/gen_port[4].u_request_queue/head_ready
   credit_return   slack   463.3 ps  length 444.1 um  u_slice0/credit[8] -> u_input4/hdr_credit[0]
   slice_internal  slack   -84.5 ps  length  47.3 um  u_slice2 request queue head_ready -> response queue fill[1]
   ring_in         slack  -154.6 ps  length 699.8 um  ring_in_data[380] -> u_ring/u_stage1/out_data[380]
   data_out        slack   -34.6 ps  length 241.8 um  u_port7/data_line[223] -> data7_line[223]

The relays remove the crossbar from the worst paths: the longest write that
remains is input 4 to slice 0 over 501.7 um, which has no stage and meets with
121.4 ps. What misses now is spread over other interfaces:

- ``ring_in_data`` to ring stage 1 at mid-width, 699.8 um in one ``ring_clk``
  cycle of 833 ps (-154.6 ps). Stage 1 sits in the middle of the strip, as the
  plan places it, so the ring needs a stage nearer the west edge or stage 1
  moved west.
- the partitions' ``rst_n`` inputs (-144.3 ps at port 1) and ``crd_take``
  (-71.1 ps), whose setup inside the partition view is long.
- a slice's queue fill counters behind the head_ready of another queue of the
  same slice (-84.5 ps), logic within one group.

Not run
-------

The clock tree, global and detailed route of this placement, mode ``func``
after the tree, the B0 timing run and ``signoff run``. The reports list 64
unconstrained endpoints, bits 9, 10, 20, 21, 31, 32, 42 and 43 of every
``crd*_field``; their cause was not traced in this run. The figures of
the queue model with the stages are in the plan, section Queue sizing.
