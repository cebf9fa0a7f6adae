Glaucodot-RCM interface specification
=====================================

Glaucodot-RCM is the receive credit manager of the accelerator's eight CXL
ports. The block top ``rcm_top`` holds eight copies ``u_port0`` to ``u_port7``
of the hardened partition ``rcm_port``, the header crossbar to the four
coherence-engine slices, the register splitter, the fabric ring stages and the
reset pipelines. This document gives what is seen at the ports and registers
of both levels. The architecture, floorplan and the derivation of sizes are in
the Glaucodot-RCM plan.

Conventions
-----------

Every port is synchronous to the clock named in its table, sampled on the
rising edge. Reset inputs are active low. A cycle is one period of the named
clock. Edges are counted from the ``clk`` edge that captures a beat at
``flit_*`` (edge 0). Bit 0 is the least significant bit of every field.

Shared constants, all held in ``rcm_pkg``:

============================  =======  ==========================================
Name                          Value    Meaning
============================  =======  ==========================================
``SRC_CTX``                   4        source contexts per channel (4 to 12 accepted)
``NUM_CHANNELS``              5        channels, numbered as in the channel table
``HDR_ENTRIES``               256      header entries of a partition
``LINE_ENTRIES``              128      64-byte lines of a partition
``XBAR_REQ_DEPTH``            7        crossbar request queue entries per (input, slice)
``XBAR_RSP_DEPTH``            7        crossbar response queue entries per (input, slice)
``SCAN_CHAINS``               16       scan chains of a partition
``TOP_SCAN_CHAINS``           64       scan chains of the top's own registers
``ERROR_VALUE``               all 1s   read data of a refused access
============================  =======  ==========================================

The crossbar depths are set by the queue model in the plan. The partition's
crossbar credits start at the same values.

Messages
--------

Flit and slot format
~~~~~~~~~~~~~~~~~~~~

A 256-byte flit arrives as four 512-bit beats. The first beat has ``sof``
set. Beats of one flit need not be in consecutive cycles, and a beat with
``sof`` clear that follows no flit start is still processed. A flit carries at
most four headers. This is a rule of the link layer that the partition does not
check, and the bank write queues are sized for it. Each beat holds
four 128-bit slots, slot k in ``data[128k+127:128k]``, and ``slot_kind`` gives
each slot's kind in bits ``[2k+1:2k]``:

=========  ===========  =====================================================
Code       Kind         Handling
=========  ===========  =====================================================
``2'b00``  empty        ignored
``2'b01``  header       one message header, format below
``2'b10``  data chunk   16 bytes of the line of a data-carrying header
``2'b11``  reserved     ignored and counted in ``MALFORMED_COUNT``
=========  ===========  =====================================================

Header slot
~~~~~~~~~~~

Bits ``[127:112]`` of a header slot are link-layer fields and are not stored.
Bits ``[111:0]`` are the message, stored and forwarded unchanged.

============  =============================================================
Bits          Field
============  =============================================================
``[2:0]``     channel, from the channel table
``[6:3]``     source context, 0 to ``SRC_CTX`` - 1
``[7]``       reserved, forwarded
``[19:8]``    CQID, used by H2D Rsp and H2D Data
``[65:20]``   line address (byte address bits 51:6), used by H2D Req, M2S Req and M2S RwD
``[111:66]``  opcode and the rest of the message, forwarded
============  =============================================================

======  ===========  ============  =====  ===============================
Code    Channel      Carries line  Class  Slice
======  ===========  ============  =====  ===============================
0       H2D Req      no            req    address hash
1       H2D Rsp      no            rsp    CQID[11:10]
2       H2D Data     yes           rsp    CQID[11:10]
3       M2S Req      no            req    address hash
4       M2S RwD      yes           req    address hash
======  ===========  ============  =====  ===============================

The address hash is ``a[1:0] ^ a[3:2] ^ a[5:4] ^ a[7:6]`` of the line address
``a`` (message bits ``[27:20]``).

A header with a channel code of 5 to 7 is dropped as malformed. It takes no
credit and consumes no chunk.

Data chunks
~~~~~~~~~~~

