Glaucodot-RCM plan
==================

Glaucodot-RCM is the receive credit manager for the eight CXL ports of the
accelerator. Each port has its own partition, ``rcm_port``, which takes
256-byte flits from the link layer as four 512-bit beats, stores their
messages, drains them towards the four slices of the coherence engine and
returns freed credits to the transmit side. The block top, ``rcm_top``, holds
eight copies of the hardened partition (``u_port0`` to ``u_port7``), the header
crossbar to the slices, the register splitter, the two fabric ring stages and
the reset pipelines. The block is built in the ASAP7 PDK with
OpenROAD-flow-scripts through synthesis and the project's Tcl stages after it.

Ports, message formats, register offsets, outcomes and latencies are given in
the Glaucodot-RCM interface specification and are not repeated here. The
Murphi models of the link protocol and of the partition pipeline, and the
queue model of the crossbar, are described in Glaucodot-RCM protocol models.

Levels and sizes
----------------

=============================  ================================================
Item                           Value
=============================  ================================================
Partitions                     8 copies of ``rcm_port``, one a port
Source contexts (``SRC_CTX``)  4, with 4 to 12 accepted
Channels                       5, in two classes
Header store                   4 banks, each one ``rcm_hdr_ram`` of 64 x 128 bits
Line store                     one ``rcm_line_ram`` of 128 x 512 bits
Macros                         16 a partition, 128 in all
Crossbar queues                64, one for each (input, slice, class)
Core clock                     943 ps (1.06 GHz)
=============================  ================================================

Each ``rcm_hdr_ram`` is two ``fakeregfile_64x64``, and the ``rcm_line_ram`` is
eight ``fakeregfile_128x64``, in which macros 2k and 2k+1 hold chunk position
k of every line. Every macro is behind its wrapper, and so are the clock gates
(``rcm_clock_gate``) and the synchronizers (``rcm_sync``). The register files
have a typical timing view only, so they carry a 10% derate, and every timing
or power figure that rests on them is an estimate.

A x8 link at 64 GT/s delivers 512 Gb/s. One 512-bit beat a cycle at 1.06 GHz
is 543 Gb/s, so a partition that takes a flit every four cycles has 6% in
hand over the link. A flit carries at most four headers, so a port receives at
most 512/543 = 0.943 headers a cycle on average, and the drain, at one header
a cycle, keeps up. The limit of four headers a flit is the link layer's and is
not checked by the partition. The depths derived under the partition pipeline
rest on it, and a flit with more headers is outside the design's range.

Messages and credits
--------------------

Flits and channels
~~~~~~~~~~~~~~~~~~

A beat holds four 128-bit slots, each of which is empty, a header, a 16-byte
data chunk or reserved. A header carries a 112-bit message with its channel,
source context, CQID and line address. H2D Data and M2S RwD carry a 64-byte
line, which follows the header as four chunks in later slots. H2D Req, M2S Req
and M2S RwD form the request class, and H2D Rsp and H2D Data the response
class. The class decides the crossbar queue, the crossbar credit and the
slice's ready bit that a message uses.

Credits
~~~~~~~

One credit covers one message, header and line together, and is kept for each
(channel, context). The partition holds the advertised count of every pair in
a CREDIT register and its outstanding count, the messages accepted and not yet
drained. The flit input has no ready, so credits are the only flow control and
an accepted message must always find room. An accepted message holds one
header entry, and one line if it carries data, from its allocation at edge 2
until its drain. Because no pair's outstanding count exceeds its advertised
count, the header store never holds more messages than the sum of all
advertised counts, and the line store never more lines than the sum over
channels 2 and 4. Enable is refused when these sums exceed 256 headers or 128
lines. Allocation therefore never meets a full store and has no failure path.

An entry and its line return to their free vectors one edge after the drain,
at the same edge as the outstanding count falls. The credit reaches
``crd_field`` one edge or more after that (section Output and credit return),
so an entry is always free before the sender can spend the credit again.

The reset values fill the line store exactly. With four contexts, channels 2
and 4 get 128 / (2 x 4) = 16 credits a context, and channels 0, 1 and 3 share
the remaining 128 header entries at 10 a context (128 / 12, rounded down), so
248 headers are advertised in all and eight entries are left over.

``SRC_CTX`` is 4 to keep the partition's size down (Glaucodot-RCM design
review, A8). It sets the number of drain queues, credit counters and bundler
counts.
Values from 4 to 12 need no other change to the design, but fewer contexts
lower the crossbar's capacity (see Queue sizing).

Partition pipeline
------------------

Edges are counted from the edge that captures a beat in the input register.

====  ============================  ==========================================================
Edge  Unit                          Work
====  ============================  ==========================================================
0     input register                beat and sideband captured next to the south pins
1     slot unpacker                 slots decoded, headers compacted in slot order and tagged
                                    with their slice, chunks assigned and rotated
2     credit tracker and allocator  credits checked and counted, header entries and lines
                                    allocated, queue links registered
3     buffer manager                bank write queues, line chunk writes, entries marked written,
                                    headers appended to their queues
4     drain arbiter                 round-robin choice of an eligible queue, SRAM read address
5     output registers              header to ``hdr_*``, line to ``data_*``
====  ============================  ==========================================================

Unpacking and slice tagging
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unpacker decodes the four slot kinds of a beat, compacts its headers in
slot order and tags each header with its coherence-engine slice. H2D Req, M2S
Req and M2S RwD take the address hash of the interface specification. H2D Rsp
and H2D Data carry no address. The slice that issued the request writes its
own number into CQID[11:10], so these two channels are tagged from those bits
and every completion goes back to the slice that holds its request. An address
hash would send a GO or its data to a slice that never issued the request, and
the request would never complete (Glaucodot-RCM design review, R3). A header with a channel code of 5 to 7 is
dropped here and counted.

Chunk assignment
~~~~~~~~~~~~~~~~

Data-carrying headers enter a pending list in header order, and each chunk,
taken in slot order, goes to the oldest header in the list at that header's
next chunk position. A header leaves the list with its fourth chunk. At most
16 headers may owe chunks. A data-carrying header that would be the 17th is
dropped, counted as malformed, takes no credit and is owed no chunks. A chunk
that finds the list empty is discarded and counted.

The list's storage (``rcm_port_line_list``) has 32 slots. A beat's headers
join it at edge 2, while the chunk that completes the oldest header removes
that header only at edge 3, so for one edge it holds up to 17 headers.

Chunk assignment does not depend on credits, so it is complete at edge 1. A
header found to be an overrun at edge 2 keeps its place in the list, and its
four chunks are discarded as they arrive instead of being written. A dropped
header therefore never shifts the payload of the headers after it.

