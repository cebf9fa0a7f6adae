rcm_port routed with the RTL after the freeze
=============================================

The global route of run record "rcm_port rebuilt to global route with a tie
cell a load" (partition RTL of commit de3ce78, queue table buffers removed
before placement, overflow 3,117) was taken through
``flow/rcm_port/detail_route.tcl`` with four rounds of detailed routing
(``PORT_ROUTE_ROUNDS = 4``, commit 776ee1f) on eight threads, then through
``final.tcl`` and the stream-out (``make port-final``). Antenna repair stays
off, since the kit's technology LEF has no antenna rules.

.. image:: rcm_port_post_freeze_route.png

Detailed route
--------------

Pin access took 5 min. The stage took 3 h 01 min with a peak of 46.2 GB,
beside the top's clock tree and placement runs, and part of it in swap:

=======  ==========  ===========
Round    Time        Violations
=======  ==========  ===========
0        35 min      83,498
1        57 min      27,285
2        48 min      25,300
3        32 min      4,096
=======  ==========  ===========

The count still fell fast in the last round, so the cap of four rounds, not
the layout, ended the route. The violations left are mostly M2 and M3
end-of-line keep-out, shorts and spacing:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    128      0     73      0     12      0
   EOL                  0    164      0    159      0     34      0     32      0      2
   Metal Spacing        2    110      0    490      0     25      0     36      0      3
   Short                0    288     25    489      5     93      3     68      1     12
   eolKeepOut           0    939      0    518      0    232      0    129      0      9

Wire length is 1,408,856 um (M3 552,449 um) with 1,935,763 vias, against
1,744,666 um in run record "rcm_port detailed route of round 3". After the
route ``check_antennas`` found no violation and 167,998 filler and decap
cells were placed.

Timing on the extracted route
-----------------------------

The stage extracts the routed wires with the platform's rules and times them
in mode ``flow``:

.. code-block:: text

   slow wns_ps -30.2 tns_ps -432.6 hold_ps -87.1
   fast wns_ps 160.2 tns_ps 0.0 hold_ps -78.5
   -30.2 35 u_drain.xbar_credit_any[4]$_SDFF_PN1_/QN u_queues.refill_low[14]$_DFFE_PP_/D

==============================  ===============  ===============
Figure                          global route     detailed route
==============================  ===============  ===============
setup WNS, slow (ps)            -282.4           -30.2
setup TNS, slow (ps)            -977,587.8       -432.6
hold WNS (ps)                   -61.1 (fast)     -87.1 (slow)
setup skew, clk (ps)            not reported     287.9
cells without fill              151,386          151,386
==============================  ===============  ===============

The routed figure of the stage is 252 ps better than the global route's,
as in run record "rcm_port detailed route of round 3" (-323.2 ps to -85.1
ps), but sign-off reads the same layout at -336.4 ps (below). The stage
extracts once with two corners loaded. The top's final stage reads its SPEF
once for each corner, because a single read annotates only the first corner
(``flow/rcm_top/final.tcl``), so the partition stage's slow figure most likely
lacks the routed wires. This was not traced further, and the stage's routed
slack is not to be used.
