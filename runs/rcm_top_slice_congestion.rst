rcm_top global route: overflow in the crossbar slice 1 group
============================================================

The top of the crossbar change (queues of 7 entries) had been placed on the
placed partition's views of 34e2782, and its tree was built on the views of
the routed partition of 6891004 (mode flow -214.8 ps, hold -93.7 ps after the
tree). Two global routes were run from that tree, with 12 rip-up rounds
(``TOP_GRT_ITERATIONS=12``, set on the command line, the script's default
stays 5) and 4 or 8 threads. The top netlist is the one synthesized at
603433b, which the later RTL changes leave as it is.

Results
-------

=======================  ==========================  ============================
Figure                   hop nets on M4 to M7        hop nets left to the router
                         (park_top_grt)              (park_top_grt_rings_free)
=======================  ==========================  ============================
overflow                 12,021                      7,150
M2 / M4 / M6             2,897 / 5,694 / 3,305       3,023 / 1,570 / 2,533
``clk`` WNS              -430.2 ps                   -381.7 ps
ring stage hop           -131.4 ps                   -168.9 ps
ring output              -173.7 ps                   -241.1 ps
hold                     -274.6 ps                   -184.2 ps
run time                 1 h 17 min                  1 h 19 min
=======================  ==========================  ============================

Build rf, the top before the crossbar change, ended its global route at
2,854 with 5 rounds. Almost all of the overflow is horizontal, and the map
of ``reports/congestion_map.txt`` (one character for 25 x 15 um, the digit
the log2 of the summed overflow) puts it over slice group 1, which spans
x = 350.7 to 557.1 um in the strip above the partitions::

     345 |               .4486                    .1 |
     330 |               .65971                      |
     315 |               .76971                      |
     300 |                65981                      |
     285 |          1     45971                    . |
     270 |          3.   .36971                    ..|
     255 |                 2751                    . |

The nets most often in the congested cells are unnamed repair nets (57,370),
the slice groups' response queues (12,430), the slices' own logic (11,122)
and the crossbar relay stages (10,404). The scan_en bound of mode flow
reads -2,833.5 ps on its chain of repeaters, a bound that sign-off does not
time.

Cause
-----

Each relay column stands at its even share of the span from its input to its
slice group and covers the strip's full height. Two of them, port 0's first
stages towards slices 2 and 3, fall at x = 406.9 and 475.6 um, inside slice
group 1, and the hottest column of the map (x = 475 to 500 um) is the second
of them. Slice group 1 is also crossed by the buses of inputs 2 to 7 towards
slice 0 and of inputs 0 and 1 towards slices 2 and 3, ten buses of about 115
bits, on the same horizontal layers. Leaving the ring's hop nets to the router
removes 4,871 of the overflow but costs the ring 37 to 67 ps, as in builds
ro and rs (runs/rcm_top_ring_feeds.rst).

Next step, not run
------------------

Move a relay column that falls on another slice group out of that group,
towards its own group: port 0's first stages towards slices 2 and 3 then
stand at x = 563.1 um, just east of group 1, and port 4's first stage
towards slice 3 at the west edge of group 3. The longest hop becomes about
490 um, which has not been timed. The top is
then placed again and globally routed on the same settings before its
detailed route. No detailed route has been run on either global route.