Within one beat, the chunks that are kept go to different chunk positions,
because a position can recur only after four kept chunks. Each macro pair of
the line store therefore takes at most one write a cycle, and chunk writes
need no queue.

Credit check and allocation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Edge 2 is the one-cycle loop of the design. A beat may arrive in every cycle,
and its headers must be checked against credits and given entries before the
next beat's state is known. The loop is kept to counting, compaction and a
pop.

Each (channel, context) holds its remaining credits (advertised less
outstanding) as a count, together with registered flags that say whether at
least one, two, three or four credits remain. The flags for the next cycle are
decoded from the next count at the end of each cycle, so the check reads flags
and never a comparator. The unpacker gives each header the number of headers
of the same pair ahead of it in the beat, and the header with n ahead is
accepted when the flag for n + 1 is set. A header whose context is
``SRC_CTX`` or more is an overrun.

The accepted headers are compacted into ranks 0 to 3 by a prefix count over
their slot order. Each rank meets a registered assignment to a bank and a
slot within it, made in the cycle before. The ranks are dealt to the banks in
order of free-entry count, most first, with ties to the lower bank, and each
bank in turn takes as many ranks as it can take, which is the smallest of
four, the entries in its prefetch list and the room in its write queue. The
number of headers accepted in a cycle is known only late in it, so the
assignment for the next cycle is made for each number from 0 to 4, from each
bank's prefetch and room flags after the entries that number takes, and the
accepted number selects one of the five at the end of the cycle. A bank is
never given more headers than it has free entries, because its prefetch list
holds only free entries. The order comes from the registered free counts, one
cycle old, which can only choose a different bank, never overfill one.

Each rank pops the next entry from the prefetch list of its bank, and each
accepted data-carrying header pops a line from the line prefetch list in the
same way. The link from the tail of its queue to the entry is registered in
the same cycle, so the order of a queue holds however its entries are spread
over the banks. The updates of the remaining counts, the free counts and the
bank order are outside the loop, and so are the queues themselves, which take
the accepted headers one edge later (section Queue heads).

Each accepted H2D Req also stores the number of H2D Rsp accepted before it,
counting those earlier in the same beat, as a 9-bit count in the spare bits of
its header entry. Its use is given under the drain arbiter.

Write queue and prefetch depths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank writes one header a cycle, and a beat can send all four of its headers
to one bank, as it must when the other three banks are full. Because a flit carries at most four headers, the
number of headers H(w) that w consecutive beats can bring to one bank is four
for each flit that the window touches. A window that starts at the last beat
of a flit touches two flits in 2 to 5 beats, three in 6 to 9 and so on, so
H(w) rises by four at w = 2, 6, 10 and every fourth beat after.

A header allocated at edge k waits in the bank's write queue, and the first
write of the window is at edge k + 1. Within w beats the bank writes w - 1
headers, so the queue holds at most H(w) - (w - 1) headers.

A prefetched entry that is popped at edge t is replaced at edge t + 1 from the
candidate that the free-vector search holds, and the new entry can be popped
at edge t + 2. The search finds one free entry a cycle, so within w beats
w - 2 refills can be used, and the list must hold H(w) - (w - 2) entries at
the start of the window.

==========  ======  ===================  ================
Window w    H(w)    Write queue entries  Prefetch entries
==========  ======  ===================  ================
1           4       4                    4
2           8       7                    8
5           8       4                    5
6           12      7                    8
9           12      4                    5
10          16      7                    8
==========  ======  ===================  ================

The maxima give a write queue of seven entries and a prefetch list of eight
entries a bank. The list needs one entry more than the queue because its
refill takes one cycle longer than a write. The line store allocates at most
four lines a beat under the same flit limit, so its prefetch list also holds
eight lines. With all four headers of a beat in one bank, they are written at
edges 3 to 6, which is early enough for the last of them to leave at edge 8
(section Latency).

Buffer manager
~~~~~~~~~~~~~~

At edge 3 each bank writes the header at the head of its write queue, and the
line store writes the chunks of the beat into their macro pairs. A header
entry is marked written after its write, and a line is complete when its four
chunk bits are set. The drain arbiter sees these marks one edge after the
write, so an entry is never read in the cycle in which it is written.

A write queue slot is clocked in every cycle in which the unpacked headers
could reach it, which is decided from its write pointer, its room and the
number of unpacked headers. These are all registers, so the gate enable does
not wait for the credit check or the bank choice. A slot that is clocked
without a header is free, and its value is never read. The bank's write
address is registered one cycle ahead from the slot that the read pointer
moves to, so the written marks are compared against a register.

Queue heads
~~~~~~~~~~~

A queue is a list in the link table of 256 rows, one row for each header
entry, which holds the entry after it with its slice and stored count. The
first three entries of every queue are kept in registers (head, successor and
third entry), so that the arbiter and the queue never wait for the table in
the common case. The headers accepted at edge 2 are appended at edge 3, when
their links are also stored in the table. Each table row is clocked through
a gate of its own, which opens only in a cycle that writes a link to the row,
so the table's flops have no hold path. The gate enable is therefore part of
the function and not only a power saving. A header appended in this way is
written in that cycle at the earliest, so its marks start from that cycle's
writes and completions. An appended header that becomes one of the first
three entries of its queue is taken from the appended headers, not from the
table. Each queue keeps only the stored bits that the drain reads: the count
of an H2D Req, the context of an H2D Rsp and the line of H2D Data and M2S
RwD.

The table is read at one row a cycle, for one queue at a time, and the read
ends in a register (``ahead``) with no logic between the table and it. The
read row is the third entry of the queue that the read serves, so the row
read is its fourth. When the queue drains, each of its entries moves up by
one register, the row read becomes its third entry, and the next read is at
that row. The read row is either the row read or a row register, chosen by a
select that is registered in the cycle before, so the drain's choice of the
next row ends at these registers and the read starts from them. Only the row
read leads from one table read to the next, so the loop is a single table
read between registers, and one queue can drain in back-to-back cycles while
each read takes a cycle of its own. The entry bits of the table, which lead
to the next read, are read through a second copy of the row registers and
the select, so each copy drives about half of the table's 4,864 bits. The
marks of an entry that comes from the table are looked up in the following
cycle, from a registered copy of its entry.

When a queue of three or more entries drains while the read is not on it,
its third entry becomes its successor and the read turns to it, at the row
of that successor. The read in the next cycle brings the queue's new third
entry, and for that cycle the head is not eligible (``head_wait``). The cycle
is lost to the drain only when no other queue is eligible in it, so queues
that drain in turn still give one drain a cycle.

