rcm_top ring reset copies and ring_clk feeds
============================================

Build rg of run record "rcm_top ring trials at global route" placed the ring
stages 30 um in from the west edge and 250 um in from the east edge and then
lost the ring to its clock tree: ``ring_clk`` reached the west group 456 ps
after stage 2, and the stage 2 valid took its synchronous reset from the one
ring reset copy next to the west edge, 1,100 um away (-644.9 ps at global
route). A probe of its tree database showed why. The tree builder rooted the
register tree of ``ring_clk`` midway between the groups and reached the five
west flops (stage 1 valid and the reset pipeline) back over the strip through
four long repeaters, and it balanced the stage 1 gate on its own estimate
behind 28 delay buffers.

Changes
-------

Commit 11822e7 holds both changes and the flow around them.

- RTL (review row A14). ``u_rst_ring`` has two copies, one for each stage,
  and ``rcm_ring`` takes one reset a stage. The copies load the same
  synchronizer output, so every cycle at the ports stays as it was.
- Placement. Each copy stands beside its stage and the synchronizer midway
  between them (``global_place.tcl``), so that the ``ring_rst_n`` wire and
  each copy hop span about 550 um.
- Tree (``ring_feeds.tcl``, sourced by ``cts.tcl`` after the gate feeds).
  The mean arrival of stage 2 is the target. Stage 1's gate, the stage 1
  valid, both copies and the synchronizer are each taken off their net and fed
  by a buffer of their own from the tap of the ``ring_clk`` tree that lands
  them on the target. Where no tap within 150 um is late enough, a chain of
  BUFx4 is built from the latest one. Buffers left without a load are removed.
- Scan. The first tree of build rr stitched chain 167 (``reg_clk``) to end on
  ``u_reg_split/u_ack_sync/sync_stage1[7]``, which the top's scan shift
  check reported (``SCAN FAIL chain 167: ends on the synchronizer stage``).
  The old fix swapped only the last two flops, and the splitter's eight
  first stages sit side by side. ``stitch.tcl`` now moves the last flop that
  is not a first stage to the end of the chain.

Results
-------

Build rr is the RTL and flow of 11822e7, synthesized and placed from the
start on eight threads with the ring's hop nets on M4 to M7
(``TOP_GRT_RING_LAYERS=1``). Its first tree set the feeds on the platform's
M5 estimate for clock wires and its second on the M6 estimate. Build rt is
the placement of rr with the return branch of the next section (commit
39f6d04, four threads). Figures are the stages' own, slow corner, mode
``flow``.

==========================  =========  ===========  ===========  ===========
figure                      rg         rr, first    rr           rt
                                       tree
==========================  =========  ===========  ===========  ===========
setup WNS, global route     -644.9     -677.9       -676.0       -671.8
ring input (ps)             -315.5     -35.4        -64.6        +37.8
ring stage to stage (ps)    -348.7     -154.6       -121.6       -126.0
ring output (ps)            +294.7     -56.7        -59.7        -100.2
stage hop clocks (ps)       n/r        896.8,       837.2,       932.0,
                                       790.7, 8.8   799.5, 8.8   864.8, 52.1
worst ``clk`` path (ps)     -348.1     -453.0       -379.1       -399.4
hold WNS (ps)               -188.1     -71.8        -81.3        -60.7
hold TNS (ns)               -43.3      -0.8         -1.5         -9.9
overflow                    2,366      2,926        2,869        2,761
==========================  =========  ===========  ===========  ===========

The stage hop clocks are the launch clock at stage 1 (late, with the 5%
derate), the capture clock at stage 2 (early) and the reconvergence credit,
from the global route report's worst stage hop path. Placed, rr reads -90.6
ps on the stage hop, +251.2 ps on the ring input and +16.9 ps on the ring
output, and a slice's own logic -27.5 ps. The ``ring_rst_n`` wire into the
midway synchronizer meets its 833 ps bound with 351.6 ps to spare.

After the first tree the ring groups land within 27 ps of each other on the
tree stage's estimate: stage 1 886.9 to 889.3 ps, stage 2 887.0 to 913.9 ps,
the copies and the synchronizer 889.0 to 906.3 ps. They stay balanced at
global route. Backed out of the derate, the first tree gives about 854 ps at
stage 1 and 832 ps at stage 2, the second 797 and 842 ps, and rt 888 and
910 ps. In rr the two stages share only the first repeater after the pin (8.8 ps of
reconvergence credit), in rt the trunk up to midway (52.1 ps), so the clock
cost of the hop (launch less capture less credit) falls from 28.9 ps to 15.1
ps. The worst hop of rt is a data bit whose repeaters are slower than those
of rr's worst (the valid), and its WNS is about the same. The ring output
loses 40 ps in rt, because stage 2 arrives about 68 ps later there. The
remaining misses of the hop and the output are in the wire: 11 repeaters
of about 70 ps each over 1,130 um.

