Drain arbiter: GOs ahead of snoops
==================================

Snoops and GOs of one port in equal parts, with random contexts and slices
from random addresses and CQIDs, were carried at 0.88 headers a cycle at the
top (``rcm_top_tb +test=workload``, port 4), at crossbar depths of both 4 and
7. The requirement is a flit of four headers every four cycles for any mix,
and never less than the link's 0.943 headers a cycle. Trial runs had placed
the loss in the partition's drain where H2D Req and H2D Rsp alternate
(run record "Pending-chunk list of 32 slots and crossbar queues of seven
entries").

Cause
-----

The partition bench's workload run took the same stream as a third stream
(weights 1, 1, 0, 0, 0), which read 4.412 cycles a flit on 603433b and 4.402
to 4.421 with seeds 2 to 4. A copy of the bench that printed the drain's
eligibility every cycle gave:

=====  ==========================  ===========  ===============================
Cycle  Eligible heads              Drained      State after the drain
=====  ==========================  ===========  ===============================
60014  H2D Req 3, H2D Rsp          H2D Req 3    read at H2D Req 3, which waits
60015  H2D Rsp                     H2D Rsp      read at H2D Rsp, which waits
60016  none                        none         H2D Req 0 to 3 wait for the GO
60017  H2D Rsp                     H2D Rsp
=====  ==========================  ===========  ===============================

A snoop whose queue holds three or more messages drains and takes the table
read. The GO drained next restarts the long H2D Rsp queue, whose new head
waits a cycle for its read (``head_wait``). When the next message is another
GO, every snoop head waits for it and nothing drains. A snoop followed by two
GOs comes about once in eight messages, close to the share lost. The crossbar
credits never ran short. The 14 cycles that the partition's uniform mix lost
in its window (4.002) fell in the same way.

Fix
---

In 2b746a5 the H2D Req heads take no part in the round robin while the H2D
Rsp queue holds two or more messages and its head is eligible
(``rsp_backlog``, the successor's valid register of that queue). The GOs then
drain in a row with the read, and a snoop whose GOs have left fills the cycle
in which a restarted queue waits. The rule adds no flop and one gate between
the heads' eligibility and the round robin, on the paths from
``xbar_credit_any`` and the head registers into ``drain_queue``. The pipeline
model ``rcm_pipe`` takes the same rule, and ``make model`` and ``make
model-bugs`` give the same state counts and counterexamples as before.

Results
-------

==========================================  ==========  ==========
Figure                                      603433b     2b746a5
==========================================  ==========  ==========
partition, uniform mix (cycles a flit)      4.002       4.000
partition, H2D Rsp alone (cycles a flit)    4.000       4.000
partition, snoops and GOs (cycles a flit)   4.412       4.000
partition worst drain latency (cycles)      92          73
top port 0, M2S Req of context 0            0.9962      0.9962
top port 7, H2D Rsp                         0.9985      0.9984
top ports 2 and 5, uniform mix              0.9995      0.9999
top port 4, H2D Req and H2D Rsp             0.8802      0.9998
top ``flit_cycles``                         4.544       4.015
top ``random_gbps``                         535.5       535.6
==========================================  ==========  ==========

The top bench no longer exempts port 4 from the link-rate rule, and the top
bench of 2b746a5 fails on the RTL of 603433b at 4.544 cycles a flit. With
three or nine GOs to each snoop offered at a header a cycle, the worst drain
latency rose from 95 to 186 cycles and from 93 to 282, while the rate rose
from 4.425 and 4.306 cycles a flit to 4.000. Offered at the link rate the
same streams kept a worst latency of 18 and 17 cycles, against 17 and 13.

Not run
-------

The queue model ``xbar_queue.py`` still models the drain as a plain round
robin. The layout of this RTL is in the run records that follow it in
``runs/runs.csv``.
