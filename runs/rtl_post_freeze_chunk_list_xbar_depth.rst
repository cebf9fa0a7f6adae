Pending-chunk list of 32 slots and crossbar queues of seven entries
====================================================================

Two faults of the RTL after the freeze were mended in db0fd28, and the scan
chains were resized for the flops that the mends add (34e2782, 238df20).

The pending-chunk list (``rcm_port_line_list``) had 16 slots and 4-bit
pointers. The data-carrying headers of a beat are written at ``head +
count`` at edge 2, while the chunk that completes the oldest entry pops it at
edge 3. With 16 headers owing chunks at the start of a beat, a header
accepted behind the completing chunk made the list hold 17 for one edge, and
it was written over the oldest entry. That message never left, its queue
never drained, and the new header left before its own chunks had arrived.
The unpacker accepts headers by the count at the end of the beat, so the
list needs room for the entries at the start of the beat plus the beat's
headers, at most 17. It now has 32 slots and 5-bit pointers. No other
structure is sized by that count: the unpacker's ``owing`` thermometer is the
count itself.

A partition queue drains in order. With four crossbar credits for each
(input, slice, class) against a credit loop of 8 cycles, and 12 on pairs with
two relay stages, the head of a single queue with random slices often found
its (slice, class) without credit while the other slices had some, and one
queue was carried at 0.82 to 0.85 headers a cycle. ``XBAR_REQ_DEPTH`` and
``XBAR_RSP_DEPTH`` are now 7, which the partition's 3-bit crossbar credit
counters hold.

Bench results
-------------

The partition bench's ``chunks`` run now fills the list and adds headers in
the beat that completes the oldest entry, in the six beat shapes of 14 to 16
owing headers (tb/README.rst). On the 16-slot list of f555c75 each of the
six rounds fails on its own: the oldest header and the two behind it in its
queue never leave, and STATUS reads 0x1 instead of drained. On db0fd28 the
run passes.

The throughput runs now take their slices from random addresses and CQIDs
and count the headers that reach ``hdr_*`` (partition) or the slices (top)
after a warm-up of 2,000 cycles. A run fails where a stream falls below the
link rate, a flit every 4.24 cycles (0.943 headers a cycle). The
specification's 4.0 cycles a flit is the goal ``bench_flit_cycles``, which
sign-off judges. The figures below are cycles a four-header flit for the
partition (``rcm_port_tb +test=workload``, window 24,000 cycles, bench
crossbar loop of 8 cycles) and headers a cycle for the top
(``rcm_top_tb +test=workload``, window 24,000 cycles), at the depths of
db0fd28 and with the depths of f555c75 in a copy of the package:

==========================================  ==========  ==========
Stream                                      Depths 4    Depths 7
==========================================  ==========  ==========
partition, uniform mix (cycles a flit)      4.004       4.002
partition, H2D Rsp alone (cycles a flit)    4.291       4.000
top port 0, M2S Req of context 0            0.8178      0.9953
top port 7, H2D Rsp                         0.8463      0.9985
top ports 2 and 5, uniform mix              0.9976      0.9987
top port 4, H2D Req and H2D Rsp             0.8866      0.8778
top port 0, H2D Rsp to slice 3 only         0.332       0.581
top ``random_gbps``                         534.2       535.1
==========================================  ==========  ==========

The single-queue streams rise from 0.82 to 0.85 headers a cycle to above
0.995, and the runs that fail at depths of 4 pass at 7. Three shortfalls
remain and are listed in the README and ``signoff/pending``:

- The uniform mix at the partition loses 14 cycles in the window (4.002).
  Each falls where the shared H2D Rsp queue waits for its table read
  (``head_wait``) while every H2D Req head waits for an H2D Rsp of that
  queue. At exactly the offered load a lost cycle is not made up, so the
  backlog grows. With 100,000 cycles of warm-up and a window of 100,000 it
  levels off near 80 messages and the stream reads 4.000. The partner
  started every flit, so no credit ran short.
