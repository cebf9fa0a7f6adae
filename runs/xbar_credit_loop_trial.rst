Crossbar credits against the credit loop: a trial at depths of 12
=================================================================

A partition queue drains in order, so its head waits whenever the head's
(slice, class) has spent its crossbar credits, although the other slices
have credit. A pair carries at most its depth in headers per credit loop,
which is 8 cycles and 2 more for each relay stage (Glaucodot-RCM plan,
section Queue sizing). At depths of 7 every pair has fewer credits than its
loop is long, so a single queue with random slices falls below one header a
cycle whenever a run of its headers favours one slice, and a queue whose
headers all go to one slice over two relay stages is carried at 7/12 of a
header a cycle.

Trial
-----

The trial was made on a copy of f6cd078 and is not in the tree. The
partition's crossbar credit counters (``xbar_credit`` in the drain unit) were
widened from 3 to 4 bits, and ``XBAR_REQ_DEPTH`` and ``XBAR_RSP_DEPTH`` were
set to 12, the longest credit loop. The top bench was built from that copy
and its workload run was made with seeds 1 to 3 (``rcm_top_tb +test=workload
+seed=N``).

=======================================  ==============  ==================
Stream (headers a cycle)                 f6cd078         trial, seeds 1-3
=======================================  ==============  ==================
port 0, one M2S Req queue                0.9966          1.0000, 1.0000,
                                                         1.0000
port 7, the H2D Rsp queue                0.9986          1.0000 to 1.0002
port 2, uniform mix                      0.9998          0.9999 to 1.0000
port 4, snoops and GOs                   0.9998          0.9997 to 1.0001
port 5, three classes in equal parts     0.9999          0.9997 to 0.9999
port 0, one queue to slice 3             0.581           1.000
``flit_cycles``                          4.014           4.001
=======================================  ==============  ==================

Every run passed. With credits for a whole loop the single queues and the
one-slice stream are carried at one header a cycle, so the miss is the
credit count alone. The mixes at 0.9997 come from the window's edges, where
a few headers are in flight at the start or the end.

Cost and what was not kept
--------------------------

Depths of 12 on every pair add 64 x 5 x 112 = 35,840 flops to the crossbar.
Depths of 4 to 7 added 47,702 cells for 21,504 flops (runs
rcm_top_relay_place and rtl_post_freeze_chunk_list_xbar_depth), so depths of
12 would take the top from 162,867 cells to about 242,000, in a strip whose
global route already overflows by 14,342 over the crossbar rows. A depth
equal to each pair's own loop (8, 10 or 12 by the relay stages in
``XBAR_RELAY_STAGES``) needs 588 entries in place of 448, or 15,680 flops
(about 35,000 cells). The partition is one master for eight ports, so
credits that differ by port must then reach each partition from the top
(tied inputs, or credits that the slices return after reset), which changes
the partition's ports and needs a review row first.

Neither form was kept. The change touches both levels' RTL and the top's
floorplan, and the layout of the partition of f6cd078 was already under way. The miss stays
open in signoff/pending under ``rcm_top:goals:bench_flit_cycles``.
