rcm_top clock gates and partition pins fed by arrival
=====================================================

The top's tree left hold repair at its buffer cap (15,452 hold buffers,
RSZ-0060) with -166.0 ps of hold after repair, in run record "rcm_top rebuilt
to a detailed route with the interface latency of the partition". This
record follows the cause through the tree of that run and the feeds that
``flow/rcm_top/gate_feeds.tcl`` now adds after the tree builder. All figures
are from ``flow/rcm_top/cts.tcl`` on the placed top of that run (frozen top
RTL 10b19e4, partition views of the partition with its tree), at 943 ps in
mode ``flow``, with placement estimates for the wires.

The tree as built
-----------------

The tree builder splits ``clk`` into a macro tree, which holds the eight
partition pins and the 264 clock gates of ``clk``, and a register tree of
the 4,350 ungated flops. It builds the gated trees below each gate
afterwards, two buffer levels under 112 to 119 flops. A probe of the built
tree read the clock pin of every gate and the mean arrival of its flops at the
slow corner:

=====================================  =====================
Group                                  Arrival (ps)
=====================================  =====================
ungated flops                          1,493 to 1,566, mean 1,518
gate clock pins                        1,360 to 1,472
gated flops, mean of each group        1,489 to 1,605
latency below a gate                   102 to 143
partition pins                         923 to 962
=====================================  =====================

The gates were not late as a whole. The builder allowed for their latency,
and the spread comes from the macro tree's arrivals at the gates. A trace
from two flops back to the port showed where the hold goes. The register tree
has the builder's delay chain of 28 buffers at its root (240 to 908 ps),
shared by every ungated flop, and its own H-tree below 940 ps. The macro tree
leaves the port's repeaters at about 240 ps. A path between flops below two
gates, or between a gated and an ungated flop, therefore shares only those
240 ps, and clock reconvergence credits 24 ps of the 10% derate spread on a
1.5 ns tree:

.. code-block:: text

   u_xbar/u_slice0/gen_port[3].u_request_queue/gen_entry[3].msg_q[10]  launch 1342.6
   u_xbar/u_slice0/gen_port[0].u_request_queue/gen_entry[1].msg_q[111]/SI  capture 1572.3
   -23.8  clock reconvergence pessimism
   -138.3 slack (VIOLATED)

Feeds
-----

``gate_feeds.tcl`` runs after ``clock_tree_synthesis``. It measures each
gate's latency to its flops, takes its clock pin off the macro tree and puts
it on a BUFx4 of its own, fed from the net of the ``clk`` tree whose arrival
lands the gate's flops on the ungated flops' mean. The partition pins get the
same, with the view's interface latency in place of the gate's. Buffers of
the macro tree left without a load are removed, and a second pass moves each
feed by the miss that it measures.

The first version took the nearest feed of either tree within 15 ps of the
wanted arrival:

=================================  ================  ================
Figure, after repair               without feeds     with feeds
=================================  ================  ================
setup WNS (ps)                     -406.5            -406.5
hold WNS (ps)                      -166.0            -138.3
hold TNS (ns)                      -537.0            -526.9
arrival of the clk flops (ps)      1,468 to 1,610    1,496 to 1,579
partition pins against the mean    -69 to -30        -9 to +60
hold buffers                       15,452 (cap)      15,466 (cap)
=================================  ================  ================

The spread fell, but hold changed little, because most gates still took a
feed on the macro tree and shared 240 ps with the ungated flops. Taking the
register tree alone for the gates fed far gates over long wires, and the
first pass missed by up to 1.1 ns, so that trial was stopped. The flow now
gives a gate a feed on the register tree where one lies within 120 um, and
the nearest feed of either tree otherwise, and moves feeds in up to four
passes.

On the top of the current RTL
-----------------------------

The top was then synthesized and placed again with the top RTL after the
freeze (commit 412ae45 and later), and the tree built with these feeds
(commit 19b0ff7, views of the partition with its tree from placement on).
The passes moved 211, 120, 86 and 16 feeds and left the gate groups and
partitions between -44.1 and +51.7 ps of the ungated flops' mean (u_port0
+51.7 ps). One pass had left -14.5 to +107.5 ps. Hold repair is now allowed
12% of the cells as buffers:

=================================  ==================  ==================
Figure                             one pass, cap 8%    four passes, 12%
=================================  ==================  ==================
setup WNS after the tree (ps)      -408.3              -408.3
hold WNS after the tree (ps)       -220.3              -212.4
hold TNS after the tree (ns)       -799.3              -955.7
setup WNS after repair (ps)        -403.7              -403.7
hold WNS after repair (ps)         -199.3              -187.0
hold TNS after repair (ns)         -590.3              -647.1
hold buffers                       15,528 (cap)        23,292 (cap)
clk flops after repair (ps)        1,487 to 1,632      1,474 to 1,617
=================================  ==================  ==================

The worst hold path is still a shift path between a gated and an ungated
flop of one crossbar queue with 22 ps of reconvergence credit, and the spread
of the whole clk flop population is still about 140 ps. Hold repair reaches
its cap in both runs. The feeds balance the partition pins and the gate
groups, but the hold that remains is the derate on the 1.2 to 1.3 ns of tree
that two flops do not share. Shortening that part (a common trunk of delay
for the top's registers, with the partitions tapped ahead of it) is the next
step for the tree and was not tried.

The placement of this run read the views of the partition with its tree
with ideal clocks, so its placed figures (-217.0 ps at ``data7_ready``,
where the view's 536.7 ps clock tree path counts against an ideal top) are
not comparable with run record "rcm_top rebuilt to a detailed route with the
interface latency of the partition".

With the views of the routed partition
--------------------------------------

The routed partition of run record "rcm_port routed with the RTL after the
freeze" has its interface registers at a mean of 340.7 ps at the slow corner
(203.6 ps fast), where the views of the older partition with its tree gave
536.7 ps. The tree and global route were therefore built again from the same
placed top with the views of the routed partition (``make top-grt
TOP_PORT_VIEWS=build/rcm_port/abstract_route``, build folder of its own):

.. code-block:: text

   gate_feeds: misses after the passes -41.9 to 46.0 ps
   cts: after repair
   worst slack max -403.7
   worst slack min -172.5
   tns min -456241.7
   flops of clk: 34490, arrival 1244.2 to 1391.3 ps, mean 1288.4 ps

=================================  ==================  ==================
Figure                             views with tree     routed views
=================================  ==================  ==================
partition latency in the view      536.7               340.7
pins against the mean, tree (ps)   -5 to +40           -52 to +13
setup WNS after repair (ps)        -403.7              -403.7
hold WNS after repair (ps)         -187.0              -172.5
hold TNS after repair (ns)         -647.1              -456.2
global route overflow              170                 135
setup WNS at global route (ps)     -432.4              -472.9
hold WNS at global route (ps)      -227.9              -227.3
=================================  ==================  ==================

The worst setup path in both is ``ring_in_valid`` into the ring stage 1
clock gate.

Its detailed route was started (two rounds) and stopped after the first
round (75,467 violations), before it wrote a database, so the top has no
routed database on the routed partition's views yet.