An H2D Req queue parks instead when its new head still waits for a GO and
another queue holds the read with more than two entries. Its head then waits
without the read. Taking the read would restart the H2D Rsp queue at its next
drain, and its head would wait a cycle that the snoops behind that GO could
not use. A queue that drains without the read in a cycle in which a waiting
queue takes it also waits in this way. A waiting queue whose head may drain
takes the read, and its head then waits one cycle as after a restart.
Waiting queues take the read in round-robin order. A take normally yields to
a restart and to a served queue that waits for its successor. Queues that
drain in turn can restart in every cycle, so after four cycles in which a
take was refused, takes go ahead of every restart but the H2D Rsp queue's
until no queue waits. A waiting queue thus takes the read within a bounded
time, whatever the other queues hold.

When the served queue is an H2D Req queue whose head or successor waits for
a GO, the read turns to the H2D Rsp queue if that queue holds more than two
entries. The test reads only registers, so the drain's choice does not reach
the read row through it. The H2D Rsp queue keeps its third entry in
a register, so the read starts at that entry in the next cycle, and the next
GO drains without a restart. A snoop queue that kept the read instead would
hold it while its head waited, the next GO would restart the H2D Rsp queue,
and nothing could drain in the cycle that its new head waits.

The read takes its queue in this order of priority:

1. a waiting queue whose head is marked, the next after the last one taken,
   when no queue restarts and the served queue does not wait for its
   successor, or after four refused cycles as above;
2. a queue that drains from its successor while the read is not on it, as
   above, unless it parks;
3. the H2D Rsp queue, while it holds more than two entries and the served
   queue is an H2D Req queue whose head or successor waits for a GO;
4. the queue that it serves, while that queue holds more than two entries;
5. an empty queue that takes three or more headers in one append, the
   lowest-numbered first;
6. the lowest-numbered queue that holds more than two entries, picked one
   cycle earlier and dropped if it drains in that cycle.

A queue that the read takes up by rules 3, 5 and 6 already holds its third
entry, and the read starts at it in the next cycle. An empty queue that takes
three or more headers in one beat is therefore served before its first drain
when the read is free, and a beat of four headers of one queue leaves at
edges 5 to 8 like four headers of four queues. When another queue holds the
read, the second header of the beat waits one cycle (section Latency).

Drain arbiter
~~~~~~~~~~~~~

At edge 4 the arbiter chooses one queue a cycle by round robin and sends its
head's read address to the bank and, for a data-carrying message, to the line
store. The queues are one for each (channel, context), except that the H2D Rsp
of all contexts share one queue, so there are 4 x ``SRC_CTX`` + 1 queues. A
queue head is eligible when all of the following hold:

- its header entry is marked written, and the head is not waiting for its
  successor (section Queue heads)
- for H2D Data and M2S RwD, its line is complete and the line output has room
- the partition holds a crossbar credit for the head's (slice, class)
- for an H2D Req, every H2D Rsp accepted before it has been drained

The partition holds ``XBAR_REQ_DEPTH`` request credits and ``XBAR_RSP_DEPTH``
response credits for each slice. A credit is spent at the drain decision and
returned by a pulse on ``hdr_credit``.

The last rule keeps a snoop behind an earlier GO of the same port. The
partition counts the H2D Rsp that it accepts and those that it drains, in 9
bits. When an H2D Req becomes the head of its queue, and in every cycle after
while it is not yet marked, it is marked eligible if no H2D Rsp is held, or if
the drained count less the count stored with the request, taken modulo 512,
is below 256. The mark is registered and is kept until the request drains.
The drained count names the right GOs only if H2D Rsp leave in the order in
which they were accepted, which is why they share one queue. With separate
queues a later GO of another context could drain first and let the snoop pass
the earlier one.

At most 255 H2D Rsp can be held beside the request, so a request that is still
waiting for a GO always gives a difference of 257 or more and is never taken
early. A head is compared in every cycle and the drained count rises by one
at most, so a head's difference cannot pass 256 before it is marked. A
request behind the head, while the head waits for its crossbar credit, can see
256 or more later H2D Rsp drain and then read as not eligible when it becomes
the head. It then waits until no H2D Rsp is held or until 256 more are
drained. This costs time only, and it never depends on a request being taken.

A snoop whose earlier GOs have all drained takes its turn in the round robin
like any other head, however many GOs arrive after it. When its queue waits
for the table read (section Queue heads) its head first takes the read, within
a bounded time, and then waits one cycle for it. The rates of snoop and GO
streams and the measured waits of a snoop are given in Glaucodot-RCM
testbenches, section Throughput results.

Output and credit return
~~~~~~~~~~~~~~~~~~~~~~~~

At edge 5 the header is loaded into ``hdr_*`` and the line, when there is one,
into the line output, which presents it on ``data_*`` with its tag and holds it
until ``data_ready``. Lines leave in drain order.

The bundler keeps a count of pending returns for each (channel, context). It
fills ``crd_field`` with up to four returns of up to 15 credits each and
clears what the transmit side takes.

A message is drained at the edge D at which the drain register takes it. At
D + 1 its entry and line return to their free vectors, the outstanding count
falls and the bundler registers the freed credit. The credit is added to the
pending count at D + 2. A return that already holds that (channel, context)
carries it in ``crd_field`` from D + 2, and otherwise the return takes the
pair at D + 3. With no other credit waiting, a freed credit therefore reaches
``crd_field`` 3 cycles after the drain, within the 4 cycles of the interface
specification.

Enabling the port loads every advertised count into the pending returns, which
is the first grant. While the port is disabled, freed credits are discarded
and ``crd_valid`` is 0.

Latency
~~~~~~~

With no contention at the drain, the first header of a beat leaves at edge 5
and the fourth at edge 8. When three or four headers of the beat go to one
queue while another queue that holds more than two entries keeps the table
read (section Queue heads), or while their own queue still holds the last
message of an earlier beat, so that it is not empty at the append and rule 5
does not pick it, the second of them waits one cycle and the last header of
the beat leaves by edge 9. Two full beats of one queue captured four cycles
apart leave the second beat at edges 5, 7, 8 and 9. Both meet the bound of 9 cycles at the
partition's drain outputs, the second with no cycle to spare. A data-carrying
message is complete when its last chunk is captured, and its header waits
only for that chunk's write. The crossbar adds 3 to 5 cycles, depending on
the (input, slice) pair (below), so a header reaches its slice at most 12 to
14 cycles after the beat that completes it.

The latency run of the partition bench (``rcm_port_tb +test=latency``, part
of ``make bench-port``) checks the drain bound of 9 cycles and the credit
bound of 4 for each of its 264 messages. Eighteen of its beats carry three or
four headers of one queue while a data queue holds three or four messages that
wait for their lines, and the worst of those headers leaves at exactly 9
cycles (``FIGURE head_wait_latency``). In six of them the data queue took its
third message a beat after the first two, so that only the last choice in the
read's order of priority (section Queue heads) gives it the read, and each of
these beats reaches 9 cycles.

