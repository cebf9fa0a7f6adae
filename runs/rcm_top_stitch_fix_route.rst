rcm_top routed with the restitch fix
====================================

The routed top of run record "rcm_top routed with the ring reset copies"
(build ro) failed equivalence on two bits that the tree stage's restitch had
broken. Commit cb7eea8 fixed ``chain_tail`` in ``stitch.tcl``, and the tree
stage was run again from the placement of build rs (build rf). This record
takes build rf through global and detailed routing, with the ring's hop nets
on the clock layers, to fill, GDS and sign-off. The first detailed route
reached 589 violations after twelve rounds but did not write its database
(section Lost database). The second, from the same global route, reached the
same 589 and was written.

Global route
------------

The hop nets of the ring took the clock layers (M4 to M7) with the default
share held back on every layer, as in builds rs and rr. Build rr, routed
that way, had matched build ro round for round through its first three
rounds, so the detailed router was expected to take the overflow on M4.
The stages ran on commit 2ddc052 with ``TOP_GRT_RING_LAYERS=1`` and
``TOP_ROUTE_ROUNDS=12``, which commit 864240a made the defaults of
``grt.tcl`` and ``route.tcl`` (``TOP_GRT_RING_LAYERS=0`` leaves the hop nets
to the router).

=============================  ==========  ==========
figure                         rs          rf
=============================  ==========  ==========
overflow                       2,983       2,854
ring input (ps)                -18.6       -15.5
stage hop (ps)                 -65.5       -66.3
ring output (ps)               -24.3       -41.4
hold WNS (ps)                  -49.0       -50.9
=============================  ==========  ==========

Figures are from ``reports/grt.rpt`` (slow corner, mode ``flow``). The
overflow is 2,142 on M4, 331 on M6, 208 on M5 and 160 on M2. The worst path
of mode ``flow`` is the ``scan_en`` bound of 10 ns (-564.5 ps), which
sign-off does not time. The worst ``clk`` path is the core reset copy of
port 7 into ``u_port7/rst_n`` (-247.0 ps), launched at 1,341.8 ps and
captured at the partition's pin at 827.9 ps.

The same database timed in mode ``func`` (a script of its own, not
committed, on the global routes) read -24.9 ps of setup over 53 endpoints,
all in the crossbar slices (``head_ready`` and the order counters into the
lane registers). Equivalence (6 of 6) and gate-level simulation (20 of 20)
passed on this database (``signoff run --only equiv,gatesim`` with
``-D top_build`` on a folder whose ``results/6_final.odb`` is
``5_1_grt.odb``).

Detailed route
--------------

.. code-block:: text

   make top-route TOP_BUILD=build/rcm_top_rf TOP_PORT_VIEWS=build/rcm_port/abstract_route \
     TOP_THREADS=8 TOP_ROUTE_ROUNDS=12 -o build/rcm_top_rf/4_1_cts.odb -o build/rcm_top_rf/5_1_grt.odb

The first run used eight threads on commit 2ddc052. The second used twelve
(``TOP_THREADS=12``) on commit 2a2b649, whose route script differs only in
its comments and default round count, and it gave the same count in every
round.

=======  ===========  ==============  ===============
Round    violations   eight threads   twelve threads
=======  ===========  ==============  ===============
0        100,866      1 h 7 min       50 min
1        32,608       1 h 21 min      1 h 2 min
2        32,646       50 min          36 min
3        5,518        27 min          22 min
4        3,141        7 min 34 s      8 min 0 s
5        2,443        6 min 9 s       5 min 16 s
6        1,882        4 min 49 s      4 min 21 s
7        1,333        4 min 23 s      3 min 37 s
8        1,266        5 min 0 s       4 min 45 s
9        1,111        7 min 3 s       6 min 32 s
10       727          9 min 29 s      6 min 31 s
11       589          14 min 28 s     10 min 23 s
=======  ===========  ==============  ===============

The stage took 4 h 45 min on eight threads with a peak of 26.9 GB, and 3 h
41 min on twelve with a peak of 29.7 GB. The rounds
followed build ro closely (100,456, 34,809, 34,018 and 5,757 for the first
four, 416 after twelve), so the 2,854 of overflow on the clock layers cost
the detailed router little more than the 433 of build ro. Round 2 gained
nothing in both builds and round 3 took the count down by 83%. The
violations left (route.log):

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0     22      0     17      0      1      0
   EOL                 27      0     12      0     17      0      5      0      1
   Metal Spacing       15      0     41      0      7      0      4      0      0
   Recheck             18      0     14      0      9      0      3      0      0
   Short               69      2     22      1     24      0      3      0      1
   eolKeepOut          99      0     36      0     95      0     21      0      3

