rcm_port detailed route of round 3
==================================

The global route of the run record "rcm_port round 3 to a first detailed
route" (``build/rcm_port/results/5_1_grt.odb``, partition RTL of commit
e394095, which main has held since commit c2107d3) was taken through
``flow/rcm_port/detail_route.tcl`` on eight threads, with antenna repair off.
The stage was run by itself, since the first round needed more than the
machine's 47 GB of memory in the last attempt, and a swap file of 40 GB was
added to the machine for it.

The stage passed ``-droute_end_iter 1``, meant as one round. The router
numbers its last round from 0, so it ran two. The stages now pass the round
count less one, and ``PORT_ROUTE_ROUNDS = 2`` in ``flow/rcm_port/config.mk``
repeats this run (commit 1e7143e).

.. image:: rcm_port_detail_route.png

The picture is the final database drawn by ``flow/common/picture.tcl``: the
register files at the west and east edges and the routed wires, densest over
the queue and write queue logic in the middle.

First round
-----------

Pin access took 15 min 30 s and the first round 1 h 56 min, with a peak of
44.4 GB. It ended with 178,086 violations, most of them shorts and
end-of-line keep-out on M2 and M3, where the global route overflowed:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0      0   3144      0   3575      0    253      0
   EOL                  0      0   6218      0   6531      0   1398      0    895      0     32
   Metal Spacing      102      0   3563      0  16330      0   2130      0   1531      0     78
   Recheck             29      0   4620      0   3833      0   1769      0    582      0     27
   Short                0      2  10499   1483  28246    290   3663    358   5560     47    201
   eolKeepOut           0      0  38125      0  19639      0   8610      0   4520      0    192

Wire length after the first round was 1,741,879 um (M3 683,722 um, M5
444,210 um, M4 322,965 um, M2 216,343 um, M6 74,636 um) with 2,052,679 vias.

Second round
------------

The second round took 2 h 56 min and ended with 135,640 violations, a quarter
fewer. The stage took 4 h 53 min in all, with a peak of 47.5 GB, part of it in
swap. The count falls too slowly for more rounds to close the route, since
the violations follow the overflow of the global route (48,029, nearly all on
M3 and M5):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0   3627      0   2981      0    133      0
   EOL                  0   3637      0   5935      0   1460      0   1237      0     13
   Metal Spacing       79   2052      0  13831      0   1460      0   1385      0     19
   Short                0   7191   1127  27311    223   3637    317   4496      3     38
   eolKeepOut           0  19206      0  18426      0   9364      0   5948      0     51

After the route, ``check_antennas`` found no violation (the kit's technology
LEF has no antenna rules), 177,189 filler and decap cells were placed, and the
routed wires were extracted with the platform's rules.

Results
-------

====================================  ===================  ===================
Figure                                global route         detailed route
====================================  ===================  ===================
violations                            overflow 48,029      135,640
WNS, slow corner                      -323.2               -85.1
TNS, slow corner                      -1,529,628           -102,760.9
hold, fast corner                     -61.6                -106.5
hold, slow corner                     not reported         -132.5
setup skew (clk)                      not reported         283.5
wire length (um)                      not reported         1,744,666
vias                                  not reported         2,104,960
====================================  ===================  ===================

The extracted timing reads wires that are shorted or open in 135,640 places,
so it is an estimate on top of the register files' typical view. The worst
setup path is still the allocation loop, from the room flags of bank 0's write
queue to the prefetch list of bank 3 and the credit counters (29 levels,
-85.1 ps). The worst hold path is a line list register into a line macro's
write data, whose clock arrives 419 ps late against 219 ps at the register:

.. code-block:: text

   Clock clk
    219.21 source latency u_line_list.line_wr_data[372]$_DFF_P_/CLK ^
   -419.34 target latency u_line_ram.u_mem5/wclk ^
    -8.00 clock uncertainty
   --------------
   -208.13 hold skew

Final database and stream-out
-----------------------------

The first run of ``flow/rcm_port/final.tcl`` stopped at the flow's utility
scripts, since the flow's ``SCRIPTS_DIR`` is relative to its own folder. The
stage now sources them from ``FLOW_HOME``.

The detailed route stage ended with ``invalid command name "-path_delay"``
after it had written ``5_3_fill.odb`` and every report. Its script had been
edited while it ran (the round count above), which is the likely cause, and
the outputs were kept.

``make port-final`` then wrote ``6_final.odb``, ``6_final.def``, the netlist
and ``6_final.gds`` (240 MB; the register files are empty cells, as
``GDS_ALLOW_EMPTY`` allows).

Not run
-------

Antenna repair, further routing rounds, the routed abstract for the top
(``make port-abstract PORT_VIEW_SOURCE=6_final.odb``), the hand-off views and
flat timing. The result of ``signoff run signoff/rcm_port.toml`` on this
database, where one was made, is in the run record "rcm_port sign-off run".
A clean route needs a smaller netlist or fewer wires over the middle of the
partition (review rows A8 and A9), not more rounds.
