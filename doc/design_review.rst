Glaucodot-RCM design review
===========================

The architecture plan was reviewed against the requirements by working
concrete cases through it, and each fault shown is listed here with its
failing case. Findings R1 to R13 come from that review and S1 to S4 from the
second review of the plan. A1 to A16 are the later changes to the
architecture, each with the case worked through it. The fix is the one that
the Glaucodot-RCM plan states, and the last column names the bench run, model
or flow run that tests the case.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - With one register per crossbar input, a header for a busy slice holds
       back the next header for an idle slice, and eight ports with random
       slices fall well short of the 0.943 headers a cycle a port that the
       link rate needs.
     - serious
     - Queues for each (input, slice) with credit flow control, sized by the
       queue model, and a random-address workload whose goal is 512 Gb/s.
     - queue model, ``rcm_top_tb +test=random``
   * - R2
     - A grant that reloads the single input register in the same cycle runs
       from the register to the arbiter of slice 3, 800 um away, and back to
       the load enable, which takes longer than the 943 ps period.
     - serious
     - Credits return on registered pulses, every crossing of the strip is
       registered at both ends, and queues and arbiters are placed by the
       track count.
     - run record "rcm_top placement at 943 ps" (worst crossbar path at the
       slow corner)
   * - R3
     - An H2D Rsp or H2D Data routed by the hash of an address that it does not
       carry reaches a slice that never issued the request, which then never
       completes.
     - serious
     - The slice of H2D Rsp and H2D Data is taken from CQID[11:10], which the
       issuing slice sets.
     - ``rcm_top_tb +test=stalls``
   * - R4
     - With a ready for each lane, lane 1 can transfer a later header of one
       queue while lane 0 waits, so the slice sees the two out of order.
     - serious
     - The two lanes are one in-order interface with lane 0 the older, at most
       one header from an input enters a slice a cycle, and both lanes of a
       class share its ready.
     - ``rcm_top_tb +test=stalls``
   * - R5
     - With three banks full, the last beat of one flit and the first of the
       next send eight headers to the fourth bank in two cycles, which
       overflows a write queue of four, and a rotating pointer can give two
       headers to a bank with one free entry.
     - serious
     - Banks are chosen by free-entry count and never given more headers than
       free entries, with a write queue of seven and eight prefetched entries
       a bank, both derived in the plan.
     - ``rcm_port_tb +test=bank_full``, model rcm_pipe
   * - R6
     - A core reset alone clears stored messages without returning their
       credits, so the sender hangs or is granted its credits twice, and a data
       header ignored in reset leaves its chunks to fill the next header's
       line.
     - serious
     - No flit is taken from ``rst_n`` until the port is enabled, enable
       returns every advertised credit, the partner restarts its credits, and
       a chunk with no pending line is discarded and counted.
     - ``rcm_top_tb +test=resets``, ``rcm_port_tb +test=core_reset``, model
       rcm_link
   * - R7
     - Credits moved between contexts while old messages wait let the store's
       occupancy exceed 256 entries, and a cut in advertised credits drops a
       sender's legal headers.
     - serious
     - CREDIT can be written only while the port is disabled and drained, and
       other writes return the error value.
     - ``rcm_top_tb +test=registers``, ``rcm_port_tb +test=registers``
   * - R8
     - A core reset during a read clears ``reg_ack`` and the read data before
       the splitter has synchronized them, and a partition held in reset
       blocks the register port.
     - serious
     - The handshake side is reset by ``reg_rst_n`` only, a partition in core
       reset answers at once with the error value, and read data is held while
       ``reg_ack`` is high.
     - ``rcm_port_tb +test=registers``, ``rcm_top_tb +test=reset_min``,
       clock-domain crossing check
   * - R9
     - The 16 macros are 492.8 um tall in all against 320 um of west and east
       edge in a 160 um partition, so at most ten can stand flush.
     - serious
     - Two columns of four on each side, the outer one flush and the inner one
       3 um in behind a placement blockage, with the outer pins escaping on M5
       and M6.
     - floorplan check, run record "rcm_port placement at 943 ps" (global route
       overflow)
   * - R10
     - The fourth header of a beat drains at edge 8, or 9 when its queue
       waits for its successor (A10), and after the crossbar reaches ``hdr``
       at edge 10 or later, beyond the 9-cycle latency.
     - serious
     - The 9-cycle latency is held at the partition's drain outputs, and the
       crossbar's latency, 3 to 5 cycles by (port, slice) (A11), is stated
       separately.
     - ``rcm_port_tb +test=latency``
   * - R11
     - With ``ring_clk`` at the west and stage 2 at two thirds of the width,
       the wire from stage 2 to ``ring_out_`` takes too much of the 50% budget.
     - minor
     - Stage 1 at mid-width and stage 2 next to the east edge, with budgets
       counted from the mean clock arrival.
     - run record "rcm_top placement at 943 ps" (``ring_out_`` timing)
   * - R12
     - B0 cannot change the clock tree, so the slice 2 and 3 lane registers
       must already meet 55% at their east-edge pin places.
     - serious
     - Those registers sit next to the north-east corner, and the A0 flow also
       times them against their B0 pin places at 55%.
     - run record "rcm_top placement at 943 ps" (B0 pin places at 55%),
       run record "rcm_top B0 pin places at 55%"
   * - R13
     - The flops of the plan take about 2,850 um2 as scan flops, which leaves
       less than a NAND2 for each other cell within the 4,700 um2 estimate.
     - minor
     - The core is sized from the synthesis and not from the estimate, at
       162.0 x 263.52 um (A8).
     - run record "rcm_port synthesis at SRC_CTX 4"
   * - S1
     - A snoop whose queue head is eligible leaves the drain arbiter before an
       earlier GO of the same port that waits for its crossbar credit, and it
       can also pass the GO in the crossbar, where the two use different
       queues.
     - serious
     - The H2D Rsp of all contexts share one queue, so they drain in the
       order in which they were accepted. Each H2D Req stores the count of
       H2D Rsp accepted before it and drains only when the drained count has
       reached it. The crossbar applies the same rule for each (input, slice)
       with the count of GOs that have left the response queue (see A3 and
       A4).
     - ``rcm_port_tb +test=snoop_order``, ``rcm_top_tb +test=class_block``,
       ``rcm_top_tb +test=stalls``, model rcm_pipe
   * - S2
     - A request that its slice does not take holds a crossbar queue and the
       single ready that responses also use, so a response behind it waits, and
       a slice that needs that response to free its request buffer deadlocks.
     - serious
     - Separate crossbar queues, crossbar credits and ready bits for the
       request and response classes (A1).
     - ``rcm_top_tb +test=class_block``, queue model
   * - S3
     - A data tag that repeats while an earlier line's header still waits in
       the crossbar lets the slice match a later line to that header.
     - serious
     - The tag is {channel is M2S RwD, slice}, and the slice matches lines to
       data-carrying headers in order within each (port, slice, channel),
       which the drain and the crossbar keep.
     - ``rcm_top_tb +test=class_block``, ``rcm_top_tb +test=stalls``
   * - S4
     - A port re-enabled after a disable grants every advertised credit again
       while the partner still holds its old ones, so the partner's headers
       beyond the grant are dropped as overruns.
     - serious
     - A link re-initialization is required between every disable or core
       reset and the next enable, as the port enable sequence of the plan
       states.
     - ``rcm_top_tb +test=reenable``, ``rcm_port_tb +test=reenable``, model
       rcm_link
   * - A1
     - Class split of the crossbar: with a ready sampled in the cycle of the
       transfer, both lanes of a slice can hold requests when the slice lowers
       its request ready, and a response then waits for a lane until one of
       those requests is taken.
     - serious
     - The header lanes take a ready latency of two. ``hdr<s>_ready[c]`` is
       registered, a lane is loaded only with a class that was ready two
       cycles before its presentation, and every presented lane transfers, so
       no lane ever holds a header. A lane for each class is not used,
       because it would limit a slice to one header of a class a cycle against
       up to 1.89 headers a cycle at the link rate.
     - ``rcm_top_tb +test=class_block``, ``rcm_top_tb +test=stalls``
   * - A2
     - Crossbar pipeline: the transport register and the three credit return
       stages make a credit's round trip 8 cycles, so four credits carry at
       most 0.5 headers a cycle from one input to one (slice, class). One
       queue drains in order, so a single queue with random slices is carried
       at 0.82 to 0.85 headers a cycle with four credits.
     - serious
     - ``XBAR_REQ_DEPTH`` and ``XBAR_RSP_DEPTH`` are 7, which carries such a
       queue at 0.995 to 0.999 headers a cycle. A queue whose headers all go
       to one slice over two relay stages is carried at 7/12 of a header a
       cycle, and it stays open.
     - ``rcm_top_tb +test=workload`` (single-queue and one-slice streams),
       queue model, run record "Pending-chunk list of 32 slots and crossbar
       queues of seven entries"
   * - A3
     - Snoop count: with H2D Rsp in a queue for each context, a later GO of
       another context can drain first, and the drained count then lets the
       snoop pass the earlier GO.
     - serious
     - The H2D Rsp of all contexts share one queue, so they drain in the order
       in which they were accepted.
     - ``rcm_port_tb +test=snoop_order``, model rcm_pipe
   * - A4
     - Snoop count: a request that waits while 256 or more later H2D Rsp drain
       reads as not eligible once the 9-bit difference wraps, and it waits for
       good if no further GO drains.
     - serious
     - In the partition, the head's mark is kept once set, and a request is
       also eligible when no H2D Rsp is held. In the crossbar every
       request-queue entry compares its count in every cycle and clears its
       wait for good once the count is reached, so the 5-bit difference never
       wraps.
     - ``rcm_port_tb +test=backpressure``, ``rcm_top_tb +test=class_block``
   * - A5
     - Reset pipeline: a core reset shorter than the prefetch refill or the
       credit return stages would end with the allocator or the crossbar
       credits out of step.
     - minor
     - Minimum lengths of 16 ``clk``, 4 ``ring_clk`` and 4 ``reg_clk`` cycles,
       derived in the plan.
     - ``rcm_top_tb +test=reset_min``, ``rcm_top_tb +test=resets``
   * - A6
     - Pending lines: a sender that lets more data-carrying headers owe chunks
       than the pending list holds would overrun the list.
     - minor
     - At most 16 data-carrying headers may owe chunks, and a 17th is dropped,
       counted as malformed, takes no credit and is owed no chunks. The
       list's storage has 32 slots, because a beat's headers join it one edge
       before the completing chunk removes the oldest.
     - ``rcm_port_tb +test=chunks``, ``rcm_top_tb +test=overrun``
   * - A7
     - Parity groups in the slice arbiter: each slice has one pick a cycle
       for each (class, group of four inputs of one parity), and two headers
       of one cycle must come from different groups. A group then takes at
       most one header a cycle at a slice, while its four inputs offer it
       4 x 0.236 = 0.943 at the link rate, and a request and a response of
       one group never leave together.
     - serious
     - The slice takes its two headers from any of the eight inputs, with
       one round-robin order a class. The queue model gives a capacity of
       525 Gb/s a port at depths of four and ``SRC_CTX`` = 4, against
       510 Gb/s with the parity groups, so the link's 512 Gb/s is carried.
       At depths of 7 (A2) it gives 527 Gb/s, the 3% margin.
     - queue model with ``--arbiter parity`` and ``--arbiter any``,
       ``rcm_top_tb +test=random``
   * - A8
     - Partition size: the first synthesis gives 157,018 cells, 17,282 of
       them flops, and 18,529 um2 of standard cells at ``SRC_CTX`` = 8,
       against the estimate of 26,000 cells and 4,700 um2, so the partition
       no longer fits the 106 x 160 um first cut.
     - serious
     - ``SRC_CTX`` is 4, within the accepted 4 to 12, which halves the drain
       queues, credit counters and bundler counts. The reset credits are 16
       on channels 2 and 4 and 10 on the others (128 lines, 248 headers), and
       the floorplan is sized from the synthesis at 4. This helps only in
       part, because most of the storage does not depend on the contexts. At
       4 the partition has 133,277 cells and 15,587 flops, and the size stays
       open. With fewer drain queues the capacity of the parity arbiter of A7
       at depths of four is 510 Gb/s a port in the queue model, against
       519 Gb/s at 8. Every run of both benches passes at 4 and at 8.
     - run record "rcm_port synthesis at SRC_CTX 4", run record "rcm_port
       placement at 943 ps", every ``rcm_port_tb`` and ``rcm_top_tb`` run at
       ``SRC_CTX`` = 4
   * - A9
     - Placed at 943 ps, the partition misses by 788 ps. The queue refill
       reads the link table and then the written marks, two dependent reads
       of 256 rows in one cycle, and ``rst_n`` and ``data_ready`` each fan out
       to thousands of flops within the cycle.
     - serious
     - The line output queue is a ring, so that ``data_ready`` reaches only
       enables and pointers, and the core reset passes one more register
       stage inside the partition before the units behind the input
       register. The ports enter and leave reset on the same edges, the
       minimum reset length of 16 cycles keeps a margin of two, and no
       latency changes. With these changes and a copy of the refill row for
       each group of 32 rows the miss is 547 ps. The refill loop needs the
       table read to end in a register, which A15 does with a third entry
       register a queue.
     - run record "rcm_port placement after the refill, output and reset
       changes", every ``rcm_port_tb`` and ``rcm_top_tb`` run, ``rcm_top_tb
       +test=reset_min``
   * - A10
     - Placed at 943 ps with the floorplan of run record "rcm_port global route
       with the macros at the ends", the partition misses by 450 ps on the
       write queue clock gate enables, the queue refill and the bundler's free
       count. A queue that drains from its successor while the link table
       serves another queue must then wait for the table, and a beat of three
       or four headers of one queue behind more than two messages of another
       queue has its last header leave at edge 9, the end of the 9-cycle
       latency.
     - moderate
     - Gate enables, the drain's flush and the bundler's free count come from
       registers, headers join their queue one edge after acceptance, and the
       queue waits one cycle (``head_wait``) in that case only. The latency
       stays within 9 cycles with no cycle to spare, and a freed credit
       reaches ``crd_field`` at D+2 or D+3 of its drain D.
     - every ``rcm_port_tb`` and ``rcm_top_tb`` run, ``rcm_port_tb
       +test=latency`` (``head_wait_latency``), run record "rcm_port global
       route with the macros at the ends"
   * - A11
     - Placed with the round 3 partition views, the top misses by 673.8 ps at
       global route on a bare transfer from the transport register of input 0
       to a request-queue entry of slice 3 (``u_xbar/u_input0/write_msg[103]``
       to
       ``u_xbar/u_slice3/gen_port[0].u_request_queue/gen_entry[0].msg_q[103]``),
       1,256 um apart, while one cycle covers about 500 to 600 um. The credit
       returns of the far pairs cross the same distances.
     - serious
     - Relay stages on the write and the credit return of the 15 (input,
       slice) pairs more than 500 um apart in the detailed placement, two of
       them on the 4 pairs more than 1,000 um apart, 19 stages and 2,204 flops
       in all. The crossbar takes 3 to 5 cycles by pair and keeps the order
       of each pair. The credit term of the core reset is 5 cycles within
       the same 16. With the stages the queue model gives a capacity of
       525 Gb/s at depths of four and 527 Gb/s at depths of 7. Placed with
       the stages (commit 10b19e4), the worst crossbar transfer meets with
       121.4 ps and the worst credit return with 463.3 ps.
     - ``rcm_top_tb +test=workload`` (latency by pair), every ``rcm_top_tb``
       run, queue model with ``--relay placed``, run record "rcm_top
       placement with the crossbar relay stages"
   * - A12
     - After the top's clock tree, the core reset copy of slice 2 reaches
       the slice's credit registers through 1,264 ps of buffered wire and
       logic to about 250 flops (-478.3 ps at global route). A register
       stage inside the slice, as in the partition, would hold the queues in
       reset for one edge after the inputs leave it, where a first write
       could be lost, and let them pop for one edge after the inputs are
       cleared.
     - moderate
     - The queues, H2D Rsp counts and pop registers of each input and the
       arbitration state take the reset from nine registers in the slice,
       and the ready, lane and credit registers keep the slice's copy. The
       first write after reset reaches a queue on its first edge out of
       reset, and in the extra cycle at the start ``ready_q`` is already
       clear, so nothing is popped or lost. The ports enter and leave reset
       on the same edges, and the minimum length of 16 cycles still holds.
     - every ``rcm_top_tb`` run, ``rcm_top_tb +test=resets``, ``rcm_top_tb
       +test=reset_min``, run record "rcm_top RTL changes after the freeze"
   * - A13
     - On the die of the RTL freeze (1,402.7 um wide) the ring's three hops
       span 1,390 um. With stage 1 at mid-width, the routed top misses by
       -568.9 ps on ``ring_in_valid`` into the stage 1 clock gate. A gated
       stage needs its enable an enable setup (89 to 118 ps at SS) plus the
       gate's lead on its 512 flops (250 to 340 ps) ahead of its data. At
       global route with the hop nets on M4 to M7 (about 0.6 ps/um with
       repeaters), the stage 1 enable reaches about 50 um from the west
       edge, the stage 2 enable about 780 um from stage 1 and the output hop
       about 300 um, 1,130 um in all.
     - serious
     - Stage 1 keeps its gate and stands 30 um in from the west edge. The
       data registers of stage 2 load in every cycle: their input is stage
       1's data, which changes only under its valid, so ``ring_out_data``
       holds while ``ring_out_valid`` is 0 outside the ring reset. Stage 2
       stands 250 um in from the east edge, and the global route stage can
       give the hop nets the clock nets' layers. The 512
       data flops of stage 2 are clocked in every cycle, at the cost of
       their clock power.
     - run record "rcm_top ring trials at global route" (build rg: placed -94.4
       ps, but 456 ps of ``ring_clk`` skew after the tree, still open), every
       ``rcm_top_tb`` run (the ``ring_out_data`` hold check)
   * - A14
     - With the stages 1,100 um apart, the one ring reset copy next to the
       west edge reaches the stage 2 valid over the whole strip, -644.9 ps
       at global route, and the tree builder clocks the west group 456 ps
       after stage 2.
     - serious
     - The ring reset pipeline has a copy beside each stage and its
       synchronizer midway, so both stages still enter and leave reset on
       the same edge. The flow feeds stage 1's gate, the west copy and the
       synchronizer from a branch that leaves the ``ring_clk`` trunk midway,
       with taps that land them on stage 2's arrival. At global route the
       stages stay within about 25 ps, and the stage hop still misses by
       -65.5 ps in its repeated wire (build rs), which is open.
     - run record "rcm_top ring reset copies and ring_clk feeds" (build rr),
       ``rcm_top_tb +test=ring`` and the reset runs
   * - A15
     - Placed at 943 ps with the flow of run record "rcm_port congestion at
       global route", the partition misses by 267.9 ps, and every worst
       path is in the queue refill. The drain's choice and the tail
       comparisons reach the eight copies of the read row, and the table
       read, 256 rows of flops spread over the whole partition, passes the
       drain's choice on its way into the successor registers (-224.8 ps).
       Keeping a fourth entry a queue in registers as well, so that no
       choice follows the drain onto the read, takes the partition to 16,669
       flops, more than its 16 scan chains of 1,000 can hold.
     - serious
     - Each queue keeps its third entry in a register. The table is read at
       the served queue's third entry into a register (``ahead``) with no
       logic after the table, and the next read row is the row read or a
       row register loaded from the drain's choice, by a select registered
       with it. The successor loads from its own queue's third entry. A
       queue that restarts reads its new third entry in its ``head_wait``
       cycle, so it waits one cycle as under A10, and no latency or
       throughput changes.
       Each queue keeps only the stored bits that the drain reads, which
       brings the partition to 15,996 flops. The table rows load without a
       hold path, since a row's clock gate opens only for a write to it,
       which takes 875 um2 and brings the starting utilization from 54.4%
       to 52.3%. Placed, the partition misses by 146.2 ps on the read, which
       spans the whole table, and this stays open.
     - every ``rcm_port_tb`` and ``rcm_top_tb`` run (``rcm_port_tb
       +test=third_entry``, ``rcm_top_tb +test=stalls``), ``make
       check-floorplan``, run record "rcm_port queue read after the RTL freeze"
   * - A16
     - Snoops and GOs of one port in equal parts are carried at 0.88 headers a
       cycle. A snoop drains and takes the table read, the GO after it
       restarts the H2D Rsp queue, whose head waits a cycle for its read, and
       when every snoop head waits for the next GO nothing drains in that
       cycle.
     - serious
     - An H2D Req queue that drains while another queue holds a useful read
       parks when its new head still waits for a GO. A served snoop queue
       whose head or successor waits for a GO hands the read to the H2D Rsp
       queue, so the
       GOs keep the read while the snoops wait for them. Waiting queues take
       the read in round-robin order, and after four refused cycles ahead of
       every restart but the H2D Rsp queue's, so a snoop whose earlier GOs
       have drained waits a bounded time for the read and then only for its
       turn in a plain round robin. Snoops and GOs are carried at 0.9998
       headers a cycle, H2D Req, H2D Rsp and M2S Req in equal parts at
       0.9999, and after a stop of every slice a snoop waits at most 14
       cycles for its turn. The read's arbiter adds 20 flops.
     - ``rcm_port_tb +test=workload`` (snoop and GO stream), ``rcm_top_tb
       +test=workload`` (ports 4 and 5), ``rcm_top_tb +test=snoop_wait``,
       ``rcm_top_tb +test=snoop_turn``, model rcm_pipe, run record "Queue unit:
       parked snoop queues in place of GOs ahead of snoops", run record "Queue
       unit: waiting queues take the table read within a bounded time"