Chunks fill the lines of data-carrying headers in header order, taken in slot
order across beats and flits. Each data-carrying header owes four chunks,
written to chunk positions 0 to 3 of its line (line bytes ``16k`` to
``16k+15`` for position k). A chunk that arrives while no header owes chunks
is discarded and counted in ``CHUNK_DISCARD_COUNT``. At most 16
data-carrying headers may owe chunks at a time. A data-carrying header that
would be the seventeenth is dropped as malformed, takes no credit and is owed
no chunks.

Credits and overrun
~~~~~~~~~~~~~~~~~~~

One credit covers one message, header and line together. For each (channel,
context) the partition holds the advertised credit count ``ADV`` (a register)
and the outstanding count ``OUT``, the number of accepted messages not yet
drained. A header is accepted when ``OUT < ADV`` after counting the accepted
headers ahead of it in the same beat, and ``OUT`` then rises by one. Otherwise
it is an overrun: it is dropped and ``OVERRUN_COUNT`` rises by one. The chunks
of an overrun data-carrying header are still consumed, and they are discarded
without a count. A header whose context is ``SRC_CTX`` or more is also an
overrun. A header that is dropped as malformed (channel 5 to 7, or a
seventeenth data-carrying header) is counted in ``MALFORMED_COUNT`` only,
whatever its context. ``OUT`` falls by one when the message is drained, and
the freed credit goes to the credit return.

Order and outcomes
~~~~~~~~~~~~~~~~~~

Each (channel, context) is one queue in arrival order. Messages of one queue
leave a partition in that order. The order between different queues is free,
with one exception: an H2D Req leaves a partition only after every H2D Rsp
that arrived before it at the same partition. The crossbar keeps both rules
up to the slice, as given under the header outputs. Messages that arrive in
one beat arrive in slot order.

Partition ``rcm_port``
----------------------

Ports
~~~~~

=====================  =====  ======  =========  ======================================
Port                   Dir    Width   Clock      Meaning
=====================  =====  ======  =========  ======================================
``clk``                in     1       \-         core clock, 943 ps
``rst_n``              in     1       ``clk``    core reset, from the top's pipeline
``reg_rst_n``          in     1       async      register-side reset, synchronized inside
``scan_en``            in     1       \-         scan shift enable, 0 in mode ``func``
``scan_in``            in     16      ``clk``    scan chain inputs
``scan_out``           out    16      ``clk``    scan chain outputs
``flit_valid``         in     1       ``clk``    a beat is present
``flit_sof``           in     1       ``clk``    first beat of a flit
``flit_slot_kind``     in     8       ``clk``    slot kinds
``flit_data``          in     512     ``clk``    beat
``crd_valid``          out    1       ``clk``    ``crd_field`` holds at least one return
``crd_field``          out    44      ``clk``    four credit returns
``crd_take``           in     1       ``clk``    the transmit side takes ``crd_field``
``hdr_valid``          out    1       ``clk``    a header leaves towards the crossbar
``hdr_slice``          out    2       ``clk``    its slice
``hdr_msg``            out    112     ``clk``    the message
``hdr_credit``         in     8       ``clk``    crossbar credit returns, bit ``2s + c``
``data_valid``         out    1       ``clk``    a line is presented
``data_tag``           out    3       ``clk``    ``{channel is M2S RwD, slice[1:0]}``
``data_line``          out    512     ``clk``    the line, chunk 0 in bits ``[127:0]``
``data_ready``         in     1       ``clk``    the sink takes the line
``reg_req``            in     1       async      four-phase request from the splitter
``reg_write``          in     1       async      write when 1, stable while ``reg_req``
``reg_addr``           in     12      async      word offset, stable while ``reg_req``
``reg_wdata``          in     32      async      write data, stable while ``reg_req``
``reg_ack``            out    1       ``clk``    four-phase acknowledge
``reg_rdata``          out    32      ``clk``    read data or ``ERROR_VALUE``, held while ``reg_ack``
=====================  =====  ======  =========  ======================================

Scan ports carry no function in mode ``func``. Their outputs are 0 in the RTL
and the chains are stitched in the flow.

Flit input
~~~~~~~~~~

The flit input has no ready. A beat with ``flit_valid`` is taken in every
cycle while the port is enabled and ``rst_n`` is high. Beats that arrive while
the port is disabled are dropped whole and counted in ``BEAT_DROP_COUNT``;
beats during ``rst_n`` are dropped without a count.

