rcm_top rebuilt to a detailed route with the interface latency of the partition
===============================================================================

The top was built again from an empty build folder with the frozen RTL
(commit 10b19e4) and the flow of commit 71dee0f: synthesis, floorplan,
placement, the clock tree, global route, one round of detailed routing,
fill, the final database and the GDS (``make top-route TOP_ROUTE_ROUNDS=1
TOP_EMPTY_PARTITION=1``). The partition views are those of run
record "rcm_port rebuilt to global route with a tie cell a load": the views of
the placed partition for floorplan and placement, and the views of the
partition with its tree (``4_1_cts.odb``) from the clock tree on. No
partition GDS exists in this run, so the top's GDS has every ``rcm_port``
cell empty (``TOP_EMPTY_PARTITION=1``). Timing is read in mode ``flow`` at
943 ps, setup at the slow corner and hold as the worse of the two corners.
The partitions are timing views, so every figure is an estimate.

Tree balance at the partition pins
----------------------------------

The tree builder places each partition ``clk`` pin ahead of the top's flops
by the view's maximum clock tree path. In the views of the partition with its
tree, that maximum is set by the register files' clock pins (573.8 ps at the
slow corner), while the 668 registers that the partition's data ports reach
have a mean arrival of 536.7 ps. The abstract stage now writes that mean
beside each view, and the top's run-time copy of the view takes it as the
clock tree path (``flow/rcm_port/abstract.tcl``, ``flow/rcm_top/port_views.py``):

.. code-block:: text

   cts: partition insertion delay 536.70000 ps from .../views/rcm_port_slow.lib
   cts: after repair
   flops of clk: 34454, arrival 1468.4 to 1609.9 ps, mean 1528.3 ps
   u_port0/clk arrival 922.8 ps, view latency 536.7 ps, -68.9 ps against the flop mean
   u_port2/clk arrival 962.0 ps, view latency 536.7 ps, -29.6 ps against the flop mean

The pins still sit 30 to 69 ps ahead of the flop mean, as in the last run
(46 to 88 ps). The worst hold path from a partition output into a crossbar
input register is -143.9 ps after the tree, against -160.3 ps at global route
in run record "rcm_top with the crossbar relay stages, clock tree to GDS".

Results
-------

=========================================  ==================  ==================
Figure                                     rcm_top_relay       this run
=========================================  ==================  ==================
WNS after placement repair                 -152.5              -152.5
WNS after the tree                         -411.2              -439.0
hold after the tree                        n/a                 -194.2
hold endpoints after the tree              33,658              33,138
WNS after repair                           -406.5              -406.5
hold after repair                          -206.0              -166.0
hold buffers (RSZ-0060)                    15,447              15,452
clk flops, min to max (ps)                 1,330.4 to 1,468.5  1,468.4 to 1,609.9
global route overflow                      64                  65
WNS and hold at global route               -524.8, -230.6      -441.6, -191.1
=========================================  ==================  ==================

Global route took 8 minutes on ten threads:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3804203       1605383           42.20%             3 /  0 / 32
   M3             5504695       1262071           22.93%             0 /  0 /  0
   M4             4616866       2234236           48.39%             2 /  0 / 26
   M5             4514802        927966           20.55%             0 /  0 /  0
   M6             3469317       1528619           44.06%             1 /  0 /  7
   M7             3235269         28909            0.89%             0 /  0 /  0
   Total         25145152       7587184           30.17%             6 /  0 / 65

The worst setup path is unchanged, ``ring_in_valid`` into the enable of the
ring stage 1 clock gate (-406.5 ps after repair).

Hold and the gated branches
---------------------------

The worst hold path after repair is a shift path between two entries of one
crossbar queue, 267 ps apart in clock arrival although they stand side by
side. Traced with ``report_checks -format full_clock_expanded`` at the slow
corner:

