Protocol models
===============

Credit flow control and per-queue order are checked in two Murphi models
before the credit tracker, buffer manager, drain arbiter and bundler are
written. The link model holds the messages between the link partner and one
partition. The pipeline model holds one partition cycle by cycle, with the
tables of the Glaucodot-RCM plan (section Partition pipeline). Both are
explicit-state models checked with Rumur. A third model, in Python, sizes
the crossbar queues.

``make model`` builds and checks both Murphi models and fails on any error,
time-out or missing summary. ``make model-bugs`` checks the deliberate-bug
variants listed below and fails if any of them passes. ``make queue-model``
runs the crossbar queue model. None of them runs in CI.

Link model
----------

The link model contains a link partner that holds credits per queue and sends
headers and data chunks in order over a link of three slots, the partition's
credit check, its per-queue message store, its list of data-carrying headers
that still owe chunks, the drain, the bundler's freed counts and credit
field, the transmit side's ``crd_take``, and returns in flight back to the
partner. Software and the link layer add four actions: disable, core reset,
link re-initialization and CREDIT writes, and enable.

A message that a state does not expect is an error. The partner is legal, so
an overrun, a chunk with no pending line, a seventeenth pending data header,
a full header store or a full line store are all errors.

=======================  ==============  ===================================
Size                     Model           Design
=======================  ==============  ===================================
queues                   3               40 (5 channels, 8 contexts)
advertised credits       0 to 2          0 to 511
header entries           3               256
lines                    2               128
chunks a line            2               4
pending data headers     2               16
link slots in flight     3               any
control events a run     2               any
=======================  ==============  ===================================

Queue 0 is a channel without a line in context 0, and queues 1 and 2 are one
data-carrying channel in contexts 0 and 1. Every queue starts with one
advertised credit. A CREDIT write may set any queue to 0, 1 or 2 while the
port is disabled and drained, and enable is refused while the sums exceed the
store.

Properties:

- credit conservation: while the port is enabled and the link is initialized,
  for every queue the partner's credits, headers on the link, held messages,
  freed counts, the credit field and returns in flight add up to the
  advertised count;
- at quiescence the partner holds exactly the advertised credits;
- no legal header is flagged as overrun, and the header and line stores never
  overflow;
- each chunk lands in the line of the header that owes it, at its position;
- messages of a queue drain in the order that the partner sent them;
- a quiescent enabled state can be reached from every reachable state, which
  is the deadlock check.

The model leaves out the crossbar, slices and the drain's eligibility rules,
malformed and reserved slots, the 15-credit limit of one return and the
choice among more returns than the field holds (the field here holds every
queue), and the register handshake. Each slot is its own beat, so a disable
takes effect between any two slots.

Pipeline model
--------------

One rule firing of the pipeline model is one ``clk`` cycle. The partner
chooses a beat of two slots, each empty, a header or a chunk, within its
credits and its owed chunks. Every stage then computes from the registers as
they stand at the start of the cycle:

=====  ===============================================================
Edge   Model content
=====  ===============================================================
0, 1   the beat, already unpacked, in one register
2      remaining credits per (channel, context), bank choice by
       prefetched-entry count, a prefetch list and a search register per
       bank over its free vector, the same for lines, the pending-chunk
       list, queue links (head, tail, next), the H2D Rsp allocated and
       drained counts and the count stored with each H2D Req
3      one write a bank a cycle from its write queue, chunk writes,
       written marks, line chunk counts
4      round robin over queues whose head is written, whose line is
       complete, whose (slice, class) has a crossbar credit, with line
       output space and the snoop mark set, the H2D Req queue left out while
       the H2D Rsp queue holds two messages and its head is ready, entry and
       line freed, and the snoop mark of the H2D Req head updated from this
       cycle's counts
5      header and line read, line output register with ``data_ready``
=====  ===============================================================

The bundler takes freed credits into a field, and ``crd_take`` returns them
to the partner. Crossbar credits come back as pulses at any time after the
header leaves, which covers the fixed three-cycle return.

