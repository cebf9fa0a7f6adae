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

Sign-off
--------

``signoff run signoff/rcm_port.toml -j 4`` read the routed partition
(``6_final.odb``, ``6_final.gds``) from 20:02, beside the top's routes. The
checks that had reported by the time of this record:

================  =======  ====================================================
Check             Result   Figure
================  =======  ====================================================
lock              PASS     2 of 2
design            PASS     14 of 14
bench             PASS     14 of 14
structure         PASS     7 of 7, 8 constant outputs and 24 unread inputs listed
coverage          PASS     3 of 3
equiv             PASS     6 of 6, with ``scan_en`` at 0
gatesim           PASS     22 of 22
rtl               PASS     6 of 6, with ``scan_en`` at 0
mutants           PASS     2 of 2; survivors 4, 24 and 108 (tb/README.rst)
placement         PASS     4 of 4
grid              PASS     7 of 7
parasitics        PASS     3 of 3
corners           PASS     11 of 11
macros            PASS     11 of 11
power             PASS     3 of 3
exceptions        PASS     3 of 3
constrained       PASS     19 of 19
sdc               PASS     20 of 20
crossings         PASS     4 of 4; mode ``shift`` not searched
ir                PASS     2 of 2
size              OPEN     114,930 cells without buffers and ties, at most 78,000
slack             OPEN     27 of 36; setup -336.4 ps (SS), hold -56.8 ps (SS)
drc               OPEN     2 of 14 in 92 of 459 windows; 23 wires missing
lvs               OPEN     5 of 7; 355 shorts, 23 wires missing from the GDS
electrical        OPEN     7 of 13; 37 pins over the slew limit at SS
clocks            OPEN     7 of 10; port register skew 71.2 ps, two clock
                           pins at 75.9 ps slew at TT
antenna           N/A      the kit has no antenna rules
frozen, rebuilt   N/A      nothing frozen, no rebuilt view listed
================  =======  ====================================================

The run ended after 2 h 20 min with SIGNOFF FAIL: 21 checks pass, and
``routing`` is OPEN (the route's violations, rerouted tile by tile), ``goals``
passes, ``levels`` and ``faults`` have nothing to judge, and ``record``
fails because ``runs/signoff.csv`` has no row for the partition, which only
a run with ``--record`` writes. The OPEN checks are the
pending rows ``rcm_port:size``, ``slack``, ``drc``, ``lvs``, ``electrical``
and ``clocks``, which were updated to these figures while the run was going,
so the run itself quotes the older texts.

Against the run of the round 3 RTL (run record "rcm_port sign-off run"):
setup -394.7 to -336.4 ps, failing setup endpoints 12,024 to 10,961, slew
misses 698 to 37, traced shorts 1,944 to 355. The worst setup path is still
the queue refill loop:

.. code-block:: text

   fail setup/func/SS: -0.33635 ns, u_queues.staged_order[6]$_DFF_P_/QN to u_queues.refill_low[23]$_DFFE_PP_/D;
        10961 of 33068 endpoints miss
   fail hold/func/FF: -0.053822 ns, u_line_list.line_wr_data[171]$_DFF_P_/QN to u_line_ram.u_mem2/wdata_in[43];
        997 of 33066 endpoints miss