Header crossbar
---------------

Structure
~~~~~~~~~

The eight partitions send at most one header a cycle each, and the four slices
take at most two a cycle each. Each input has a transport register in the
strip directly above its partition, loaded from ``hdr_*`` at edge E + 1 when
the partition's register is loaded at E. At E + 2 + r the header is written
into the queue of its (input, slice, class), where r is the number of relay
stages of the pair (see Relay stages). The 16 queues of one slice (eight
inputs, two classes) stand with that slice's arbiter and its two lane
registers in one group, and the lane registers sit next to the slice's pins.
The groups of slices 0 and 1 are in the west half of the strip and those of
slices 2 and 3 next to the north-east corner. The arbiter loads the lanes at
E + 3 + r at the earliest, so the crossbar takes 3 + r cycles.

Queues for each (input, slice) remove the head-of-line blocking of a single
register per input, in which a header for a busy slice holds back the next
header for an idle one. The split by class keeps a request that its slice does
not take from holding back a response, and the reverse.

Relay stages
~~~~~~~~~~~~

The wire delay is taken from the top placed with the round 3 partition views
(run record "rcm_top route with the round 3 partition views"), in which a
transfer from the transport register of input 0 to a request-queue entry of
slice 3 at global route took 1,317 ps over 1,256 um of buffered wire, about
1.05 ps/um. A cycle leaves about 800 ps between two registers after the
clock-to-output delay, the setup time and the uncertainty, and about 700 ps
once the 100 ps of skew is allowed for. The queue's write enable and head
logic take up to another 230 ps at the slice end. One cycle therefore covers
about 500 to 600 um of wire, and the inputs stand up to 1,256 um from the far
slice groups.