The model has one slice, so crossbar credits are per class, with one credit
each. Credits are held for H2D Req context 0, H2D Rsp contexts 0 and 1, and
M2S RwD context 0. As in the partition, both H2D Rsp contexts drain from one
queue, so there are three drain queues. It is checked in two runs, because
all four credit pairs at once exceed five minutes:

======  ==============================================  =====================
Run     Advertised credits (Req, Rsp 0, Rsp 1, RwD)     Purpose
======  ==============================================  =====================
0       1, 1, 1, 0                                      snoop after GO
1       0, 2, 0, 1                                      order within a queue,
                                                        lines and chunks
======  ==============================================  =====================

=========================  ======  ===========================================
Size                       Model   Design
=========================  ======  ===========================================
banks                      2       4
entries a bank             2       64
prefetched entries a bank  2       8
bank write queue           2       7
lines                      2       128
prefetched lines           1       not stated
slots a beat               2       4
chunks a line              2       4
pending data headers       2       16
response counters          3 bits  9 bits
=========================  ======  ===========================================

The write queue is scaled from its derivation. The design's bank receives at
most eight headers in two cycles and writes one a cycle, so it holds seven. In
the model a beat carries two headers, but a bank of two entries never holds
more than two unwritten entries, because a bank never gets more headers than
its prefetched entries. Its write queue therefore holds two. The response
counters are scaled so that their half range of four exceeds the two
responses that can be held.

Properties:

- every header entry and every line is in exactly one place (free vector,
  search register, prefetch list or one queue), and none is freed twice;
- no legal header is flagged as overrun, and no allocation finds its prefetch
  list empty;
- the header and line read at edge 5 are the ones written for the drained
  message, and no entry or line is read in the cycle in which it is written;
- messages of each (channel, context) leave in arrival order;
- an H2D Req leaves only after every H2D Rsp that arrived before it;
- the snoop rule never holds an H2D Req whose earlier responses have all left;
- no bank write queue overflows;
- the remaining credits equal the advertised count less the held messages,
  and credits are conserved between partner, pipeline and bundler;
- a state with every queue empty and every credit at the partner can be
  reached from every reachable state.

The model leaves out port disable and core reset (the link model has them),
more than one slice, a run with all four queues, a second H2D Req, so the
snoop rule is checked only for an H2D Req at its queue head, overrun and
malformed headers, the flit limit of four headers, and the early decode of
low credit counts, which is taken to equal the count. At most one of a
crossbar credit pulse, ``data_ready`` and ``crd_take`` occurs in a cycle.
It has no registers for the first entries of a queue and no link-table
read, so it appends accepted headers at edge 2 instead of edge 3, never holds
a head for the cycle in which the read turns to its queue (Glaucodot-RCM
plan, section Queue heads), and counts a freed credit at its drain instead
of two edges later.

Runs
----

Run of ``make model`` on 2026-12-24 with Rumur 2025.02.02 and GCC 12.4
(``-O2 -mcx16``), two verifier threads:

==============  ===========  ============  ==========  ========
Model           States       Rules fired   Time        Verdict
==============  ===========  ============  ==========  ========
link            1,344,245    10,942,287    20 s        no error
pipeline run 0  28,386       105,028       5 s         no error
pipeline run 1  94,522       651,851       24 s        no error
==============  ===========  ============  ==========  ========

Both pipeline runs give the same counts and no error with the H2D Req queue
left out beside two ready GOs. The case is reached in run 0, where a probe
invariant against a ready H2D Req head beside two ready GOs fails after 92
states. Every variant of ``make model-bugs`` still gives its counterexample.

Run of ``make model-bugs`` on 2026-12-24, in which every variant gives a
counterexample. With two threads the first error found can change from run
to run, and link variant 1 has given each of the three listed:

=========================  ====================================================  =========================================
Variant                    Change                                                Counterexample
=========================  ====================================================  =========================================
link 1                     enable without link re-initialization                 credit duplicated, legal header
                                                                                 flagged as overrun, or chunk with no
                                                                                 pending line
