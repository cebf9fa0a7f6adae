rcm_port global route overflow and the synthesis buffer trees
==============================================================

The global route of ``build/rcm_port`` at commit e552398 (partition RTL of
round 3) overflowed by 39,472, nearly all of it on the two vertical layers.
Its databases were read to find the cause. The partition was then taken again
from ``2_3_pdn.odb`` of that build through placement, clock tree and global
route twice, each time with one change to global placement, on four threads
in a build folder of its own. Timing is read in mode ``flow`` with 5% OCV,
setup at the slow corner and hold at both. The register files have a typical
view only, so every timing figure is an estimate.

.. image:: rcm_port_congestion_before.png

.. image:: rcm_port_congestion.png

The pictures are the router's congestion maps before (top) and after the
change that the flow keeps, cut by ``scripts/crop_picture.py``.

Cause
-----

The router's congestion report lists 10,000 vertical gcells, which hold
22,289 of the overflow. The cells inside them and the nets through them were
sorted by module. Named cells carry their instance path. A cell that
synthesis left unnamed takes the module of most of the named cells that it
reaches through nets of at most 16 pins, repeated until nothing changes.

=============================  =======  ==============  ============  ===========================
Module                         Cells    Cells in the    Nets through  Nets taller than wide and
                                        overflowing     them          over 20 um (count, summed
                                        gcells                        height in um)
=============================  =======  ==============  ============  ===========================
``u_queues``                   78,929   11,776 (89%)    83%           8,309, 368,708
``u_hdr_bank*`` buffers        3,643    510             4.0%          1,479, 81,693
``u_output``                   7,300    154             6.0%          1,088, 68,244
``u_unpacker``                 7,169    216             4.0%          1,294, 50,424
``g_bank[*].u_write_queue``    23,398   199             0.7%          1,285, 41,360
``u_line_list``                5,444    71              0.8%          452, 18,126
``u_drain``                    348      1               0.0%          54, 2,654
=============================  =======  ==============  ============  ===========================

The queue table is half of the partition (52% of the 152,382 cells, 9,631 of
19,824 um2) and almost closed on itself, with 77,238 internal nets and 1,435
that leave it. It was placed as one block 90 um wide and 170 um tall (x 17 to
108 um, y 71 to 239 um, 10th to 90th percentile), which is the hot band of the
picture. The pin boxes of its nets add up to 537,462 um in height against
216,530 um in width. The nets that span the cut at y = 160 um number 3,185 in
the west half, for about 3,540 tracks on M3 and M5 there, and 2,067 in the
east half.

More than half of that height comes from the fanout trees that ABC built. In
the global placement of the same build, 17,000 nets are driven by a
synthesis ``BUFx2`` and hold 387,215 um of the 998,119 um summed height of all
nets. Within the queue table the figure is 278,173 of 517,136 um, from 10,229
such nets. ABC builds each tree without placement, so a buffer drives ten flops
or muxes that can lie anywhere in the table, and 3,405 of the table's tall
nets are such 11-pin nets. The flow had never removed these buffers, and
``repair_design`` only adds to them.

The macros are a smaller share. Their M4 pins face the logic, but the output
registers of line chunk 1 (128 ``data_line`` and 256 ``slot_line`` flops) sit
at the south edge beside ``u_mem2`` and ``u_mem3`` while their pins are on the
north edge, and the write queues of banks 0 and 2 sit in the south half while
their macros stand at the north ends. ``u_output`` nets are four times taller
than wide, but their summed height is a seventh of the queue table's.

Change
------

``flow/rcm_port/global_place.tcl`` removes the queue table's synthesis
buffers before the first placement, and ``repair_design`` in the repair stage
rebuilds those trees from the placement. The table's cells are found by
``module_cells`` in ``flow/common/cells.tcl``, by the rule above. Floorplan,
density and router settings are unchanged.

The first run removed every synthesis buffer (17,092, commit 04501e5). It
took the overflow to 1,556 but lost 151 ps of slack, because ABC's speed
script had sized its trees for the critical nets, which include the
allocation loop through the write queues, the bank choice and the free lists.
``repair_design`` rebuilds trees for slew, capacitance and fanout only. The
second run removes only the 10,388 buffers of the queue table and keeps the
rest. Its placement database was identical, byte for byte, to one made
earlier with the same code in a separate folder, so the repair and detailed
placement databases of that earlier run were used.

Results
-------

==================================  =============  =============  =============
Figure                              before         every tree     queue table
                                                   removed        trees removed
==================================  =============  =============  =============
synthesis buffers removed           0              17,092         10,388
buffers from repair_design          8,217          20,983         14,579
WNS after repair                    -246.4         -389.2         -285.1
cells after detailed placement      140,817        136,292        136,718
WNS after detailed placement        -247.0         -389.4         -285.0
WNS after tree and repair           -317.6         -399.9         -282.1
hold after repair, slow / fast      -35.0 / -42.0  -85.8 / -95.2  -49.5 / -63.3
hold buffers (RSZ-0060 at 5%)       7,470          7,253          7,270
cells after the tree                152,382        147,814        148,128
cell area after the tree (um2)      19,824.4       20,490.3       19,978.3
WNS at global route                 -285.4         -436.1         -318.3
TNS at global route                 -1,296,182     -2,346,978     -1,567,625
hold at global route, slow / fast   -35.8 / -38.3  -72.3 / -86.8  -52.1 / -68.1
clock latency, earliest / latest    242.9 / 584.1  248.5 / 658.2  258.8 / 655.7
global route wire length (um)       2,037,856      1,751,674      1,682,333
overflow M2                         72             28             12
overflow M3                         30,191         739            572
overflow M4                         463            239            301
overflow M5                         8,654          476            487
overflow M6                         92             74             51
overflow, total                     39,472         1,556          1,423
==================================  =============  =============  =============