- the launching flop ``read_ptr[1]`` is on the builder's register tree
  (``clk_regs``). It leaves the clock net after the four repeaters behind the
  port (201.8 ps), passes 28 delay buffers of 21 ps to the register tree's
  root (826.8 ps), which hold the registers back by the partitions' insertion
  delay, and reaches the flop at 1,410.4 ps through 16 more BUFx12;
- the capturing flop ``msg_q[3]`` is below the entry's clock gate. The gate's
  clock pin is a sink of the other tree (``clk``), that of the partition pins,
  reached through 26 delay buffers of 23.3 ps and four more near the leaf, at
  1,575.8 ps. Three buffer levels below the gate bring the flop to 1,716.2 ps.

The two trees share only the repeaters behind the port, so clock reconvergence pessimism removes
28.1 ps, and the 5% OCV acts on about 1.4 ns of tree that the two flops do not
share. The builder balances a gate's clock pin like a flop and does not count
the levels below the gate. A tree built with ``-balance_levels`` gave the same
figures after the tree (-439.0 ps, hold -194.2 ps, flops 1,473.9 to 1,615.3
ps) and was not taken further.

Detailed route, fill and GDS
----------------------------

``detailed_route`` with one round (``TOP_ROUTE_ROUNDS=1``) on eleven threads,
beside a clean-clone CI run and two other flow runs for most of the time. Pin
access took 9 minutes and the round 49 minutes (peak 22.2 GB), against
31 minutes and 1 h 34 min in the last run, and left 54,300 violations
against 70,267:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    804      0    523      0    482      0     17      0
   EOL                  0   3861      0    770      0    808      0     30      0     29      0      0
   Metal Spacing        8   1713      0   3061      0   1627      0     35      0     55      0      0
   Recheck             23   7860      0   5715      0   2230      0    671      0    152      0      9
   Short                0   6653    284   1745     69   2850     68    341     59   1197      8      2
   eolKeepOut           0  19653      0   2717      0   4216      0    177      0    438      0      0

The fill step stopped at first on ``[ERROR DPL-0050] No fillers found for
RVTN``, since it listed only LVT fillers while the rows also hold RVT cells.
Fill is now a stage of its own (``flow/rcm_top/fill.tcl``), which places both
kinds, and the routed database did not have to be built again. It placed
492,731 fillers. The final stage extracted the top with the kit's RC rules
and read the SPEF at both corners:

.. code-block:: text

   worst slack max -525.3
   tns max -505637.3
   worst slack min -214.5
   tns min -614433.8

The wires still short, so these figures are estimates. The GDS was streamed
with every ``rcm_port`` cell empty (``reports/gds.txt``), since the partition
has no GDS in this run.

.. image:: rcm_top_route.png

Sign-off, partial
-----------------

``signoff run signoff/rcm_top.toml -D port_views=build/rcm_port/abstract_cts
--only timing,logic,placement,macros,grid,antenna,power,ir -j 6`` read the
routed top with the views that it was built on. The routing, drc and lvs
checks were left out, since the route is not clean and the partition has no
GDS. Results as reported:

.. code-block:: text

   OPEN  size         1 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  crossings    2 of 5 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   7 of 13 items passed
   OPEN  slack        17 of 30 items passed
   PASS  corners      11 of 11 items passed
   N/A   antenna      the kit has no antenna rules

Slack at the slow corner in mode ``func`` is -532.3 ps on ``ring_in_valid``
into the ring stage 1 gate, and hold -214.5 ps on a shift path into a gated
crossbar queue entry, with 10,434 of 75,897 hold endpoints failing. Electrical
lists 725 pins over the 320 ps slew limit at the slow corner, the worst
631.8 ps at a repeater input. Crossings fails where the register handshake and
the constant credit bits meet the partition's pins, since their
synchronizers lie inside the hardened partition. Clocks, sdc, constrained,
exceptions, power and ir had not reported when this record was written.

Not run
-------

A second detailed route round, the partition's GDS, the top's drc, lvs and
routing checks, a whole sign-off run, flat timing and the top's hand-off
views.