Credit return
~~~~~~~~~~~~~

``crd_field`` holds four returns of 11 bits, return j in bits
``[11j+10:11j]``:

===========  ==================================
Bits         Field
===========  ==================================
``[3:0]``    count, 0 for an unused return
``[6:4]``    channel
``[10:7]``   context
===========  ==================================

``crd_field`` and ``crd_valid`` are registers. When ``crd_take`` is high in a
cycle with ``crd_valid`` high, the transmit side takes every return of the
field as it stands in that cycle. ``crd_valid`` is 0 in the cycle after a
take, and ``crd_field`` carries nothing while ``crd_valid`` is 0. While
``crd_valid`` is high and ``crd_take`` is low, a return's count may grow and an
unused return may take a pair. A field carries at most 15 credits of one
(channel, context) in one return and never two returns of one (channel,
context). Which (channel, context) pairs are chosen, and in which return, is
free. When no other credit is waiting, a freed credit reaches ``crd_field``
within 4 cycles of its drain, the edge before its header is loaded into
``hdr_*``. Enabling the port loads every advertised count as pending returns,
the first grant. While the port is disabled, ``crd_valid`` is 0 and freed
credits are discarded.

Header output
~~~~~~~~~~~~~

``hdr_valid``, ``hdr_slice`` and ``hdr_msg`` are registers. A header is sent
only with a crossbar credit for its (slice, class), class 0 for requests and 1
for responses. The partition starts with ``XBAR_REQ_DEPTH`` request credits
and ``XBAR_RSP_DEPTH`` response credits for each slice, and a one-cycle pulse
on ``hdr_credit[2s + c]`` returns one credit. There is no ready. The message is
the stored 112-bit message.

Data output
~~~~~~~~~~~

A data-carrying message presents its line in the same cycle as its header
leaves on ``hdr_*``, or later when earlier lines wait. ``data_*`` is a
valid/ready interface. A line transfers in a cycle with ``data_valid`` and
``data_ready`` high; ``data_valid`` does not wait for ``data_ready``, and the
line is held until it transfers. Lines leave in drain order.

Latency
~~~~~~~

With no contention at the drain, every output ready and every credit
available, a message reaches ``hdr_*`` (and its line ``data_*``) within 9
cycles of the edge that captures the beat which completes it. The first header
of a full beat leaves at edge 5 and the fourth at edge 8. When three or four
headers of the beat belong to one queue while the partition holds more than
two messages of another queue, or while their own queue still holds a message
of an earlier beat, the last can leave at edge 9. Two full beats of one queue
captured four cycles apart are an example: the second beat's headers leave at
edges 5, 7, 8 and 9. For this rule the H2D Rsp of all contexts form one
queue.

Rate
~~~~

The link offers a four-header flit every 4.24 cycles (512 Gb/s), and the goal
is a flit every four cycles, one header a cycle. With every slice ready, a
port of ``rcm_top`` carries the link rate for a uniform mix of channels and
contexts, for snoops and GOs in equal parts, for H2D Req, H2D Rsp and M2S
Req in equal parts and for any single partition queue, with slices from
random addresses and CQIDs, at 0.995 to 1.000 headers a cycle. Both mixes
with snoops are carried at 0.9997 headers a cycle or more. An H2D Req whose
earlier H2D Rsp have all drained waits only for its turn in the drain's round
robin, however many GOs or other messages follow it, and for at most a few
cycles to take its queue's table read.
Only a queue whose headers all go to one slice is carried below it, at ``XBAR_REQ_DEPTH`` or
``XBAR_RSP_DEPTH`` headers per credit loop of its (port, slice). The loop is
8 cycles plus 2 for each relay stage of ``XBAR_RELAY_STAGES``, so such a
queue gets 7/12 of a header a cycle over two stages.

Registers
~~~~~~~~~

Offsets are ``reg_addr`` values. An offset that the table does not list is
unmapped.

