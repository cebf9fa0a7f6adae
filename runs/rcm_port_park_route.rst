rcm_port with the parked snoop queues, placed and routed
========================================================

The partition of 6d4845f (run record "Queue unit: parked snoop queues in
place of GOs ahead of snoops") was built from synthesis with the flow of
that commit: ``make port-grt PORT_THREADS=8``, then ``make port-final
PORT_THREADS=10``. Global route allows 30 rip-up rounds and detailed route
four rounds, as in the run record "rcm_port global route with rip-up rounds".

Results
-------

==========================  ==================  ==================
Stage                       6891004             6d4845f
==========================  ==================  ==================
synthesis cells, flops      121,201, 16,257     122,017, 16,257
placed WNS                  -116.1 ps           -129.6 ps
after the tree              -143.4 ps           -150.9 ps
hold after the tree         -12.8 ps            -35.7 ps
global route WNS            -174.9 ps           -154.5 ps
global route hold           -19.8 ps            -39.3 ps
overflow                    0 after 4 rounds    0 on the first pass
wire length                 1,705,301 um        1,654,016 um
==========================  ==================  ==================

The worst placed paths run from ``u_drain.xbar_credit_any[0]`` into the
queue read row registers (``other_row``, ``other_entry_row``) over 30 levels,
two more than at 6891004. The parked queues add the take of the read to
that row select, behind the restart. After the tree the worst path is the
``data_ready`` input into the line output's gate enable (-150.9 ps, two
levels), and at global route the queue successors into the pick register
(-154.5 ps, 14 levels). The global route took 2 min 24 s and needed no
rip-up round. Hold after the tree is -35.7 ps at SS and -41.2 ps at FF,
after 6,920 hold buffers, where the repair stopped on RSZ-0060 as before.

Detailed route
--------------

Four rounds on 10 threads took 2 h 30 min with a peak of 46.3 GB, and left
74,411, 22,069, 20,143 and 1,471 violations (77,368, 23,823, 22,453 and
1,611 at 6891004). The router's report of the last round:

======================  ====  ====  ====  ====  ====  ====  ====  ====  =====
Rule                    M2    V2    M3    V3    M4    V4    M5    V5    total
======================  ====  ====  ====  ====  ====  ====  ====  ====  =====
end-of-line keep-out    666   0     84    0     38    0     6     0     794
metal spacing           58    0     172   0     13    0     6     0     256
short                   128   14    78    0     12    0     3     0     235
end-of-line spacing     105   0     25    0     8     0     1     0     139
cut spacing             0     0     0     19    0     8     0     1     28
recheck                 10    0     8     0     1     0     0     0     19
======================  ====  ====  ====  ====  ====  ====  ====  ====  =====

The metal spacing total includes 7 on M1. The flow's estimate on the
routed database reads -210.1 ps at SS (TNS -586.3 ns), from the queue
successors into the pick register over 14 levels, and hold -40.2 ps at SS
and -40.6 ps at FF. The routed wire is 1,392,797 um. Fill, the final
database and the GDS are written, and ``make handoff-rcm_port`` writes the
hand-off views from it.

.. image:: rcm_port_park_route.png

Not run
-------

No sign-off check has read this partition. The top still uses the
abstracts of the partition of 6891004, which were not written again.