link 2                     enable before the port has drained                    credit conservation
link 3                     chunk list kept across a disable                      pending data header limit exceeded
pipeline 1 (run 0)         a drain queue for each H2D Rsp context                snoop overtakes GO
pipeline 2 (run 0)         snoop count compared without the kept mark            H2D Req held after its GOs have left
pipeline 3 (run 1)         queue links without the drain-and-append rule         entry held in no queue
pipeline 4 (run 0)         bank write queue of one                               bank write queue overflow
=========================  ====================================================  =========================================

Rules settled by the models
---------------------------

The plan and the interface specification leave the following open. The models
use these rules, and the RTL must follow them.

Snoop count in allocation order. Counting every drained H2D Rsp is not
enough when H2D Rsp queues of different contexts drain out of order. A snoop
can then find its count reached by a later response while an earlier GO is
still held (pipeline variant 1). The H2D Rsp of all contexts therefore share
one drain queue, so the drained count follows allocation order. An H2D Req
stores the number of H2D Rsp allocated before it, in slot order within a
beat, and is compared with the drained count, which includes a response
drained in the same cycle.

Snoop mark. While an H2D Req waits for a request credit, responses keep
draining, and after half the counter range a modulo comparison turns false
again (pipeline variant 2). With the 9-bit counters that is 256 responses,
and a request can then wait until another 256 arrive, or for good. The queue
head is therefore compared in every cycle, and once its count is reached it
is marked eligible and stays so. Since the head is compared in every cycle
and the count moves by one at most, its comparison always lies within half
the range. A head is also marked when no H2D Rsp is held. The model has a
single H2D Req entry, so it covers the head only. In the partition a request
behind the head can still see its difference wrap before it becomes the head.
It is then marked as soon as no H2D Rsp is held, so it waits longer but never
for good, as the Glaucodot-RCM plan states under the drain arbiter.

Drain and append in one cycle. When the drain takes the only entry of a queue
in the cycle in which the allocator links a new entry to it, head and tail
both take the new entry. Otherwise the new entry is written to the next field
of the old tail, and head takes the next field of the drained entry. Updating
the two halves separately loses the new entry (pipeline variant 3).

Disable with incomplete messages. A message still owed chunks at disable can
never complete, because its chunks arrive in beats that the disabled port
drops, so STATUS bit 1 would never rise. At disable such messages are dropped
with their lines, their credits are discarded as for any credit freed while
disabled, and the pending-chunk list is cleared. Keeping the list makes the
first chunks after the next enable fill a stale line (link variant 3).

Enable after drained. Enable returns every advertised credit, so enabling
while messages are still held gives the partner credits for entries that
are still in use (link variant 2). The enable sequence therefore waits for
STATUS bit 1 after the link re-initialization and before CTRL bit 0 is set.
The interface specification does not refuse such an enable, so the model
treats the wait as part of the sequence.

Freed credits across disable. At disable the bundler's freed counts and its
field are cleared, and at enable the advertised counts become the freed
counts. A core reset also restores CREDIT to its reset values.

Allocation details. A header goes to the bank with the most prefetched
entries, ties to the lower bank, and a bank never receives more headers in a
beat than its prefetched entries. A search result enters the prefetch list in
the cycle after it is found, and the list may pop and push in one cycle. An
entry or line freed by the drain at edge 4 is seen by the search in the next
cycle. It cannot be allocated again before edge 7, so the read at edge 5 is
safe. A data-carrying message is drained only when neither the line read
register nor the line output register holds a line.

Partner limit on pending data headers. A partner that never has more than 16
data-carrying headers whose chunks it has not all sent never makes the
partition hold a seventeenth, because the link keeps order.

Bench cases from the counterexamples
------------------------------------

Each counterexample is a directed testbench case. Crossbar credits are
withheld by not pulsing ``hdr_credit`` after the initial credits are used.

================================  =============================================================
Case                              Stimulus and expected result
================================  =============================================================
snoop after GO across contexts    H2D Rsp X of context 1 to slice 1, with the response credits of
                                  slice 1 already used and withheld. Then in one later beat an
                                  H2D Req R and an H2D Rsp Y of context 0 to slice 2, whose
                                  credits are available. Y leaves, and R must not leave before X.
                                  Return the slice 1 credits, and X then R leave.