Wire: 4.53 m (M2 0.88, M3 0.73, M4 1.30, M5 0.53, M6 0.98, M7 0.12 m). The
ring's hop nets took about 0.13 m off M2 and M4, and M6 and M7 carry 0.18 m more than in
build ro.

Lost database
-------------

The route did not write its database. ``route.tcl`` was edited during the run
(commit 864240a, two comment lines and the default round count), and OpenROAD
reads its command file as it runs rather than whole, so once
``detailed_route`` returned, the next command was read from the old offset:

.. code-block:: text

   [INFO DRT-0180] Post processing.
   Error: route.tcl, 20 invalid command name "route_end_iter"

The stage's make rule then removed ``5_2_route.odb``. A four-line script
showed the same behaviour, and a wrapper that sources the stage script,
which Tcl reads whole before running it, did not. Every top stage now runs
through such a wrapper (``top_stage`` in ``flow/rcm_top/top.mk``), and
since commit f6adb85 every OpenROAD run of the partition too (``port_run``
in ``flow/rcm_port/port.mk``).

Sign-off of the routed database
-------------------------------

The second route went on through fill (493,830 filler cells, no antenna
violation) and the final stage to the GDS with the partition merged, in 9
minutes. Sign-off timing ran on the routed database before fill, from a
folder whose ``results/6_final.odb`` is ``5_2_route.odb``:

.. code-block:: text

   signoff run signoff/rcm_top.toml --only equiv,gatesim,size,slack,electrical -j 5 \
     -D top_build=build/rcm_top_rf_so -D port_views=build/rcm_port/abstract_route \
     --out build/signoff/rcm_top_rf

Equivalence (6 of 6) and gate-level simulation (20 of 20) pass. Slack and
electrical stay open. The earlier column is the routed top of run record
"rcm_top sign-off" (four route rounds, 1,175 violations, before the ring
change).

=================================  ============================  ======================
sign-off item                      rf                            earlier routed top
=================================  ============================  ======================
setup, func SS                     -368.2 ps (2,205 of 40,379)   -568.9 ps (2,179)
setup, func TT                     -150.0 ps (419)
setup, func FF                     -16.1 ps (2)
output setup, func SS              -114.6 ps (478 of 5,898)
hold, func FF                      -57.5 ps (1,478 of 75,970)    -200.6 ps (10,148)
hold, func SS                      -38.1 ps (33)
output hold, func FF               -11.0 ps (483 of 6,066)
setup, shift SS                    -507.2 ps (1 endpoint)
slew over 320 ps, SS / TT / FF     587 / 199 / 193 pins          438 / 121 / 118
capacitance                        pass                          pass
=================================  ============================  ======================

The worst setup path is the ring's hop from stage 1 to stage 2
(``timing/func/SS/setup.rpt``):

.. code-block:: text

   1.0459 ^ u_ring/u_stage1/out_data[416]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   1.1287 v u_ring/u_stage1/out_data[416]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   1.2642 ^ wire16608/Y (BUFx12f_ASAP7_75t_R)
   ...        nine more BUFx12f repeaters, 75 to 117 ps each
   2.1122 ^ u_ring/u_stage2/out_data[416]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   1.7528 ^ u_ring/u_stage2/out_data[416]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  -0.3681   slack (VIOLATED)

The path from the stage 1 register's output to stage 2 takes 983.5 ps, more than the
833 ps period of ``ring_clk`` on its own, where global route estimated the
hop at -66.3 ps. Stage 1 is also clocked 126.1 ps after stage 2 (1,045.9
against 919.8 ps), through the return feed and the stage 1 clock gate. The
ring output misses by -114.6 ps in the same repeated wire. The hop's nets
kept the clock layers that global route gave them: each repeater drives
about 96 um of M6, with 0 to 57 um of M7 on some, and a few um of lower
layers at the pins (wire lengths read from ``5_2_route.odb`` for
``wire16600`` to ``wire16609``). Two stages of the ring across the die do
not meet the ring's period with routed wires (review row A13).