- Snoops and GOs in equal parts are carried at 0.88 headers a cycle at both
  depths, so the crossbar credits do not cause it. Trial runs with all GOs
  to one slice and all snoops to another gave 0.89, and H2D Req alone or M2S
  Req mixed with either carried 0.9997 to 1.000, so the loss lies in the
  partition's drain when H2D Req and H2D Rsp alternate.
- A single queue whose headers all go to one slice from a port two relay
  stages away is carried at 7/12 of a header a cycle, the depth over the
  credit loop.

The queue model (``python3 model/queue/xbar_queue.py --arbiter any --relay
placed --depths 4,7``) gives a capacity of 527 Gb/s at depths of 7 against
525 Gb/s at 4, on its uniform traffic.

Size
----

==================================  ===================  ===================
Synthesis                           before               db0fd28, 34e2782
==================================  ===================  ===================
partition cells                     119,319 (96c7834)    120,324
partition flops                     15,999               16,257
partition cell area (um2)           15,082.7             15,327.4
top cells, partitions excluded      115,255 (587caef)    162,867
top flops                           35,665               58,066
top cell area (um2)                 17,570.9             27,436.6
==================================  ===================  ===================

The crossbar queues grow from 256 to 448 entries of 112 bits, and the
request queues' stored counts from 4 to 5 bits. The top's own scan chains
go from 40 to 64, so that the 56,890 ``clk`` flops of the top's synthesis
take 933 a chain in chains 128 to 188, with the ring in 189 and 190 and the
register splitter in 191. The partition's 16 chains take 1,017 flops each,
and the flow and the floorplan check now stop at 1,024 a chain. The first
placement stopped at the old limit of 1,000 (``scan_stitch: clk needs chains
of 1017 flops, over 1000``).

Partition layout
----------------

``make port-final PORT_THREADS=10`` on 34e2782, from the synthesis above:

==========================  ===================  ===================
Stage                       96c7834, e2f698a     34e2782
==========================  ===================  ===================
placed WNS slow (ps)        -103.0               -153.7
after the tree (ps)         -129.1               -165.1
global route (ps)           -155.9               -197.9
global route overflow       762                  5,561 (M3 3,068, M5 2,039)
cells after the tree        137,946              139,059
==========================  ===================  ===================

The worst placed paths are the queue state into ``head_snoop_ok`` (-153.7 ps,
26 levels), the queue table read (-149.6 ps) and the unpacker's queue index
into the bank write queues (-149.0 ps), whose RTL did not change. As with
the second timing round (run record "rcm_port timing of the reset input, the
bank choice and the allocation loop"), families with unchanged RTL move by
up to 50 ps with a new placement. The earlier runs were placed on 4 threads
and this one on 10. The overflow of 5,561 lies in the range of earlier
placements of the same floorplan (5,176 for 4b77ea5).

Detailed routing was started and stopped by the kernel's out-of-memory
killer 16 minutes in, at 60% of its first round (38,646 violations,
36.4 GB), while two Yosys runs of the sign-off mutant check took 19 GB
beside it. The partition of this RTL has no route, no views from a routed
database and no sign-off. The views written from its detailed placement
(``make port-abstract``, one corner a run) serve the top below.

Top placement
-------------

``make top-place TOP_THREADS=6`` on 34e2782 with those views placed the top
at 78% of the core, partitions included (75% before), and read -62.9 ps in
mode ``flow`` at the slow corner with ideal clocks. The families are the
slice's queue fill (-61.2 ps), the ring output (-61.8 ps), the ring stage
hop (-50.5 ps), ``data7_line`` (-51.0 ps) and the crossbar write (-16.7 ps).
That placement ran with the scan port budgets of 40 top chains (the SDC was
fixed in 238df20) and was placed again from repair on.

Not run
-------

The partition's detailed route, both levels' sign-off, the top's route and
the hand-off views of either level are not run on this RTL.