snoop count wrap                  An H2D Req R to slice 0 with the request credits of slice 0
                                  withheld. Send 300 H2D Rsp after R, to other slices, with their
                                  credits returned, then stop responses and return the slice 0
                                  credits. R must leave.
drain and append                  One H2D Rsp of (channel 1, context 0), and two cycles later a
                                  beat with a second header of the same queue, every credit
                                  available. The first is drained in the cycle in which the
                                  second is allocated. Both must leave, in order.
enable before drained             A message held by withheld crossbar credits, disable, link
                                  re-initialization, enable before STATUS bit 1. The partner
                                  then uses the full grant and sees overruns, as the
                                  interface specification states for a wrong sequence.
disable with chunks owed          An M2S RwD header in the last beat before the disable and its
                                  chunks in the next beats. After re-initialization and enable,
                                  the next M2S RwD lines must hold their own chunks, and STATUS
                                  bit 1 must rise before the enable.
re-enable without re-init         Enable, disable, enable again without clearing the partner's
                                  credits: the partner holds more than the advertised count.
two headers to one bank           Covered by the bank-full case of finding R5.
================================  =============================================================

Crossbar queue sizing
---------------------

The queue model is a cycle model of the partition's drain and the header
crossbar with its credit loop (plan, section Header crossbar). Each of eight
ports receives four-header flits at one flit every 4.24 cycles, which is
0.943 headers a cycle or 512 Gb/s. A header has a uniformly random channel, so
3/5 are requests and 2/5 responses, a random context and a uniformly random
slice. The partition drains one header a cycle, round robin over its
4 x ``SRC_CTX`` + 1 queues with the H2D Rsp of every context in one queue,
and sends a header only with a credit for its (slice, class). A header decided
at edge X is in the ``hdr_*`` register at X+1, the transport register at X+2
and its (input, slice, class) queue at X+3, and it can take a lane at X+4. A
header that leaves its queue at edge t returns its credit to the partition's
counter at t+3. Each relay stage of an (input, slice) pair adds one cycle to
both, and ``--relay`` chooses the stages: ``placed`` (the default) takes the
table ``XBAR_RELAY_STAGES`` of the RTL, and a number gives every pair that
many. Each slice arbiter follows the RTL: one round-robin pick for
each (class, group of inputs of one parity), at most two headers a cycle from
different groups, a request and a response paired only across the groups, and
the classes taking turns when no such pair exists. ``--arbiter any`` puts in
its place an arbiter that takes two headers from any of the eight inputs
(Glaucodot-RCM plan, section Queue sizing). Slices are always ready.
One header a cycle at a port is 543 Gb/s.

The model is first checked against the single-register crossbar of finding
R1. With one register per input, saturated ports and reload in the cycle of
the grant, it gives 0.738 headers a cycle a port against 0.739 in the
finding, and the script fails if the two differ by more than 3%.
``make model-bugs`` also runs this check with a wrong expected rate and
requires it to fail.

``make queue-model`` runs every pair of request and response depths from 2,
4, 6, 8, 12 and 16, each at the link's offered load and with saturated ports,
for 60,000 cycles with the first 2,000 not measured, and takes the worst port
over seeds 1 to 3. The rate of the worst port at saturation is the crossbar's
capacity, and the depths must give 3% above the offered load, 0.972 headers
a cycle (527 Gb/s). The script prints the smallest pair that reaches it and
fails when none does. Its result is in the Glaucodot-RCM plan, section Queue
sizing. ``--contexts`` sets ``SRC_CTX`` (4 by default), and ``--depths`` takes
another list of depths.

The model leaves out slice ``ready`` stalls, the crossbar's snoop-after-GO
rule, the partition's snoop rule and line output stalls, all of which hold
headers longer, so the capacity that it gives is an upper bound. It also
leaves out the link's credits, which would stop a port whose backlog reached
its 248 advertised headers. At depths of four or more the backlog stays below
that.
