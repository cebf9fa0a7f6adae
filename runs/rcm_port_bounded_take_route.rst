rcm_port with the bounded read take and the hand-back: a second detailed route
==============================================================================

The partition of f6cd078 (run record "Queue unit: snoop turn, bounded read
take and hand-back", ``rtl_post_freeze_snoop_turn``) was built again from
synthesis in an empty build folder with the flow of 27f2fba, which holds the
detailed route to twelve rounds in place of four: ``make port-grt
PORT_THREADS=12``, then ``make port-final PORT_THREADS=12``. The machine has
15 cores of 2.0 GHz and 47 GB of memory, with 24 GB of swap added.

Synthesis to global route
-------------------------

Synthesis, placement, tree and global route gave the figures of the record
``rtl_post_freeze_snoop_turn`` to the last digit: placed -150.2 ps, tree
-169.4 ps and hold -37.2 ps at FF, global route -228.5 ps at SS and hold
-76.7 ps at FF, no overflow after 7 rip-up rounds, 19,619.4 um2 of cells,
SLVT 13.8%. The worst path at global route is still the accept path from
``u_credit.at_least[47]`` into ``u_line_list.list_entry[225]`` (17 levels).
The congestion picture of this global route is the one of the earlier run,
``rcm_port_snoop_turn_congestion.png``.

.. image:: rcm_port_snoop_turn_congestion.png

========================  =========
Stage                     wall time
========================  =========
synthesis                 9 min
scan, floorplan, grid     3 min
global placement          9 min
repair                    13 min
detailed placement        4 min
tree and repair           33 min
global route and picture  18 min
========================  =========

Detailed route
--------------

Pin access took 8 min 35 s. The first round took 59 min 57 s of wall time
and 11 h 19 min of processor time (11.3 of the 12 threads busy), with a peak
of 46.0 GB, and left 76,346 violations, the figure of the first route on 14
threads. The second round took 1 h 30 min 39 s (17 h 25 min of processor
time, peak 47.8 GB, 1 GB in swap) and left 22,130. Their rules:

====================  =====  =====  ===  =====  ===  =====  ===  ===  ==  ==
Rule, after round     M1     M2     V2   M3     V3   M4     V4   M5   V5  M6
====================  =====  =====  ===  =====  ===  =====  ===  ===  ==  ==
eol keep-out, 1       0      28917  0    5402   0    2129   0    516  0   3
eol keep-out, 2       0      8748   0    1880   0    793    0    102  0   0
short, 1              0      4616   299  3629   77   1033   95   829  1   40
short, 2              0      1177   54   1139   11   268    0    45   0   0
metal spacing, 1      108    1754   0    6654   0    775    0    379  0   4
metal spacing, 2      74     454    0    3681   0    163    0    40   0   2
end of line, 1        0      4354   0    1756   0    411    0    63   0   0
end of line, 2        0      1654   0    611    0    168    0    24   0   0
recheck, 1            30     5229   0    3578   0    1600   0    443  0   7
recheck, 2            14     246    0    158    0     15    0    0    0   0
cut spacing, 1        0      0      0    0      862  0      663  0    90  0
cut spacing, 2        0      0      0    0      435  0      164  0    9   0
====================  =====  =====  ===  =====  ===  =====  ===  ===  ==  ==

One corner spacing marker on M2 after the second round is not in the table.

The routed wire after the first round is 1,402,425 um (M3 570,355, M5
302,762, M4 284,251, M2 195,839, M6 49,216) with 1,817,960 vias.

The third round had reached 30% of its windows with 21,173 violations
after 33 minutes when the route was stopped.


Not run
-------

The route was stopped in its third round, since the rounds left would not
end, with fill, the final database, the GDS and sign-off after them, within
the time left for this record. On this machine the first round took 2.6
times as long as on the machine of the first route (22 min 41 s). At these
times synthesis to the end of the fourth round would take about seven hours
(the third round at the rate of its first 30%, the fourth as long as the
first). No fill, final database,
GDS, hand-off view or sign-off run exists of this RTL.