=========================  =====================  ======  ==========================================
Offset                     Name                   Access  Content
=========================  =====================  ======  ==========================================
``0x000``                  CTRL                   RW      bit 0 enable
``0x001``                  STATUS                 RO      bit 0 enabled, bit 1 drained
``0x002``                  OVERRUN_COUNT          RO      bits 15:0, saturating
``0x003``                  CHUNK_DISCARD_COUNT    RO      bits 15:0, saturating
``0x004``                  MALFORMED_COUNT        RO      bits 15:0, saturating
``0x005``                  BEAT_DROP_COUNT        RO      bits 15:0, saturating
``0x100 + 16*ch + ctx``    CREDIT                 RW      bits 8:0, advertised credits of (ch, ctx)
=========================  =====================  ======  ==========================================

Unused bits read 0. Counters and CTRL are cleared by ``rst_n``. CREDIT is
reset by ``rst_n`` to ``128 / (2 * SRC_CTX)`` on channels 2 and 4 and to
``(256 - 128) / (3 * SRC_CTX)`` on the others, rounded down. With ``SRC_CTX``
= 4 these are 16 and 10 (128 lines and 248 headers in all), and with 8 they
are 8 and 5.

An access ends with ``reg_ack`` and ``reg_rdata``. A read returns the
register. A write that is carried out returns 0. The partition returns
``ERROR_VALUE`` and changes nothing for:

- any access to an unmapped offset, or a CREDIT offset with ``ctx`` of
  ``SRC_CTX`` or more, or a write to a read-only register;
- a write to CREDIT while the port is enabled or not drained;
- a write of 1 to CTRL bit 0 when the advertised counts add up to more than
  256, or the counts of channels 2 and 4 to more than 128;
- any access while ``rst_n`` is low.

A CREDIT write that meets the port's last drain may be carried out or
refused. A refused write changes nothing.

A write of 1 to CTRL bit 0 while the port is enabled returns 0 and grants
nothing. A write of 0 to CTRL bit 0 disables the port from the next beat.
Messages already accepted still drain. An accepted data-carrying message that
still owes chunks can never complete, because the beats that would carry them
are dropped. Once no beat is left in the pipeline, such a message is dropped
without output when it reaches the head of its queue, and its credit is
discarded with the others. ``drained`` is 1 when the partition holds no
message, no line waits on ``data_*`` and no beat is in the pipeline, whether
the port is enabled or not. Headers in the crossbar are not counted.

Register handshake
~~~~~~~~~~~~~~~~~~

The handshake is four-phase. The splitter raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the partition raises
``reg_ack`` with ``reg_rdata``, the splitter lowers ``reg_req``, and the
partition lowers ``reg_ack``. ``reg_req`` is synchronized into ``clk`` with two
stages. The handshake side (the synchronizer, ``reg_ack`` and ``reg_rdata``)
is reset by ``reg_rst_n`` through its own two-stage synchronizer and never by
``rst_n``. A core reset during an access therefore never clears ``reg_ack``;
an access whose request is seen while ``rst_n`` is low is answered at once
with ``ERROR_VALUE``.

Block top ``rcm_top``
---------------------

In the names below, p is 0 to 7 and s is 0 to 3.

Ports
~~~~~

============================  =====  ======  ============  ===============================
Port                          Dir    Width   Clock         Meaning
============================  =====  ======  ============  ===============================
``clk``                       in     1       \-            core clock, 943 ps
``ring_clk``                  in     1       \-            ring clock, 833 ps
``reg_clk``                   in     1       \-            register clock, 5 ns
``rst_n``                     in     1       async         core reset
``ring_rst_n``                in     1       async         ring reset
``reg_rst_n``                 in     1       async         register reset
``scan_en``                   in     1       \-            scan shift enable
``scan_in``                   in     192     own domain    chain inputs
``scan_out``                  out    192     own domain    chain outputs
``flit<p>_valid``             in     1       ``clk``       as at the partition
``flit<p>_sof``               in     1       ``clk``
``flit<p>_slot_kind``         in     8       ``clk``
``flit<p>_data``              in     512     ``clk``
``crd<p>_valid``              out    1       ``clk``       as at the partition
``crd<p>_field``              out    44      ``clk``
``crd<p>_take``               in     1       ``clk``
``data<p>_valid``             out    1       ``clk``       as at the partition
``data<p>_tag``               out    3       ``clk``
``data<p>_line``              out    512     ``clk``
``data<p>_ready``             in     1       ``clk``
``hdr<s>_valid``              out    2       ``clk``       lane valids
``hdr<s>_msg``                out    230     ``clk``       lane 0 in ``[114:0]``, lane 1 in ``[229:115]``
``hdr<s>_ready``              in     2       ``clk``       bit 0 takes requests, bit 1 responses
``ring_in_valid``             in     1       ``ring_clk``
``ring_in_data``              in     512     ``ring_clk``
``ring_out_valid``            out    1       ``ring_clk``
``ring_out_data``             out    512     ``ring_clk``
``reg_req``                   in     1       ``reg_clk``   four-phase request
``reg_write``                 in     1       ``reg_clk``
``reg_addr``                  in     16      ``reg_clk``
``reg_wdata``                 in     32      ``reg_clk``
``reg_ack``                   out    1       ``reg_clk``
``reg_rdata``                 out    32      ``reg_clk``
============================  =====  ======  ============  ===============================

