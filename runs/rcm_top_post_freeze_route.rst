rcm_top routed with the RTL after the freeze
============================================

The top was synthesized and placed again with the top RTL after the freeze
(crossbar slice reset registers, run record "rcm_top timing changes after
the RTL freeze"), its tree built with the gate feeds of run record "rcm_top
clock gates and partition pins fed by arrival" (commit 19b0ff7), and routed
with two rounds of detailed routing on ten threads, filled, finished and
streamed with the routed partition's GDS merged (``make top-route
TOP_ROUTE_ROUNDS=2``). The views from placement to the route are those of
the partition with its tree (``build/rcm_port/abstract_cts``, interface
latency 536.7 ps), written before the partition was routed. The routed
partition's views give 340.7 ps, so this top clocks the partitions about 196
ps early against its own flops, and a second build with the routed views
follows in the same record once it ends.

.. image:: rcm_top_route.png

The picture is the final database drawn by ``make top-route-picture``: the
eight partitions below, the crossbar slices (coloured) and the rest of the
top's logic in the strip above them.

Detailed route
--------------

Pin access and the two rounds took 1 h 25 min, with a peak of 27.0 GB:

=======  ==========  ===========
Round    Time        Violations
=======  ==========  ===========
0        45 min      75,581
1        40 min      16,755
=======  ==========  ===========

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   1100      0    331      0    423      0     40      0     13      0      0
   Metal Spacing        3    332      0   1492      0    262      0     33      0     14      0      0
   Short                0   1071     57    341      8    498      7     44      0     30      1      1
   eolKeepOut           0   4680      0   1138      0   2021      0    182      0     48      0      0

Wire length is 4,426,704 um (M4 1,318,274 um, M2 902,182 um) with 2,297,758
vias. Run record "rcm_top rebuilt to a detailed route with the interface
latency of the partition" stopped after one round at 54,300.

Timing
------

``final.tcl`` extracts the routed wires, reads the SPEF for each corner and
times mode ``flow`` with the partition views:

.. code-block:: text

   worst slack max -523.8
   tns max -459783.5
   worst slack min -229.4
   tns min -773802.5

====================================  ==============  ==============
Figure                                global route    routed
====================================  ==============  ==============
setup WNS (ps)                        -432.4          -523.8
setup TNS (ns)                        -354.4          -459.8
hold WNS (ps)                         -227.9          -229.4
routing violations or overflow        170             16,755
====================================  ==============  ==============

The worst setup path is still ``ring_in_valid`` into the ring stage 1 clock
gate. The final report lists slew misses up to 631.8 ps at repeater inputs
(``wire35699/A``), as in the run before; no repair runs after the route.

The first stream-out stopped on the register files inside the merged
partition GDS, which have no layout. The top's stream now allows their cells
to stay empty, as the partition's own does (``flow/rcm_top/top.mk``), and the
GDS was written with the partition merged.

Crossings
---------

``signoff run signoff/rcm_top.toml -D port_views=build/rcm_port/abstract_cts
--only crossings`` on this top passes 8 of 9 items, the ninth being the
pending row ``rcm_top:crossings``, which is now removed. The register request,
its held address and data and the register reset end on the partitions'
``reg_*`` pins and are synchronized inside the partition, whose own run
passes crossings; they are listed as ``other``. The constant context bits of
``crd_field`` and ``scan_in`` into the partitions are listed as ``static``.
The tool prints these as listed and not verified.

An early run of the top (``--early`` on the synthesized netlist) with the
partition's Liberty present fails ``constrained`` on the 64 constant
``crd*_field`` bits, which have no arc in the partition's view, and
``exceptions`` on the handshake's max delay and false path from ``clk``
through the partition's ``reg_ack`` and ``reg_rdata`` pins. In the CI
checkout there is no partition Liberty, so the early run does not judge them.
Neither has been looked at further.