Before the tree, a global route of each detailed placement with the same
adjustments and without pin access gives:

==========================  ========  ====  ======  ====  =====  ====
Placement                   Total     M2    M3      M4    M5     M6
==========================  ========  ====  ======  ====  =====  ====
before                      44,135    58    34,672  343   9,015  47
every tree removed          2,909     31    1,543   201   1,080  54
queue table trees removed   3,155     6     1,720   190   1,190  49
==========================  ========  ====  ======  ====  =====  ====

The router's first result with the queue table's trees removed, with no
rip-up round:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              647713        358580           55.36%             1 /  0 / 12
   M3             1581599        991638           62.70%             0 /  7 / 572
   M4             1045853        467424           44.69%             4 /  0 / 301
   M5             1180571        506560           42.91%             0 /  6 / 487
   M6              796860         98014           12.30%             3 /  0 / 51
   Total          5252596       2422216           46.11%             8 / 13 / 1423

The queue table now spans x 17 to 106 um and y 66 to 223 um, about as
before, but its summed net height fell to 285,734 um (1.5 times its width),
its tall nets to 3,589 with 129,183 um, and the nets over the west half of the
y = 160 um cut to 1,820. The report lists 627 overflowing vertical gcells.
Three of them, on the write queue side at x 99 um and y 54 to 56 um, hold 557
of the overflow. They are crossed by the clock nets of five or six write queue
slot gates (usage 209 against a capacity of 23), and the first run had nine
such gcells. Most of the rest lie along the inner macro columns, at the pins of the header
banks and line macros. The tree took 12.1 min and the global route 13.9 min
(11.5 min of it pin access) on four threads, and the global placement 4.8 min,
of which the search for the queue table's cells took about 1.5 min.

Timing
------

With every tree removed, slack was worse by 151 ps at global route, and the
worst paths were a write queue's count into its write address (20 levels,
-436.1 ps) and the allocation loop from a write queue's room flags into
another bank's slots (-430.3 ps, against -285.4 ps before). Keeping the trees
outside the queue table brings the repair stage to -285.1 ps (-246.4 ps
before) and the tree stage to -282.1 ps, 35 ps better than before. At global
route the slack is -318.3 ps, 33 ps worse than before, on paths into the queue
table:
from the drain's crossbar credit into the refill row (30 levels) and from the
staged appends into the link rows (24 levels). Both run through the queue
table, whose trees ``repair_design`` now builds for slew and fanout only.

Hold is worse in both runs. The tree's latest leaves, at the register files,
came 70 to 74 ps later than before, and the hold repair stopped at the 5%
buffer cap (``RSZ-0060``) in all three runs.

Tried and not adopted
---------------------

A fence across the full core width between the macro groups was placed
around the queue table's cells for global placement and removed afterwards,
so that the table would lie wide rather than tall. The global placer treats
such a region as closed to all other cells. Each trial was compared by a
global route of the placement alone, with the same adjustments and without
pin access:

===================  ========  ======  ======  ======  ======
Fence (y, um)        Total     M2      M3      M4      M5
===================  ========  ======  ======  ======  ======
none                 25,276    28      19,597  213     5,413
68 to 196            25,918    1,675   16,388  1,315   6,177
64 to 200            51,783    85      42,482  158     8,986
===================  ========  ======  ======  ======  ======

With the fence at 68 to 196 um the table's nets became wider than tall
(summed height over width 0.84 instead of 2.77), but the rest of the logic was
split between the two ends and every path from the flit side to the output
side crossed the table, so the overflow only moved. The taller fence packed
the other logic to 57% of its area, at the density target. A fence from 72 to
192 um stopped with ``GPL-0307`` (divergence), since the table's cells filled
58% of it.

With the RTL changes after the freeze
-------------------------------------

The partition RTL of run record "rcm_port timing changes after the RTL
freeze" was then built with this flow from synthesis to global route in the
main build folder, on eight threads (``make port-grt``, commit b66f67f). The
global placement removed 10,548 queue table buffers. The port gate, the
floorplan check and the scan shift simulation ran on this flow in a
clean-clone CI run of commit 412ae45 and passed.

=========================================  ===============  ===============
Figure                                     frozen RTL       RTL after the
                                           (this record)    freeze
=========================================  ===============  ===============
cells after synthesis                      129,707          132,340
WNS after detailed placement               n/a              -267.9
WNS after the tree, slow                   -282.1           -257.6
hold after the tree, slow / fast           n/a              -69.7 / -81.8
hold buffers (RSZ-0060)                    n/a              7,424
cells after the tree                       148,128          151,386
WNS at global route, slow                  -318.3           -282.4
hold at global route, slow / fast          -52.1 / -68.1    -61.1 / -61.1
overflow M2 / M3 / M4 / M5 / M6            12 / 572 / 301   92 / 1,868 /
                                           / 487 / 51       278 / 834 / 45
overflow, total                            1,423            3,117
=========================================  ===============  ===============

The worst paths at global route are the queue refill from the queue valid
flags into ``refill_low`` (30 and 31 levels). The overflow is twice that of
the frozen RTL and no detailed route was run on it.

Not run
-------

Detailed routing, extraction and sign-off of this placement. ``port-gpl``
with its gate, ``scripts/check_floorplan.tcl`` and the scan shift simulation
were not run on the new placement, although the chains were stitched as before
(16 chains of at most 988 flops). Removing buffers leaves the logic unchanged,
but no equivalence check was run on this netlist. The remaining overflow and
the hold loss were not worked on.
