rcm_port rebuilt to global route with a tie cell a load
========================================================

The partition was built again from an empty build folder, from the frozen
RTL (commit 10b19e4) through synthesis, scan, floorplan, placement, the
clock tree and global routing, with the flow of commit 957bb80. The one
change to the stages is in global placement: after the port buffers,
``repair_tie_fanout`` gives each constant load a tie cell of its own, placed
next to it. Before, synthesis left one TIELO cell for the whole partition,
and in the sign-off run of the routed partition (run record "rcm_port
sign-off") it drove the eight constant ``crd_field`` output buffers with a
3.39 ns slew. Detailed routing was not run, because the global route still
overflows (below). Timing is read in mode ``flow`` with 5% OCV, setup at the
slow corner and hold at both. The register files have a typical view only,
so every figure is an estimate.

.. image:: rcm_port_rebuild.png

The picture is the router's congestion map after global routing.

Ties
----

.. code-block:: text

   [INFO RSZ-0042] Inserted 76 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 1024 tie TIEHIx1_ASAP7_75t_L instances.

On the global-route database, with placement parasitics, the slow corner
has six pins over the 320 ps slew limit, the worst at 422.9 ps on the enable
of one write-queue slot gate. No ``crd_field`` pin is among them. The
routed figure waits for a detailed route.

Results
-------

=================================  ==================  ==================
Figure                             rcm_port_round3     this run
=================================  ==================  ==================
cells after synthesis              129,707             129,707
cells after placement              139,665             140,817
WNS after detailed placement       -249.1              -247.0
cells after the tree               151,205             152,382
WNS after tree and repair, slow    -350.6              -317.6
hold after repair, slow / fast     n/a / -74.7         -35.0 / -42.0
hold buffers (RSZ-0060)            7,413               7,470
WNS at global route                -323.2              -285.4
hold at global route, slow / fast  n/a / -61.6         -35.8 / -38.3
global route overflow              48,029              39,472
SLVT share after the tree          16.2%               16.1%
=================================  ==================  ==================

The run times were 7 minutes for synthesis, 31 minutes for placement on
eight threads (20 of them in setup repair), 12 minutes for the tree on eight
and 13 minutes for global routing on six.

After the tree the worst endpoints are again the output slot gate enables,
which ``data_ready`` reaches at 1,374.2 ps while the gate is clocked at
218.1 ps, against 503.2 ps for the flops whose mean arrival the input budget
counts from (-317.6 ps). At global route the worst path is the allocation
loop, 27 levels from a free-list prefetch flag of bank 1 to a write-queue
slot of bank 3 (-285.4 ps).

Global route
------------

The router's first result, with no rip-up round:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              647717        386264           59.63%             4 /  1 / 72
   M3             1581599       1233263           77.98%             0 /  9 / 30191
   M4             1045853        498764           47.69%             5 /  1 / 463
   M5             1180571        771095           65.32%             1 /  6 / 8654
   M6              796860        129698           16.28%             3 /  1 / 92
   Total          5252600       3019084           57.48%            13 / 18 / 39472

The vertical layers carry the demand while M6 is at 16%. The map shows the
overflow in a band in the west half, from the north edge down to the south
centre. Overflow fell from 48,029 to 39,472 against round 3, with the same
RTL and placement settings, and the cause of that fall was not isolated.

Views for the top
-----------------

The partition's views were written from the placed database for the top's
placement, and from the tree's database (``PORT_VIEWS=build/rcm_port/abstract_cts
PORT_VIEW_SOURCE=4_1_cts.odb``) for the top's tree, one corner a session. The
abstract now also writes the mean clock arrival of the 668 registers that
the data ports reach (``rcm_port_<corner>.interface``):

=====================================  ==============  ==============
Figure                                 slow            fast
=====================================  ==============  ==============
clock tree path at ``clk``, min to max  421.5 to 573.8  282.2 to 386.3
interface registers, min to max         500.3 to 560.8  324.2 to 374.8
interface registers, mean               536.7           355.1
=====================================  ==============  ==============

The maximum clock tree path is set by the register files' clock pins. The
top's run-time copy of each view takes the interface mean as its clock tree
path, so the tree builder places each partition pin for the registers at
the ports instead of the deepest leaf.

Not run
-------

Detailed route, fill, GDS, the partition's sign-off run and its hand-off
views. They wait for a global route without overflow.