Scan chain ``16p + c`` is chain c of ``u_port<p>``, and chains 128 to 191 are
the top's own. Scan outputs are 0 in the RTL.

The ``flit<p>_``, ``crd<p>_`` and ``data<p>_`` ports connect to ``u_port<p>``
with no register between.

Header outputs
~~~~~~~~~~~~~~

A lane message is ``{port[2:0], message[111:0]}``. The two lanes of a slice
are one in-order interface with a ready latency of two cycles for each class.
When ``hdr<s>_ready[c]`` is high in cycle t, the slice takes every class-c
header presented in cycle t+2, on either lane. The crossbar presents a class-c
header in cycle t+2 only if ``hdr<s>_ready[c]`` was high in cycle t, so every
lane with its valid high transfers in that cycle and no lane ever holds a
header. Valid and message are registers. Two headers presented in one cycle
come from different ports, so their order is free.

At each slice:

- messages of one (port, channel, context) are presented in the order in which
  they arrived at the port;
- an H2D Req from port p is presented only after every H2D Rsp that arrived
  at port p before it, and that goes to the same slice, has transferred;
- a class that is not ready never stops the other class, since no lane is
  loaded with a header that the slice has not accepted in advance.

The second rule makes one exception to the third. The requests of one (port,
slice) share one crossbar queue, so an H2D Req that waits for an H2D Rsp of
its port holds the requests of that port that follow it to the same slice. A
slice that holds its response class can therefore stop the requests of a port
whose snoop waits there for a GO. Responses never wait for requests.

A message also waits while an earlier message of its partition queue waits,
even when the two go to different slices, because each (channel, context)
leaves the partition in order. This never stops the other class, since every
queue lies in one class.

A slice takes at most two headers a cycle, at most one of them from one port.
With no contention, a header reaches ``hdr<s>_*`` the number of cycles below
after it leaves the partition's ``hdr_*`` register, so at most 9 cycles more
than that after the beat that completes it.

====  =======  =======  =======  =======
Port  Slice 0  Slice 1  Slice 2  Slice 3
====  =======  =======  =======  =======
0     3        3        5        5
1     3        3        4        5
2     3        3        4        4
3     3        3        4        4
4     3        3        3        4
5     4        4        3        3
6     4        4        3        3
7     5        4        3        3
====  =======  =======  =======  =======

Data outputs
~~~~~~~~~~~~

``data<p>_tag`` names the line's slice and channel. A slice matches the lines
of port p with tag ``{r, s}`` to the data-carrying headers of port p and
channel (H2D Data when r is 0, M2S RwD when r is 1) that it takes, in order.
Lines run ahead of their headers, since a header waits in the crossbar. The
line sink must not hold ``data<p>_ready`` low until a header is taken, or a
blocked request can stop a response's line. It must hold room for the lines of
port p whose headers have not transferred, at most
``4 * (XBAR_REQ_DEPTH + XBAR_RSP_DEPTH) + 8`` lines. At a core reset the line
sink discards every line of every port that it holds unmatched, including
lines taken up to the edge at which the reset reaches the ``data<p>_``
outputs.

Ring
~~~~

``ring_in_valid`` and ``ring_in_data`` pass through two register stages and
leave at ``ring_out_valid`` and ``ring_out_data`` two ``ring_clk`` cycles
later. While ``ring_out_valid`` is 0, ``ring_out_data`` holds its last
value, except from the start of a ring reset to the first cycle after it, when
it may change.

