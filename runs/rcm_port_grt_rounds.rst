rcm_port global route with rip-up rounds
========================================

The partition of commit 6891004 (run record "rcm_port with the GO-first
drain, placed and routed") had been globally routed with
``PORT_GRT_ROUNDS = 0``: the router's first pass was kept, with an overflow of
6,892 (M3 4,306, M5 2,449), and four rounds of detailed routing from it left
12,175 violations. The same clock tree database (``4_1_cts.odb``) was routed
again by ``flow/rcm_port/global_route.tcl`` with 30 rip-up rounds allowed, on
four threads in a folder of its own, and the result was taken into the main
build folder for detailed routing (``make port-final PORT_THREADS=10``).
Placement and tree are those of the earlier record, unchanged.

.. image:: rcm_port_grt_rounds_congestion.png

The picture is the router's congestion map after the rip-up rounds.

Global route
------------

The router ended its rounds after the fourth with no overflow left. The
stage, pin access included, took 21 minutes.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              645845        368613           57.07%             0 /  0 /  0
   M3             1581599        999199           63.18%             0 /  0 /  0
   M4             1045853        455871           43.59%             0 /  0 /  0
   M5             1180571        530806           44.96%             0 /  0 /  0
   M6              796860        117921           14.80%             0 /  0 /  0
   Total          5250728       2472410           47.09%             0 /  0 /  0

=========================  ================  ================
Figure                     first pass only   30 rounds allowed
=========================  ================  ================
overflow                   6,892             0
WNS slow (ps)              -176.1            -174.9
TNS slow (ns)              -503.1            -525.7
hold slow / fast (ps)      -8.6 / -14.7      -19.8 / -22.1
wire length (um)           n/a               1,705,301
=========================  ================  ================

Timing is read in mode ``flow`` on the global routes
(``reports/5_1_grt_timing.txt``). The earlier note that the rip-up rounds ran
45 minutes without an end was made on a global route of the round 3 RTL with
an overflow of 39,472.

Detailed route
--------------

=======  ==========  ===========  ===========================
Round    Time        Violations   Same round, first pass only
=======  ==========  ===========  ===========================
0        1 h 6 min   77,368       88,615
1        56 min      23,823       37,001
2        31 min      22,453       33,738
3        31 min      1,611        12,175
=======  ==========  ===========  ===========================

Round 0 times include nothing of pin access. The whole stage took 3 h 12 min
on ten threads with a peak of 44.6 GB (the first-pass route: 2 h 51 min on 11
threads, 47.5 GB). The router's report (``reports/5_2_route_drc.rpt``) lists
end-of-line keep-out 776, metal spacing 339, shorts 299, end-of-line spacing
126, cut spacing 45, cut shorts 11 and 15 to recheck. Fill, the final
database and the GDS were written.

The stage was meant to run twelve rounds; the flow's variable file had not
been rewritten after ``config.mk`` changed, so it ran the four of the earlier
setting, which ``config.mk`` now states.

.. image:: rcm_port_grt_rounds_route.png

Not run
-------

``make handoff-rcm_port`` wrote the three corner views, the SPEF and the
func and shift SDCs from this route (``build/handoff/rcm_port``). Its LEF
differs from that of the earlier route in one obstruction layer, whose
rectangle reaches x = 163.043 um where it reached 162.54 um; the cause was
not looked into, and the top's tree was built on the earlier LEF. No
sign-off check and no
extraction-based timing report were made from it. The top's clock tree was built on the views of the
earlier route (the top's LEF is the same); its global route with 30 rip-up
rounds had not ended after more than four hours beside the partition's
detailed route, with the machine in swap, and was stopped.
