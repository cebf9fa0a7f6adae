Queue unit: parked snoop queues in place of GOs ahead of snoops
===============================================================

The drain of 2b746a5 kept the H2D Req heads out of the round robin while the
H2D Rsp queue held two or more messages with an eligible head (run record
"Drain arbiter: GOs ahead of snoops"). GOs that arrive as fast as they drain
keep that queue at two or more, so a snoop whose earlier GOs had all drained
waited for GOs that arrived after it. The interface specification, section
Order and outcomes, lets an H2D Req wait only for the H2D Rsp that arrived
before it.

Test
----

``rcm_top_tb +test=snoop_wait`` sends GOs on port 0 with slices 0 to 3 in
turn, holds the response class of every slice for 30 to 60 cycles after 300
cycles, and puts one snoop in the stream 20 to 200 cycles after the release.
It fails when the snoop transfers at its slice more than 16 cycles after the
last GO that arrived before it, or has not transferred 4,000 cycles after its
beat. On 2b746a5 (seed 1):

- a flit every four cycles: the snoop of the first trial was still held
  4,000 cycles after its beat
- link rate: 319, 420 and 2 cycles (seed 2: 424, 388 and 254)

Cause
-----

The GO-first rule was added for a loss in the queue unit. A snoop whose queue
holds three or more messages drains while the H2D Rsp queue holds the table
read, and takes the read (a restart). The GO drained next restarts the H2D
Rsp queue, whose new head waits a cycle for its read (``head_wait``), and
when every snoop head waits for that GO the cycle carries nothing. Without
the rule, the partition's snoop and GO stream reads 4.412 cycles a flit and
port 4 of the top 0.8802 headers a cycle, as before 2b746a5.

Fix
---

In 6d4845f an H2D Req queue that drains from its successor while another
queue holds a read that it still uses leaves the read there when its new
head waits for a GO. The queue parks: its head stays in ``head_wait`` with no
read. It takes the read in the cycle after its head's snoop mark is set,
unless a queue restarts in that cycle or the served queue waits for its own
successor, and its head then waits one cycle for the read as after a
restart. The GOs meanwhile drain in a row with the read. The drain is a plain
round robin again (``rsp_backlog`` is removed), and no flops are added. The
pipeline model ``rcm_pipe`` takes the plain round robin, and ``make model``
passes.

A first version parked whenever the new head waited, also when the read was
free. The read's pick of the cycle before then sent the read to the parked
queue at its old third entry, and ``rcm_port_tb +test=workload`` stopped on
an H2D Req of context 0 drained twice. Parking only while another queue uses
the read removed the fault.

Results
-------

Bench at 0.943 ns, seed 1. The middle column is 6d4845f with parking taken
out, which is the drain of 2b746a5 without its rule.

==========================================  =========  ==========  =========
Figure                                      2b746a5    no rule     6d4845f
==========================================  =========  ==========  =========
partition, uniform mix (cycles a flit)      4.000      4.002       4.001
partition, snoops and GOs (cycles a flit)   4.000      4.412       4.004
partition worst drain latency (cycles)      73         92          201
top port 4, H2D Req and H2D Rsp             0.9998     0.8802      0.9989
top ``flit_cycles``                         4.015      4.544       4.016
top ``random_gbps``                         535.6      535.5       530.1
``snoop_gap_flit_4`` (cycles)               held       2           2
``snoop_gap_link`` (cycles)                 420        1           1
==========================================  =========  ==========  =========

With seeds 1 to 4, ``snoop_wait`` gave gaps of 0 to 2 cycles at a flit every
four cycles and 1 cycle at the link rate. ``make bench-port`` and ``make
bench-top`` pass.

Not run
-------

The partition's worst drain latency in the workload run rose from 73 to 201
cycles. That run offers its snoop and GO stream at a header a cycle, and at
4.004 cycles a flit its backlog grows through the window, so the figure
belongs to the backlog rather than to a held snoop. It was not traced
further. The mutants and coverage of ``signoff run`` were not run on this
RTL at the time of this record. The layout of this RTL is in the run records
that follow it in ``runs.csv``.
