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

Not run
-------

The detailed route (``make port-final PORT_THREADS=10``) had not finished at
this commit. No sign-off check has read this partition, and its hand-off
views are not written, so the top still uses the views of 6891004.
