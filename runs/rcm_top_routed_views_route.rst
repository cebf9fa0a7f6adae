rcm_top routed on the views of the routed partition
===================================================

The top of run record "rcm_top clock gate feeds" (section "With the views of
the routed partition") was routed, filled, extracted and streamed with the
routed partition's GDS merged. It is the first top of the RTL after the
freeze whose tree was built for the partition as routed (interface latency
340.7 ps slow, 203.6 ps fast), where the top of run record "rcm_top routed
with the RTL after the freeze" used the views of the partition with its tree
(536.7 ps).

Run
---

Build folder of its own, from the saved global route of that record (commit
19b0ff7 for every stage up to global route). The route ran on commit
4c0ad16; fill, final and the GDS ran on 8b77ff8, whose scripts are those of
19b0ff7 and whose top SDC bounds clk to reg_clk by clock pair:

.. code-block:: text

   make top-route TOP_BUILD=build/rcm_top_rv \
     TOP_PORT_VIEWS=build/rcm_port/abstract_route \
     TOP_ROUTE_ROUNDS=4 TOP_THREADS=8 -o build/rcm_top_rv/5_1_grt.odb

Detailed route
--------------

=======  ===========  ==========
Round    violations   time
=======  ===========  ==========
0        75,467       41 min 55 s
1        16,465       50 min 38 s
2        14,738       24 min 41 s
3        1,175        13 min 12 s
=======  ===========  ==========

Pin access took 7 min 35 s; the stage took 2 h 10 min 31 s on eight threads
with a peak of 23.3 GB. The count fell by 92% in the last round, and the
rounds were getting shorter, so the cap of four rounds, not the router, ended
the stage. The violations left, by kind (route.log):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6
   CutSpcTbl            0      0      0      0     27      0     13      0      0
   EOL                  0     87      0     25      0     17      0      2      0
   Metal Spacing        2     34      0     76      0     10      0      1      0
   Recheck              2     44      0     26      0      1      0      0      0
   Short                0    130     14     68      2     40      0      5      3
   eolKeepOut           0    339      0     91      0    100      0     15      0

Wire: 4.42 m (M2 0.90, M3 0.76, M4 1.32, M5 0.56, M6 0.86, M7 0.02 m).

Final report
------------

``reports/final.rpt`` of the final stage (extracted, slow and fast corners,
mode flow):

.. code-block:: text

   worst slack max -569.9
   tns max -481528.1
   worst slack min -200.6
   tns min -524619.9
   Design area 377322 um^2 76% utilization.

The worst setup path runs from ``head_ready`` of a slice 1 request queue
into the slice's lane register ``gen_lane[1].msg_q[80]``, with the launch
clock at 1,412.9 ps and the capture clock at 1,207.1 ps: -391.1 ps, of which
206 ps is the skew between the two. Slews reach 652.8 ps at repeater inputs
(``wire36391/A``) against the limit of 320 ps, with no repair after the route.

The clock after routing
-----------------------

At the tree stage, with the clock wires estimated at the M5 resistance, the
gate feeds had put every gated group and partition pin within -41.9 to +46.0
ps of the mean of the ungated clk flops (1,288.4 ps). After routing and
extraction the final report reads, at the slow corner:

.. code-block:: text

   Clock clk (setup)
    1426.7 source latency u_xbar/u_slice3/gen_port[6].u_request_queue/write_ptr[0]$_SDFFE_PN0P_/CLK ^
   -1049.5 target latency u_xbar/u_slice3/gen_port[6].u_request_queue/gen_entry[2].u_gate/u_icg/CLK ^
      30.0 clock uncertainty
     -17.1 CRPR
     390.1 setup skew

   Clock clk (hold)
    1162.5 source latency u_xbar/u_slice2/gen_port[2].u_response_queue/gen_entry[0].msg_q[15]$_DFF_P_/CLK ^
   -1461.5 target latency u_xbar/u_slice2/gen_port[1].u_response_queue/head_ready$_SDFF_PN0_/CLK ^
    -109.6 CRPR
    -416.6 hold skew

A gated queue entry's flops now arrive about 300 ps before an ungated pointer
flop of a neighbouring queue. The routed clock does not keep the balance that
the tree stage measured: the ungated flops moved later (a pointer flop at
1,461.5 ps against the tree stage's maximum of 1,391.3 ps) and the gated
groups earlier. A probe of the tree stage's database with the platform's
default clock wire resistance (51 ohm/um, where the stage uses M5's) moved a
gated group of slice 3 from the mean to +60 ps, so the balance depends on the
wire model by tens of picoseconds a group; how much of the 300 ps comes from
the wire model and how much from detours of the routed clock was not traced.
The feeds should be corrected again after global route with the router's
parasitics, which is not done yet.

Sign-off
--------

``signoff run signoff/rcm_top.toml --only timing,lvs,routing -j 4 -D
port_views=build/rcm_port/abstract_route -D top_build=build/rcm_top_rv``
reported ``lvs`` and was then stopped, to free its jobs for the other runs:

.. code-block:: text

   FAIL  lvs          5 of 7 items passed, 1830 s
           fail gds/wires: 26 wires, vias or pins of the database are missing from the GDS
           fail shorts: 198 shorts: VDD to u_reg_split/_0779_, VSS to net21002 to net22010 ...

The older top (two rounds, 16,755 violations) read 1,279 shorts and 33
missing wires in the same check. The timing group was then run alone
(``--only timing -j 6``, same variables, build/signoff/rcm_top_rv):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   7 of 13 items passed
           slew/func/SS: 438 pins over; worst wire36391/A 0.6528 ns (at most 0.32)
   OPEN  slack        21 of 30 items passed
           setup/func/SS: -0.56893 ns, ring_in_valid to u_ring/u_stage1/u_data_gate/u_icg/ENA;
                          2179 of 40379 endpoints miss, by 480 ns in all
           hold/func/SS:  -0.20063 ns, slice 2 queue entry msg_q[14] to fill[0] (SI);
                          10148 of 75969 endpoints miss, by 553.7 ns in all
           setup/func/FF: -0.31323 ns, same start; hold/func/FF: -0.17432 ns, 17372 endpoints
   PASS  corners      11 of 11 items passed

Its timing audit (``clocks``, ``sdc``, ``constrained``, ``exceptions``) had
not reported when it was stopped for the landing at 04:21.

Against the older top's sign-off, the partition data outputs (-64.8 ps there)
and the shift mode's scan input (-256.0 ps there) now meet; setup at func SS
is 48.6 ps worse at the ring input and hold 28.8 ps better.

Hand-off views
--------------

``make handoff-rcm_top TOP_BUILD=build/rcm_top_rv
TOP_PORT_VIEWS=build/rcm_port/abstract_route`` wrote the GDS, LEF, the
Liberty of each corner (one session a corner), netlist, SPEF and SDC to
``build/handoff/rcm_top``, 13 minutes in all. Each view marks the 64
``crd*_field`` bits, which the partition's views give as constant, with
their constant function.

.. image:: rcm_top_route.png

The picture (``make top-route-picture``) shows the routed top: the eight
partitions as blocks along the south, the crossbar slices and ring stages in
the north strip.
