rcm_top: relay columns out of the slice groups, and the core reset copies
=========================================================================

The run record "rcm_top global route: overflow in the crossbar slice 1
group" named the next step: move a relay column that falls on another slice
group out of that group. That change was placed here, with the top's
netlist of 603433b, on the views of the routed partition of 6d4845f,
written one corner a run from its final database (``make port-abstract
PORT_VIEW_SOURCE=6_final.odb``). Their interface latency is 369.8, 275.6
and 222.8 ps at the slow, typical and fast corners (346.7, 258.4 and 208.9
ps for the views of 6891004), and their LEF differs from the earlier one
only in the width of the obstructions (163.073 against 162.54 um). Each
variant ran from the floorplan or from global placement with
``TOP_THREADS=8``; variant 5's databases are kept as build
``rcm_top_relay_v5``. The reference is build
``park_top_grt``, placed on the views of the placed partition of 34e2782.

Variants
--------

1. Relay columns: port 0's first stages towards slices 2 and 3 move from
   x = 406.9 and 475.6 um to 563.1 um, just east of slice group 1, and port
   4's stage towards slice 3 from 1,026.2 to 1,181.5 um. Global placement
   then left core reset copy 0 over partition 5, and the legalizer took it
   to the row below that partition, 890 um from the inverter that it
   drives. Timing repair spent its passes on that path (-1,854.7 to
   -1,602.3 ps) and left the rest: placement read -1,592.9 ps, and the
   slice-internal paths -364.1 ps where the reference reads -61.2 ps.
2. As 1, and after global placement every cell left over a partition (33)
   moves to the mean place of the pins that share its signal nets. Copy 0
   then stood at x = 652 um, while its inverter stayed at x = 77 um; repair
   began at -1,205.5 ps and the run was stopped.
3. As 2, with placement regions 6 um wide for the synchronizer and each
   copy. Global placement piled the cells onto a few spots (up to 1,744
   cells in one 2 x 2 um square), and the repair stage's detailed placement
   had not ended after 80 minutes; the run was stopped.
4. As 2, and after global placement each port's copy and its inverter move
   to that port's crossbar input, each slice's to the middle of its slice
   group, and the synchronizer to mid-die. Placement read -550.9 ps, from
   copy 1 to a register of the relay from port 1 to slice 2 over 1.4 ns of
   repeated wire; slice-internal paths -173.3 ps.
5. As 2, with the synchronizer, the copies and their inverters all mid-die
   (``runs/rcm_top_relay_columns.patch``). Placement read -444.2 ps at
   ``u_port0/rst_n``, 700 um from the copies, against the partition's
   budget of half a period on that pin.

Results
-------

==========================  ==============  ==============  ==============
Figure                      park_top_grt    reference,      variant 5
                                            new views
==========================  ==============  ==============  ==============
placed WNS (mode flow)      -62.9 ps        -56.8 ps        -444.2 ps
slice internal              -61.2 ps        -56.3 ps        -173.0 ps
ring stage hop              -50.5 ps        -50.5 ps        -51.2 ps
ring output                 -61.8 ps        -56.8 ps        -94.0 ps
global placement overflow   2,143           2,143           2,592
first-pass global route     (not kept)      19,884          18,064
... over x = 350 to 557 um                  5,554           4,678
... horizontal, vertical                    13,655, 6,229   12,742, 5,322
==========================  ==============  ==============  ==============

The first-pass global route is the detail placement stage's estimate (no
rip-up round), summed from ``reports/congestion.rpt``. The reference's file
was overwritten by its later global route (12 rip-up rounds: 7,087 in the
file's sum, 6,586 of it over x = 350 to 557 um, 12,021 in the router's own
count), so it has no first-pass figure. The middle column is the flow
without any variant, placed on the same new views (build ``rcm_top``):
its global placement equals the reference's. On those views variant 5 takes
the first-pass overflow from 19,884 to 18,064, and over slice group 1 from
5,554 to 4,678. Both spread over the partitions' rows (y = 0 to 250 um);
trimming the partition's obstructions back to 162.54 um, where the earlier
views ended them, left the figure at 19,884, so that is not the cause.

.. image:: rcm_top_relay_columns.png

Findings
--------

- Each port's core reset copy feeds its partition's ``rst_n`` pin, which
  the partition budgets at half a period, its crossbar input, and its relay
  registers up to the slice groups at the far end of the die, about 1,000
  um in all. No single place for the copy serves both ends (variants 4 and
  5). In the reference the placer left copies 1 to 11 mid-die and copy 0
  near port 0, which and read -62.9 ps placed and -430.2 ps at global route
  (copy 10 into slice 2's credit registers). A reset copy for the relay
  registers apart from the partition's is an RTL change, which needs a
  review row first.
- Global placement leaves tens of cells over the partitions; the
  legalizer's nearest free row can be far from their nets (variant 1).

The tree stage on build ``rcm_top`` (``make top-cts TOP_THREADS=12``, 47
minutes) reads -220.6 ps of setup and -136.4 ps of hold in mode flow after
its repair, with 342.1 ps of clk skew (1,031.2 to 1,373.3 ps); the tree on
the views of 6891004 read -214.8 ps and -93.7 ps. Its global route with 12
rip-up rounds (``make top-grt TOP_THREADS=8 TOP_GRT_ITERATIONS=12``, 1 h 9
min) ends at an overflow of 14,342, against 12,021 on the earlier views, on
the same horizontal layers:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             3632026       1768573           48.69%             5 /  0 / 2726
  M4             4584743       2603279           56.78%             6 /  0 / 6006
  M6             3446002       2093326           60.75%             4 /  0 / 5438
  Total         24820582       10060832           40.53%            17 /  8 / 14342

The congestion map puts most of it north of the partitions at x = 400 to
525 um, over slice group 1, and along the crossbar rows at y = 60 to 150 um.
The ring's hop reads -79.6 ps and ``ring_out`` -170.5 ps at this stage.

The relay columns lower the overflow, but every variant that keeps them
misses timing by 380 ps or more on the core reset, so the flow keeps the
placement of the reference, and the patch of variant 5 stays in ``runs/``
for the next trial. No tree, global or detailed route of the top was run on
any variant, and the reference has no detailed route.