Register port
~~~~~~~~~~~~~

The port is four-phase, as at the partition, in ``reg_clk``. ``reg_ack`` and
``reg_rdata`` are registers. ``reg_addr[15:12]`` selects the target:

=============  ==============================================================
Select         Target
=============  ==============================================================
0 to 7         ``u_port<n>``, offset ``reg_addr[11:0]``
8              top registers
9 to 15        none: answered with ``ERROR_VALUE`` without a write
=============  ==============================================================

Top registers (select 8):

=========  =======  =======  ==============================
Offset     Name     Access   Content
=========  =======  =======  ==============================
``0x000``  ID       RO       ``32'h5243_4D01``
``0x001``  SCRATCH  RW       32 bits, reset 0 by ``reg_rst_n``
=========  =======  =======  ==============================

A read returns the register and a write that is carried out returns 0. A
write to ID returns ``ERROR_VALUE``. Other offsets are unmapped and answered
with ``ERROR_VALUE``. At most one access is in progress. ``reg_req`` must be
0 while ``reg_rst_n`` is low. An access to a partition takes at most 16
``reg_clk`` cycles from ``reg_req`` rising to ``reg_ack`` rising. An access to
the top registers or to selects 9 to 15 takes 2 ``reg_clk`` cycles from
``reg_req`` rising to ``reg_ack`` rising. The splitter's request register is
``reg_clk`` logic; the partition's acknowledge is synchronized back into
``reg_clk`` with two stages and the read data is captured with it.

Resets and modes
----------------

Each reset input is asynchronous. It passes two synchronizer stages in its
own domain at the top and one distribution stage near the logic that it feeds.
Deassertion therefore reaches the logic three cycles after the input rises.
Inside a partition the units behind the input register take the core reset
through one more register stage, so their reset starts and ends one cycle
later. The partition's input register, output registers, credit return and
register block take it directly, so nothing changes at its ports. In each
crossbar slice the queues and the arbiter likewise take it one cycle later,
while the ready, lane and credit registers take it directly.

==================  ==========================================  =========================  ==========================================
Reset               Clears                                      Minimum length             During reset
==================  ==========================================  =========================  ==========================================
``rst_n``           partitions' cores, crossbar                 16 ``clk`` cycles          no beat taken, ``crd``, ``hdr`` and
                                                                                           ``data`` valids 0, partition accesses
                                                                                           answered with ``ERROR_VALUE``
``ring_rst_n``      ring stages                                 4 ``ring_clk`` cycles      ``ring_out_valid`` 0, ``ring_out_data``
                                                                                           may change
``reg_rst_n``       splitter, top registers, partitions'        4 ``reg_clk`` cycles       ``reg_ack`` 0, no access taken
                    handshake sides
==================  ==========================================  =========================  ==========================================

The core reset's length covers its four stages, the refill of the
prefetched free entries (eight entries a bank, one a cycle) and the crossbar's
credit pipeline. The register reset's length covers its pipeline and the
partitions' two-stage synchronizer in ``clk``, which is faster. A reset of one
domain alone leaves the other domains running:

- ``rst_n`` alone drops every buffered message, credit count and crossbar
  queue, and disables every port. The link partner must restart its credits,
  as under port enable below. The register port keeps working; accesses to a
  partition in reset are answered with the error value.
- ``ring_rst_n`` alone clears the ring's valids.
- ``reg_rst_n`` alone ends any access in progress without an acknowledge and
  clears SCRATCH. The core keeps its registers and traffic.

The fourth edge of its clock that samples a reset input high is the first at
which the ports behind it take a transfer (a beat, a ring input, a register
request).

Port enable sequence
~~~~~~~~~~~~~~~~~~~~

Credits restart only through link re-initialization. Between every disable or
core reset and the next enable, the link layer must re-initialize the link, so
that the partner clears its credits and no flit sent on old credits remains in
flight. Software then waits for STATUS.drained, writes CREDIT as needed and
sets CTRL bit 0. The first grant returns every advertised credit. A partner
that keeps old credits across an enable will see its extra headers dropped as
overruns.

In mode ``shift``, ``scan_en`` is 1 and every clock runs at 10 ns. Clock gates
are open while ``scan_en`` is 1.