The worst ``clk`` path, -334.8 ps, runs from a slice 2 request queue's read
pointer into a lane register of the same slice. Its data takes 884.7 ps
from the register's output, and
the lane register behind ``gen_lane[0].u_gate`` is clocked at 1,174.7 ps,
281.9 ps before the queue's register at 1,456.6 ps. The gate feeds of the
tree stage placed the gated lanes on the estimated mean arrival of the
ungated flops (1,306.3 ps after repair), and with routed clock wires the
ungated tree came out later. On the global routes this family read -24.9
ps.

Hold misses by -57.5 ps at FF from ``hdr1_ready[0]`` into the slice 1
ready register, on 1,478 endpoints, against -200.6 ps on 10,148 before. In
mode shift one path misses, ``scan_in[88]`` into ``u_port5/scan_in[8]``
(-507.2 ps). The slew misses are at repeater inputs on long wires (worst
``wire39155/A``, 672.7 ps at SS), where no repair ran after the route.

Layout checks
-------------

The layout checks ran on the final database and its GDS:

.. code-block:: text

   signoff run signoff/rcm_top.toml --only lvs,routing,drc -j 3 -D top_build=build/rcm_top_rf \
     -D port_views=build/rcm_port/abstract_route --out build/signoff/rcm_top_rf_phys

The traced GDS holds 150 shorts (195 on the routed top of four rounds), the
first of them in the crossbar slices, where most of the router's 589
violations lie:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 1803 s
           fail shorts: 150 shorts: VSS to u_xbar/u_slice1/_2780_, net15791 to
           u_xbar/gen_route[7].gen_slice[0].gen_relay.u_relay/net24800, ...

The drc and routing checks of the same run were stopped after 1 h 30 min,
unfinished, so that the database and records could be committed: drc had
written 96 of its 1,016 windows, on one process. They give no figure for
build rf, and the rows of the earlier routed top (224 drc markers, 1,105
routing markers) stand in ``signoff/pending``.

Post-route ECO trial
--------------------

``eco.tcl`` (``TOP_ECO=1``) now repairs slew, then setup with a cap of 200
iterations, then hold, on the route's own extraction (``5_2_route.spef``,
both corners), and only resizes cells and adds buffers, since swapped pins
and cloned or removed gates would change the connections of routed cells.
Resized cells are legalized with the new ones, and the nets of both are
routed again. Its own timing in mode ``flow`` read the same setup as
sign-off before any repair (``reports/eco.rpt``):

.. code-block:: text

   eco before setup  -368.1 ps, TNS    -432.5 ns; hold   -63.7 ps, TNS    -25.1 ns, 1984 hold endpoints
   eco design setup  -368.1 ps, TNS    -429.9 ns; hold   -63.7 ps, TNS    -25.1 ns, 1984 hold endpoints
   eco setup  setup  -288.7 ps, TNS    -411.8 ns; hold   -63.7 ps, TNS    -25.1 ns, 1984 hold endpoints
   eco hold   setup  -288.7 ps, TNS    -411.8 ns; hold   -45.6 ps, TNS    -13.1 ns, 576 hold endpoints
   eco: 1813 cells resized
   eco: 180271 cells kept, 9170 nets routed again

The slew repair found 609 violations, resized 66 cells and added 450
buffers. Setup repair resized 1,763 cells (1,727 of them to a faster
threshold voltage) and could not buffer the ring stage 1 outputs
(RSZ-0075). Hold repair added 2,464 buffers and left 576 endpoints
(RSZ-0064). The detailed route of the 9,170 nets then worked over the whole
die: after pin access (8 min 20 s) its first round had reached 20% with
10,140 violations in 6 min 50 s, at 28.8 GB, beside the sign-off layout
checks at 13.8 GB, and it was stopped to keep the machine's memory for
those checks. Its database was not written.

Not run
-------

The ECO's route, and sign-off of any ECO database. The drc and routing
checks of build rf did not finish, and the timing audit, ir and the other
checks outside the runs above were not run on it.
Flat timing across the hierarchy (``make flat-timing FLAT_FROM=flow``) was
started on build rf and stopped in its first corner, at 31.4 GB, to keep the
machine's memory for the layout checks.
The partition under the top is still the routed partition of the RTL before
the queue read of review row A15.
