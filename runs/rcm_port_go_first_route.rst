rcm_port with the GO-first drain, placed and routed
===================================================

The partition of commit 6891004 (pending-chunk list of 32 slots, crossbar
credits of 7 and the GO-first drain of 2b746a5) was built from synthesis with
the flow as it stands, ``make port-grt PORT_THREADS=8`` and then ``make
port-final PORT_THREADS=11`` for detailed routing. Timing in the stages is read in mode
``flow`` with 5% OCV, setup at the slow corner and hold at both, with
placement or global-route parasitics. The register files have a typical view
only, so every timing figure is an estimate.

.. image:: rcm_port_go_first_congestion.png

The picture is the router's congestion map at global route.

Stages
------

==========================  ===================  ===================
Stage                       34e2782              6891004
==========================  ===================  ===================
cells at synthesis          120,324              121,201
placed WNS slow (ps)        -153.7               -116.1
after the tree (ps)         -165.1               -143.4
global route (ps)           -197.9               -176.1
global route overflow       5,561                6,892
cells after the tree        139,059              140,191
==========================  ===================  ===================

The worst placed paths run from ``xbar_credit_any`` through the drain's
choice into the queue read row (-116.1 ps, 28 levels), the path that the
GO-first rule lengthens by a gate, and from the table read into ``ahead``
(-114.3 ps, 20 levels). At global route the worst family is the credit
check into the bank write queue slots:

.. code-block:: text

   slow wns_ps -176.1 tns_ps -503079.9 hold_ps -8.6
   fast wns_ps 67.4 tns_ps 0.0 hold_ps -14.7
   -176.1 19 u_credit.at_least[71]$_SDFF_PN1_/QN g_bank[3].u_write_queue.g_slot[4].held_msg[81]$_DFF_P_/D

The tree reads a ``clk`` skew of 320.1 ps, from 244.2 ps at the line list's
write data to 564.4 ps at a line store's read clock.

Congestion
----------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              645845        355225           55.00%             1 /  1 /  2
   M3             1581599       1011127           63.93%             0 /  6 / 4306
   M4             1045853        456584           43.66%             3 /  1 / 116
   M5             1180571        526822           44.62%             0 /  6 / 2449
   M6              796860         98485           12.36%             2 /  0 / 19
   Total          5250728       2448243           46.63%             6 / 14 / 6892

The overflow is on the two vertical layers again. The flops in the two hot
areas of the picture were counted by their instance path. In the band at x 50
to 78 um and y 20 to 120 um, 837 of 1,468 flops are rows of the queue link
table (``u_queues.g_row``), with the unpacker's header registers (302) and
the input beat (146). In the area at x 28 to 80 um and y 155 to 232 um, the
queue state holds most of them (``third``, ``succ``, ``tail``,
``head_entry``, 576 of 1,256). This is the queue table of run record
"rcm_port global route overflow and the synthesis buffer trees", whose read
and write buses run along the table's long side. Placements of the same
floorplan have given 762 to 6,892 with small RTL changes.

Detailed route
--------------

Detailed routing was started with the overflow of 6,892, against the rule of
starting only from a clean global route, so that the final RTL has a routed
database. On 11 threads the router peaked at 47.5 GB, so the machine was
given swap. Four rounds took 2 h 51 min:

=======  ==========  ===========
Round    Time        Violations
=======  ==========  ===========
0        38 min      88,615
1        47 min      37,001
2        46 min      33,738
3        40 min      12,175
=======  ==========  ===========

The violations left are mostly shorts (M3 2,110, M2 765) and end-of-line
keep-out (M2 1,893, M3 1,677). Fill, the final database and the GDS were
written (``make port-final``), and ``make handoff-rcm_port`` wrote the views
of every corner and the SDC of each mode from it.

.. image:: rcm_port_go_first_route.png

``signoff run signoff/rcm_port.toml --only slack,electrical,clocks`` read the
routed partition. Its ``clocks`` check was stopped unfinished.

=================  ======  ===========================================================
Check              Result  Figure
=================  ======  ===========================================================
slack              OPEN    27 of 36; func SS setup -213.3 ps (``from_ahead`` into ``ahead``), 8,265 of 33,996 endpoints; TT -16.8 ps (``data_ready`` into the line gate); hold -15.7 ps SS, -17.7 ps FF (440 endpoints, scan inputs)
electrical         OPEN    7 of 13; 111 pins over the 320 ps slew limit at SS, 10 at TT and FF
=================  ======  ===========================================================

These are estimates while the route has shorts.

Top
---

``make top-place TOP_THREADS=6`` placed the top of db0fd28 on the views
written from the earlier partition placement (34e2782) at 78% of the core
with -62.9 ps in mode ``flow``, the figures of run record "Pending-chunk
list of 32 slots and crossbar queues of seven entries". Its tree stage was
stopped once the tree was built, before its report, to leave the memory to
the partition's route.