A probe that read the guide file back into a fresh session and estimated
from it gave about half of these clock latencies (stage 2 at about 457 ps)
and suggested that the west group ran 278 to 366 ps late. The stages' own
reports, which estimate from the routes in memory, do not bear that out, and
the probe's figures are not used. The second tree's M6 estimate came from
it.

The setup WNS at global route is the ``scan_en`` bound of mode ``flow``
(10 ns), which repair_design reaches through a chain of about 130 buffers
across the strip. Sign-off holds ``scan_en`` by case analysis in both modes,
so that path is not in its timing, but the chain is a weakness of the flow.
The worst ``clk`` path is the core reset copy of port 2 into
``u_port2/rst_n`` (445 ps slew at the pin).

Return branch
-------------

In rt the west group hangs on a branch that leaves the ``ring_clk`` trunk at
the tap nearest to midway (``clknet_0_ring_clk_regs``, 595.6 um) and runs
back west through six BUFx12f, with a short chain at its end. Both halves
are then mostly wire of the same length, and the trunk up to midway is
common to both stages. The feeds' misses on the tree estimate were -3.1 to
+28.5 ps.

Global route options
--------------------

The same tree database (rr, first tree) was routed three ways on four
threads.

====================================  =========  =========  =========  =========
figure                                M4 to M7   M5 to M7   none
====================================  =========  =========  =========  =========
ring input (ps)                       -35.4      -39.9      -74.2
ring stage to stage (ps)              -154.6     -163.9     -410.6
ring output (ps)                      -56.7      -6.5       -37.1
hold WNS (ps)                         -71.8      -74.4      -82.5
overflow                              2,926      257,425    252
====================================  =========  =========  =========  =========

With the hop nets on M5 to M7 (``TOP_GRT_RING_RANGE=M5-M7``) M6 alone
overflows by 256,896. Left to the router, the hop nets take M2 and the stage
hop misses by -410.6 ps. The overflow on M4 lies in the slice groups, where
every horizontal layer of the strip is shared with the slice logic, and the
513 ring bits must cross them. Build rr was routed with M4 to M7.

Detailed route of build rr
--------------------------

Build rr (second tree, hop nets on M4 to M7, 2,869 overflow) was taken into
detailed routing on eight threads with four rounds. The rounds left 105,652,
34,723 and 34,917 violations (66, 66 and 38 minutes), so the third round
gained nothing, and the route was stopped there without a database. The top of
run record "rcm_top routed on the views of the routed partition", whose global
route overflowed by 135, had 16,465 and 14,738 after the same rounds.

End-of-line keep-out (M4 7,025, M2 6,279, M3 2,192) and shorts (M2 2,316, M4
1,958) hold most of the third round's count:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1149      0    967      0    180      0    109      0
   EOL                  0   1551      0    626      0   1475      0    170      0    102      0     10
   Metal Spacing        5    665      0   2194      0    784      0    118      0     92      0     10
   Short                0   2316    142    876     33   1958     18    220     11    279      4      9
   eolKeepOut           0   6279      0   2192      0   7025      0    921      0    546      0     30

The overflow of the ring's hop nets on the clock layers is therefore not
routable as it stands. The global route's congestion map put it in slice 1
(x 400 to 475 um) and where stage 2's region (x 1,138 to 1,152 um) overlapped
slice 2's (from x 1,128.5 um).

Build rs (commit 77515ae, six threads) keeps stage 2 clear of slice 2's
region, 2 um west of it (stage 2 at x 1,119.5 um, 283 um in from the east
edge), with the return branch. Placed it reads -70.0 ps (the stage hop),
and at global route the ring input -18.6 ps, the stage hop -65.5 ps, the
ring output -24.3 ps and hold -49.0 ps (TNS -3.9 ns), the best ring of these
builds. The overflow did not fall (2,983, M4 2,414): the east hot spot moved
to the north-east corner, next to slice 3 and the ``ring_out_`` pins, and
the one in slice 1 stayed. The ring synchronizer's feed missed by -135 ps on
the tree estimate in rs, which the synchronizer's two 550 um hops absorb.
Build rs was not routed.

Checks
------

- ``make bench-top``: every run passes with the two reset copies.
- ``signoff run signoff/rcm_top.toml --only design,bench,mutants,coverage``:
  design, bench, coverage and mutants pass (survivors 91, 92 and 96 as
  before).
- ``make check-scan-top`` on the second tree database: 40 chains, 35,666
  flops, SCAN PASS.

Not run: equivalence and gate-level simulation of the new netlist, which need
the final database, and the four-state reset check (it runs on the
partition). Build rt was not routed.

.. image:: rcm_top_ring_feeds.png
   :width: 100%

Placement of build rr after the tree: ring stage 1 next to the west edge,
stage 2 250 um in from the east edge, crossbar inputs and slices by colour.
Generated by ``flow/rcm_top/picture.tcl`` and ``picture.py`` from
build/rcm_top_rr/4_1_cts.odb of the first tree.