A pair whose input and slice group are more than 500 um apart passes one
relay stage, and a pair more than 1,000 um apart passes two, so that no
span between registers is longer than about 500 um. A stage is a register
for the pair's two write requests, its message and its two credit pulses. The
message has no reset. The request and credit bits of a stage are cleared by
the core reset copy of the input or of the slice, whichever end the stage is
nearer, and by the input's copy for a stage midway. The stages of a pair are
placed at even spacing along the strip between the input and the slice
group. The top's global placement gives each stage a region, a column 12 um
wide across the strip at its share of the span (run record "rcm_top placement
with the crossbar relay stages").

The distances below were measured in the detailed placement
(``3_3_detail_place.odb``) of the top with the round 3 partition views, from
the mean place of the input's transport register to the mean place of the
pair's queues in the slice group, as the sum of the x and y distances. The credit return, from the slice's
credit register to the input's return register, is shorter than the write on
every pair with a relay stage and at most 467 um on the others. Relay stages
are in parentheses.

=====  ============  ============  ============  ============
Input  Slice 0 (um)  Slice 1 (um)  Slice 2 (um)  Slice 3 (um)
=====  ============  ============  ============  ============
0      211           391           1,141 (2)     1,256 (2)
1      50            218           977 (1)       1,063 (2)
2      216           66            818 (1)       947 (1)
3      327           241           635 (1)       727 (1)
4      478           395           446           587 (1)
5      659 (1)       584 (1)       287           431
6      870 (1)       740 (1)       105           228
7      1,061 (2)     919 (1)       151           115
=====  ============  ============  ============  ============

The 15 pairs hold 19 stages in all (``XBAR_RELAY_STAGES`` in the package).
Every header and credit of a pair passes the same stages, so the order of the
pair is kept, and the go counts of a slice are taken behind the stages (see
Snoop after GO in the crossbar). Each stage adds one cycle to the write and
one to the credit return, so the credit loop of a (slice, class) grows by two
cycles a stage for that input. Headers of one port for different slices
have no order between them, so the different latencies of the pairs change
no ordering rule.

The workload run of the top bench (``rcm_top_tb +test=workload``) sends every
port's headers to all four slices with no contention and holds each header to
9 cycles plus its pair's crossbar latency after the beat that completes it. A
snoop that follows its GO as the last header of a full beat must take exactly
that long, on every pair.

Lanes
~~~~~

The arbiter of a slice keeps one round-robin order over its eight inputs for
each class and finds the first and second candidate of each class in that
order. It loads at most two headers a cycle, always from different inputs:

- when both classes have a candidate, the first request and the first
  response, or, when these share an input, the first of one class and the
  second of the other, the classes taking turns to give way;
- when only one class has candidates, its first and second candidate.

A request and a response that are loaded together take lanes 0 and 1. An
input sends at most one header to a slice in a cycle, and each of its two
queues is in order, so the order of each (input, channel, context) holds at
the slice.

The lanes have a ready latency of two. ``hdr<s>_ready`` is registered, and in
the following cycle only the heads of a class that was ready are loaded. They
are presented two cycles after the ready, and every presented lane transfers
in that cycle. No lane ever holds a header, so a class that is not ready never
holds back the other (Glaucodot-RCM design review, A1).

With uniform slices at the link rate, the eight inputs offer
8 x 0.943 / 4 = 1.89 headers a cycle to a slice against its limit of two, so
only a cycle in which one input holds every candidate moves a single header.
The queue model gives the capacity that results (see Queue sizing).

Queue sizing
~~~~~~~~~~~~

``XBAR_REQ_DEPTH`` and ``XBAR_RSP_DEPTH`` are sized by the queue model of
Glaucodot-RCM protocol models, section Crossbar queue sizing. It models the
partition's drain, the credit loop above and the slice arbiter, with eight
ports receiving four-header flits with uniformly random channels, contexts
and slices. Each depth pair is run at the link's offered load of 0.943
headers a cycle a port and with saturated ports, and the worst port at
saturation gives the crossbar's capacity. The goal is 3% above the offered
load, 0.972 headers a cycle (527 Gb/s), to leave room for slice stalls and
the snoop rules, which the model leaves out. The partition's crossbar credits
start at the queue depths.

The figures are from ``make queue-model`` (``python3
model/queue/xbar_queue.py``, ``SRC_CTX`` = 4) and from the same script with
``--contexts 8``, each 60,000 cycles with the first 2,000 not measured, worst
port over seeds 1 to 3. Rates are in Gb/s. The table below has no relay
stages (``--relay 0 --depths 2,3,4,6,8,12,16``).

==========  ==========  ==========  ==========
Req depth   Rsp depth   Capacity    Capacity
                        4 ctx       8 ctx
==========  ==========  ==========  ==========
2           2           508         520
3           3           521         526
4           2           523         523
4           3           525         528
4           4           525         529
6           3           528         528
6           4           525         530
8           4           530         533
16          16          533         533
==========  ==========  ==========  ==========

Every pair from a request depth of three carries the offered 512 Gb/s. At
depths of four the capacity is 525 Gb/s at ``SRC_CTX`` = 4 and 529 Gb/s at 8,
where depths of 4 and 3 already reach the margin. With four contexts the
partition has 17 drain queues, so a head that waits for its crossbar credit
holds back a larger share of the traffic. At four contexts no pair up to 4
and 4 reaches 527 Gb/s, and seeds 1 to 6 give the same 525 Gb/s. The pairs
with a request depth of 6 lie on either side of the goal, and a request
depth of 8 clears it with any response depth from 3. What limits the
capacity is the credit loop of a (slice, class), as the gain with deeper
request queues shows. The response depth matters little, because responses
are 2/5 of the headers. With a response depth of 2 the capacity stays
between 522 and 525 Gb/s at every request depth from four. Results differ by
up to about 0.01 headers a cycle between seeds.

By default the script models the relay stages of the table under Relay
stages (``--relay placed``), and ``--relay N`` puts N stages on every pair.
The figures below are from ``--relay placed --depths 2,3,4,6,8`` and
``--depths 16`` at four contexts, with the same cycles and seeds. The column
without relays is from the table above.

==========  ==========  ==============  ==============  ==============
Req depth   Rsp depth   Carried         Capacity        Capacity
                        with relays     with relays     without relays
==========  ==========  ==============  ==============  ==============
2           2           490             459             508
3           3           512             516             521
4           2           512             508             523
4           3           512             525             525
4           4           512             525             525
6           3           512             528             528
6           4           512             527             525
8           4           512             528             530
16          16          512             534             533
==========  ==========  ==============  ==============  ==============

A far pair's credit loop is two to four cycles longer, which costs capacity
only where the queues are shallow. At depths of four the capacity with the
stages is 525 Gb/s and the offered 512 Gb/s is carried. Every pair from a
request depth of three carries the offered load, and a request depth of two
does not. With two stages on every pair (``--relay 2``) depths of four give
520 Gb/s. The figures at eight contexts were not run with the stages. The
same script with ``--depths 4,7`` gives a capacity of 527 Gb/s at depths
of 7.

The model's traffic is uniform, and a port's traffic need not be. A
partition queue drains in order, so a single queue with random slices waits
whenever its head's (slice, class) has spent its credits, although the other
slices have credit. A pair carries at most its depth in headers per credit
loop, 8 cycles and 2 more for each relay stage. In the top bench's workload
run at depths of four, a single M2S Req or H2D Rsp queue is carried at 0.82
to 0.85 headers a cycle, below the link's 0.943, and at depths of 7 at 0.995
to 0.999 (run record "Pending-chunk list of 32 slots and crossbar queues of
seven entries"). ``XBAR_REQ_DEPTH`` and ``XBAR_RSP_DEPTH`` are therefore both
7, which the partition's 3-bit credit counters hold. A depth of 8 would give
about 0.9995 but needs a wider counter and another 7,168 flops. A queue whose
headers all go to one slice over two relay stages is carried at 7/12 of a
header a cycle, which stays open (Glaucodot-RCM design review, A2). Snoops
and GOs in equal parts are carried at the link rate (Glaucodot-RCM
testbenches, section Throughput results).

The crossbar's storage at depths of 7 is 64 queues of seven entries of 112
bits. Its place in the strip follows from the horizontal track count, which
is derived under the floorplan.

Snoop after GO in the crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition sends an H2D Req after the earlier H2D Rsp of its port, but the
two use different queues in the crossbar. For each input, the slice group
counts in 5 bits the H2D Rsp written into the response queue and the H2D Rsp
that leave it. A GO that leaves its queue is loaded into a lane and, with the
ready latency of two, transfers when it is presented, so a request loaded in a
later cycle reaches the slice after it.

Each request-queue entry stores the entered count at its write, and an H2D
Req waits until the left count less the stored count, modulo 32, is below 16.
The comparison is made for every entry in every cycle, and the wait is cleared
for good the first time it holds. At most ``XBAR_RSP_DEPTH`` H2D Rsp of one
input lie in the response queue beside the request, so a request still waiting
for a GO sees a difference of 25 or more. The left count rises by one a cycle
at most, so the difference cannot wrap past the request before its wait is
cleared, however long a stopped request class holds it.

The queue registers its head's eligibility a cycle ahead, for both outcomes
of a pop in that cycle, which keeps the fill and the count comparison out of
the arbiter's path.

Data tags and line matching
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lines do not pass the crossbar. Each leaves its partition on ``data<p>_`` with
the tag {channel is M2S RwD, slice[1:0]}. The partition drains a header and
its line together and presents lines in drain order, and the crossbar keeps
the order of each (input, slice, class). Each data channel lies in one class,
so the lines of one (port, slice, channel) leave in the order in which their
headers reach that slice. The slice matches them in that order to the
data-carrying headers that it takes.

Lines run ahead of their headers, so the line sink must accept lines without
waiting for headers. It must hold room for the lines of a port whose headers
have not transferred. Those headers are in the partition's ``hdr_*`` register,
the transport register, a relay stage or a queue, which together hold at most
the port's 4 x (``XBAR_REQ_DEPTH`` + ``XBAR_RSP_DEPTH``) = 56 crossbar
credits, or in a lane, at most two at each of four slices. The bound is 64 lines a port.

Register port
-------------

The splitter decodes ``reg_addr[15:12]`` and carries out one access at a time,
with a four-phase handshake to the selected partition or to its own
registers. In the partition, ``reg_req`` passes a two-stage synchronizer into
``clk``, and the acknowledge passes a two-stage synchronizer back into
``reg_clk`` in the splitter, which captures the read data with it. Address and
data are stable while ``reg_req`` is high, and the read data is held while
``reg_ack`` is high, so only the request and the acknowledge are
synchronized. The splitter captures an access in one ``reg_clk`` cycle,
decodes it in the next and raises the partition's request in the cycle after,
so address and data leave two ``reg_clk`` cycles ahead of the request. Each
wire from the splitter to a partition must therefore settle within one
``reg_clk`` period, of which the partition keeps its own part within half a
``clk`` period, and the acknowledge and read data within one ``reg_clk``
period.

The partition's handshake side is reset by ``reg_rst_n`` only. A core reset
during an access therefore never clears ``reg_ack``, and a partition whose
core is in reset answers at once with the error value, so the register port is
never blocked by a core reset.

CREDIT can be written only while the port is disabled and drained, because a
change during traffic could raise the occupancy above the store or drop a
sender's legal headers. Enable is refused when the sums exceed 256 headers or
128 lines. The counters saturate and are cleared by ``rst_n``. A refused
access, an access to an unmapped offset and an access during core reset all
return ``ERROR_VALUE`` and change nothing.

Resets
------

Each clock domain has one active-low reset, which passes two synchronizer
stages at the top and one distribution stage near the logic that it feeds, all
in its own domain. Every flop that needs a reset value takes it
synchronously. A reset's effect reaches the logic three cycles after the input
falls and ends three cycles after it rises.

Inside each partition the core reset passes one more register stage before
the units behind the input register (unpacker, credit tracker, free lists,
write queues, bank choice, line list, queues and drain arbiter). That stage
gives the reset tree to about 15,000 flops a whole cycle. The input register,
the output registers, the bundler and the register block take the reset
directly, so the partition's ports enter and leave reset on the same edges as
the crossbar. The inner units stay in reset for one cycle after the input
register leaves it, which is harmless because the first beat reaches the
unpacker only one edge after its capture.

Each crossbar slice does the same. Its queues, H2D Rsp counts and pop
registers take the core reset from a register for each input, and its
arbitration state from one more, so that each copy is placed beside its
loads. The ready, lane and credit registers take the slice's copy directly. A
write that the input or relay register before a queue loads on its first edge
out of reset reaches the queue on the next edge, the first on which the queue
is out of reset, so no write is lost. When the reset starts, ``ready_q`` is
cleared one edge before the queues, so no queue is popped in the extra cycle,
and a pulse still in the pop registers is not passed on because the credit
register is already held in reset.

The ring reset pipeline ends in two copies, one beside each ring stage, since
the stages stand about 1,100 um apart. Its synchronizer is placed midway, so
that the wire from the ``ring_rst_n`` pin on the west edge and each copy's hop
span about 550 um. Both copies load the same synchronizer output, so the two
stages enter and leave reset on the same ``ring_clk`` edge.

Each reset alone
~~~~~~~~~~~~~~~~

``rst_n`` alone drops every stored message, credit count, pending line and
crossbar queue, clears the counters and CTRL, and leaves every port disabled.
No beat is taken and no ``crd``, ``hdr`` or ``data`` valid is raised while it
lasts. The link partner must restart its credits through the port enable
sequence below. The ring and the register port keep running, and accesses to a
partition in core reset are answered with the error value.

``ring_rst_n`` alone clears the valids of the two ring stages. Data already in
the stages is dropped, ``ring_in_valid`` is ignored while the reset lasts, and
the core and the register port are not affected.

``reg_rst_n`` alone resets the splitter, the top registers and the handshake
side of every partition. An access in progress ends without an acknowledge,
no access is taken while the reset lasts, and SCRATCH is cleared. Traffic,
credits and the core registers are kept.

Resets together
~~~~~~~~~~~~~~~

Any overlap of the three resets is allowed, and they may end in any order.
When ``reg_rst_n`` ends before ``rst_n``, accesses to a partition are answered
with the error value until the core reset has passed its pipeline. When
``rst_n`` ends first, the core waits with its ports disabled until software
enables them.

Minimum lengths
~~~~~~~~~~~~~~~

Each minimum length counts the pipeline stages of its reset and adds what
the logic behind it needs while it is held.

===============================================  ======
Term of the core reset                           Cycles
===============================================  ======
synchronizer, distribution and inner stages      4
free-vector search latency                       2
refill of eight prefetched entries a bank        8
crossbar credit return stages                    5
``rst_n``, in ``clk`` cycles                     16
===============================================  ======

The refill term allows the prefetch lists to be filled by the search during
reset rather than loaded by it. The credit term covers the return stages
of the farthest pairs (the slice's two pulse registers, two relay stages and
the input's return register), whether the reset clears them or they empty while
the partition's counters are still held. The terms add up to 19 cycles, but
the credit return runs during the refill, so 14 cycles are needed one after
another and the length of 16 keeps a margin of two.

``ring_rst_n`` needs its three stages and one ``ring_clk`` cycle in which the
stage valids are cleared, so its minimum length is 4 ``ring_clk`` cycles.

``reg_rst_n`` needs its three stages and one ``reg_clk`` cycle that covers the
partitions' two-stage synchronizer of ``reg_rst_n`` in ``clk``. One
``reg_clk`` cycle (5 ns) lasts more than three ``clk`` cycles (2.83 ns), so the
minimum length is 4 ``reg_clk`` cycles.

Port enable sequence
--------------------

Credits restart only through a re-initialization of the link. Between every
disable or core reset and the next enable, the sequence is:

1. The port is disabled by a write of 0 to CTRL bit 0 or by the core reset.
2. Software waits for STATUS to show the port drained.
3. The link layer re-initializes the link, so that the partner clears its
   credits and no flit sent on old credits is still in flight.
4. Software writes the CREDIT registers as needed.
5. Software sets CTRL bit 0, and the first grant returns every advertised
   credit.

While the port is disabled, beats are dropped and counted, ``crd_valid`` is 0
and the credits freed by messages still draining are discarded. A
data-carrying message still owed chunks at the disable can never complete,
because its chunks arrive in beats that are dropped. Once no beat is left in
the pipeline, the pending-chunk list is cleared and such a message is dropped
with its line when it reaches its queue head, without output, so that the port
can drain. The drain takes this condition from a register, one cycle after the
list is cleared, and only while the port stays disabled. STATUS shows the port
drained when the partition holds no message, no line waits on ``data_*`` and
no beat is in the pipeline, whether it is enabled or not. Headers in the
crossbar are not counted.

A partner that keeps its old credits across an enable holds more credits than
the partition has granted, and its extra headers are dropped as overruns.
Enabling before the port has drained grants credits for entries still in use,
which the interface specification does not refuse, so step 2 is part of the
sequence.

Clocking
--------

===============  ========  =====================================================
Clock            Period    Logic
===============  ========  =====================================================
``clk``          943 ps    partitions, crossbar, core reset pipeline
``ring_clk``     833 ps    ring stages and their reset pipeline
``reg_clk``      5 ns      register splitter, top registers and their reset pipeline
===============  ========  =====================================================

The three clocks are asynchronous to each other, and the only crossings are
the register handshake and the reset synchronizers. Every clock has an
uncertainty of 30 ps for setup and 8 ps for hold. In mode ``shift``,
``scan_en`` is 1 and every clock runs at 10 ns.

Clock trees
~~~~~~~~~~~

Each level builds one tree for each of its clocks. In the partition, the clock
pins of the 16 macros are leaves of the register tree and are balanced with
the registers, so an SRAM path sees the same skew as a register path. At the
top, the ``clk`` tree feeds the eight partition clock pins and the top's own
registers. It is balanced against each partition's insertion delay so that
the skew between any two registers of the block, across the hierarchy, is at
most 100 ps.

The ``ring_clk`` tree enters at the west edge and reaches stage 2 about
1,100 um away. Stage 2's flops set its target arrival, and stage 1's gate,
the west reset copy and the synchronizer are each fed from a tap whose
arrival lands them on that target, with a chain of buffers near the west
edge to make up the trunk's delay.

Clock gates are ``rcm_clock_gate`` instances of the kit's integrated clock
gate, whose test enable is tied to ``scan_en`` so that every gate is open
during shift. In the partition, each gate whose flops arrive more than 10 ps
before the mean of the ungated flops gets a clock buffer in front of it, in
up to four rounds, so that the gated flops are balanced with the others. The data registers of ring stage 1 are gated by the valid that
they hold. Those of stage 2 load in every cycle, since their input changes
only under that valid (Glaucodot-RCM design review, A13).

Port budgets
~~~~~~~~~~~~

Every port budget is the share of its clock's period that lies outside the
level, counted from the mean clock arrival at that level's registers. The
place of the clock pin therefore does not enter a budget, but the wire from
the port register to its pin does, and every port register is placed next to
its pin.

==========================  ===========  ==============  =====  =====
Top ports                   Edge         Clock           A0     B0
==========================  ===========  ==============  =====  =====
``flit<p>_``                south        ``clk``         40%    50%
``crd<p>_``                 south        ``clk``         40%    40%
``data<p>_``                north        ``clk``         45%    45%
``hdr0_``, ``hdr1_``        north        ``clk``         45%    45%
``hdr2_``, ``hdr3_``        north, east  ``clk``         45%    55%
``ring_in_``                west         ``ring_clk``    50%    50%
``ring_out_``               east         ``ring_clk``    50%    50%
``reg_``                    west         ``reg_clk``     50%    50%
``scan_in``, ``scan_out``   west         chain's clock   50%    50%
==========================  ===========  ==============  =====  =====

Scan ports are timed in mode ``shift``, each against the clock of its chain.
The three reset inputs go straight into their synchronizers, so each is
bounded to one period of its own clock and has no hold check.

The partition's budgets are derived from the top's B0 figures, so the
partition master does not change in the B0 revision. A partition port either
leads to a top pin through a route across the top, or meets a top register
placed right above or beside the partition. The top's share is the part of the
period that its route needs, and the partition's budget is the top's budget
plus that share.

===============  ========  ========================================  =========  =========
Partition port   Top B0    Route across the top                      Top share  Partition
===============  ========  ========================================  =========  =========
``flit_``        50%       south pin to the partition's south edge   5%         55%
``crd_``         40%       partition's south edge to the south pin   5%         45%
``data_``        45%       across the strip to the north pin         15%        60%
``hdr_``         internal  up to the transport register              55%        55%
``hdr_credit``   internal  down from the return register             55%        55%
``rst_n``        internal  from the distribution stage beside it     50%        50%
===============  ========  ========================================  =========  =========

The south routes are a few microns long with one buffer at the pin, and 5%
(47 ps) covers them. The ``data_`` route crosses the strip, 70 to 100 um tall,
with one repeater, for which 15% (141 ps) is allowed. The header, credit and
reset paths end at top registers next to the partition, so their budgets
split the period between the two levels. The partition keeps 45% (424 ps) for
its header output register and its credit counter, and half the period for
the reset's fanout to every flop. The partition's scan ports are budgeted at
50% like ``rst_n``.

The difference between the two levels' mean clock arrivals is bounded by the
100 ps skew across the hierarchy and is not budgeted at either level. It is
taken from the partition's share, which its port registers next to the pins
leave mostly unused, and it is checked by the flat timing run across the
hierarchy.

Scan
----

Scan is full scan with multiplexed scan flops. Each chain stays within one
clock domain and holds at most about 1,000 flops, and the flow stops at 1,024.
The scan ports are in the RTL with their outputs tied to 0, and the chains are
stitched in the flow.

The partition has 16 chains in ``clk``. The synthesis of f6cd078 counts
16,276 flops, or at most 1,018 a chain (run record "Queue unit: waiting
queues take the table read within a bounded time"). At ``SRC_CTX`` = 8 the
partition has 17,282 flops, which 16 chains cannot hold (run record
"rcm_port synthesis at SRC_CTX 4").

The top has 192 chains. Chain 16p + c is chain c of ``u_port<p>``, and chains
128 to 191 are the top's own, 64 in all, shared among the three domains by
flop count. The 1,030 ring flops take chains 189 and 190 in ``ring_clk`` and
the register splitter chain 191 in ``reg_clk``. Chains 128 to 188 take the
56,890 ``clk`` flops of the top's synthesis, or 933 a chain.

Floorplan
---------

Die and partition row
~~~~~~~~~~~~~~~~~~~~~

Data flows from south to north. The eight partitions stand in one row along
the south edge, in port order from west to east, 12 um apart. A strip above
them holds the crossbar, the ring stages, the splitter and the reset
pipelines, and carries the 4,096 data bits, the header lanes and the ring. The
die outline is about 4:1 and is fixed at RTL freeze.

The partition's core, the strip height and the die are sized from the
placement runs (section Sizes and margins). The strip's track use and the
east span's pin count below are estimates made before placement.

Partition
~~~~~~~~~

The flit input register and the unpacker sit along the south edge, and the
drain arbiter and the output registers along the north edge, so that data
crosses the partition once. The 16 macros stand in four groups, one at each
end of the west and east edges. A group is an outer column of two line macros
(33.6 um) and an inner column of the two macros of one header bank (28.0 um),
3 um further in, with a placement blockage in the gap. Every macro has its
pins on its left edge on M4, and each is oriented so that its pins face the
logic. The outer column's pins escape on M5 and M6 over the inner macro, whose
LEF obstructs M1 to M4 only. No row shorter than 14 um is left beside a macro.

The middle of the partition's height is kept free of macros because every
path from the flit side to the output side crosses it, and a macro column
takes M3 away over its width, which leaves only M5 for vertical wires. In the
placement with the macros in the middle of each side, about 5,300 nets span
the middle cut against 3,200 at 20 um from the south edge and 2,300 at 15 um
from the north edge, and global route overflows on M3 and M5 across the macro
band only (run record "rcm_port global route with the macros at the
ends"). The east groups stand flush with the core edge. The west groups
stand 4 um in from it, with the channel closed to placement, so that
the register, reset and scan pins beside them reach the logic on M3 and M5.

==================  ============================================
Partition edge      Pins
==================  ============================================
south               ``flit_*``, ``crd_*``
north               ``data_*``, ``hdr_*``, ``hdr_credit``
west                ``rst_n``, ``reg_*``, ``reg_rst_n``, scan
==================  ============================================

Top
~~~

Above each partition, the strip holds that port's transport and return
registers and carries its ``data<p>_`` bits straight north to the pins over
the port. The crossbar groups of slices 0 and 1 are in the west half of the
strip and those of slices 2 and 3 next to the north-east corner. Ring stage 1
stands 30 um in from the west edge, where its gate's enable still meets the
input budget, and stage 2 250 um in from the east edge, so that the output hop,
which has half a ``ring_clk`` period, stays short (Glaucodot-RCM design
review, A13). The splitter is at the west edge beside the
register pins.

=======  ===================================================================
Edge     Pins
=======  ===================================================================
south    ``flit<p>_`` and ``crd<p>_`` under port p, ``clk`` at the centre
north    ``data<p>_`` over port p, ``hdr0_`` and ``hdr1_`` in the west half,
         ``hdr2_`` and ``hdr3_`` at the east end
west     ``ring_in_``, ``reg_*``, ``ring_clk``, ``reg_clk``, resets, scan
east     ``ring_out_``, and a span kept free for ``hdr2_`` and ``hdr3_`` in B0
=======  ===================================================================

The east span must take the 468 pins of ``hdr2_`` and ``hdr3_`` beside the
513 of ``ring_out_``. An 80 um strip holds 1,458 pins on M4 and M6 at every
second track, so both fit within the height of the strip.

The strip's height is set by its horizontal tracks. The estimate below is
taken at mid-width, where the most wires cross.

=================================================  =====
Horizontal wires at mid-width                      Count
=================================================  =====
headers of inputs 4 to 7 to the west groups        480
headers of inputs 0 to 3 to the north-east groups  480
credit pulses to the return registers              32
ring data and valid                                513
register bus and the returns of four partitions    180
total                                              1,685
=================================================  =====

Each input carries about 120 wires to a group (the message and the decoded
queue write enables). An 80 um strip offers 1,666 tracks on M4 and 1,250 on
M6, so the estimate uses about 58% of them before power straps. This places
the strip in the 70 to 100 um range of the first cut. The top floorplan run and
its global route give the height that is used.

Layers and power
~~~~~~~~~~~~~~~~

Partitions route on M1 to M6 and the top on M1 to M7. The partition's supply
straps are on M6 and the top's on M7, which join them over each partition. The
static IR-drop limit of 3% a rail is split into 1.5% in the partition and 1.5%
at the top, because the drops of the two levels add. Each register file counts
1.5 mW, so a partition's macros draw 24 mW and the block's 128 macros 192 mW.
The top is fed at points that model the chip grid rather than along every
strap.

SLVT cells are at most 32% of the cells at each level. Spare cells, about 2%
of the cells at the top and 0.5% in the partition, are placed evenly after
global placement, for use by the B0 revision.

Sizes and margins
-----------------

The partition's core area is the placed area divided by the starting
utilization of 52%. The placed area is the cell area of the partition's
synthesis, with every flop counted as a scan flop and 0.5% added for spare
cells, plus the 16 macros with their 1 um halos and the 3 um gaps between the
macro columns. The core is split so that eight partitions, seven 12 um
channels, the top's strip and its sides make a die of about 4:1. The die
width is eight partition widths, seven channels and the margins, and the die
height is the partition height, the strip and the margins.

The first cut below rests on the estimate of 26,000 cells. The placement
runs give the sizes in the second table, and the floorplan uses those.

=========================================  ===================================
Quantity                                   First cut
=========================================  ===================================
partition cells                            26,000, about 4,700 um2 (estimate)
eight ``fakeregfile_64x64``                8 x 8.36 x 28.0 = 1,873 um2
eight ``fakeregfile_128x64``               8 x 8.36 x 33.6 = 2,247 um2
placed area                                8,820 um2
core at 52%                                16,960 um2, 106 x 160 um
macro columns                              134.4 um (lines), 112.0 um (headers)
logic width between the columns            106 - 2 x (8.36 + 3.0 + 8.36) = 66.6 um
die                                        about 950 x 240 um
=========================================  ===================================


=========================================  ===================================
Quantity                                   Placed (run record)
=========================================  ===================================
partition cells at synthesis               133,101, 15,638 flops
                                           (rcm_port placement after the
                                           refill, output and reset changes)
placed area                                (17,053 + 5,146) um2
core at 52%                                42,690 um2, 162.0 x 263.52 um
partition die                              163.08 x 264.6 um
utilization after placement                54%
die                                        1402.7 x 355.1 um, 3.95:1
                                           (rcm_top placement)
channels between partitions                11.88 um
strip above the partitions                 84 um
=========================================  ===================================

The first cut's 4,700 um2 of cells is far below the synthesis. At
``SRC_CTX`` = 4 the synthesis gives 133,277 cells, 15,587 flops and
15,832 um2, or 16,969 um2 with every flop as a scan flop, and at 8 it gives
157,018 cells and 18,529 um2, because most of the storage does not depend on
the number of contexts (run record "rcm_port synthesis at SRC_CTX 4" and
Glaucodot-RCM design review, A8). The partition's synthesis and placement run
records give the area and the utilization reached, and the floorplan is sized
from them.

The top's first estimate of 16,000 cells leaves out the crossbar storage,
which is derived here. The top synthesis run gives the top's cell count.

==========================================  ======================  =======
Top flops                                   Size                    Flops
==========================================  ======================  =======
queue entries                               448 x 112 bits          50,176
counts stored in request-queue entries      224 x 5 bits            1,120
transport registers                         8 x 120 bits            960
relay stages                                19 x 116 bits           2,204
lane registers                              4 x 2 x 116 bits        928
ring stages (``ring_clk``)                  2 x 513 bits            1,026
==========================================  ======================  =======

The B0 revision
---------------

B0 is an ECO on the routed A0 top, with its own sign-off configuration, the
same limits, a ``[frozen]`` table and its own targets. ``hdr2_*`` and
``hdr3_*`` move to the kept span of the east edge beside ``ring_out_``, with an
output budget of 55%, and every ``flit<p>_`` input tightens to 50%. The A0 flow
already places the slice 2 and 3 lane registers next to the north-east corner
and times them against their B0 pin places at 55%, and the partition's
budgets are the B0 figures, so the partition master is not expected to change.

Clock trees, macros, partition placements, the power grid and every other pin
stay as in A0. At most 6% of the top's cells and 1% of the partition's may be
added or moved, and the spare cells are placed for this. The ECO netlist is
proved equivalent to the frozen RTL with the memories as black boxes and
``scan_en`` held at 0.
