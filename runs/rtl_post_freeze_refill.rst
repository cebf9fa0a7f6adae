rcm_port queue refill after the RTL freeze
==========================================

The commits 8060f64, e7cca74 and 2ca2713 named here are on the branch
``port-refill`` and are not merged into main (section Placement).

With the timing changes of run record "rcm_port timing changes after the RTL
freeze" the partition meets at synthesis (+11.5 ps) but is at -267.9 ps after
detailed placement and -257.6 ps after the tree (run record "rcm_port
congestion at global route", commit b66f67f). After the tree the worst path
is the queue refill, from a staged header's place in its queue into a copy of
the read row, 30 levels:

.. code-block:: text

   u_queues.staged_order[5]  launch clock 573.6 ps
     rebuffers, INV, AND2 (fanout 13), AO32, AO222, OR5, OR5, OR2 (fanout 15),
     OR4, OAI21, fanout buffers, AOI22, AND3, AOI21, OA33, AO221, OAI21, AO21,
     OA31, rebuffers, AO21
   u_queues.refill_low[12]/D  capture clock 497.9 ps
   data path 1,113 ps, slack -257.6 ps

The path decodes the staged place (``staged_order == 2``), compares the
encoded staged queue against each of the 17 queues, finds the lowest empty
queue that takes three or more headers through a 17-way priority, reads that
queue's second header, and then decodes the group of that row for the clock
enable of the row copies. Placement adds 250 to 280 ps to these paths, so the
refill paths need about +200 ps at synthesis to meet the specification's
-47 ps once placed.

Changes
-------

None of the changes alters a cycle at the partition's ports. Every latency
and throughput of the interface specification stays as it was, and the
partition's ports are untouched.

=======  ==============================================================
Commit   Change
=======  ==============================================================
8060f64  The staged headers keep their queue one-hot and their place in
         it decoded, with the accept folded in, so the append compares
         nothing. The empty queue that takes three or more headers is
         found by header rather than by a priority over the queues, since
         a beat of four headers has at most one header that is the third
         of its queue, and then exactly one second header. The idle pick
         is taken without checking again that its queue is a candidate,
         since a queue with more than two entries stays one until it
         drains, and the pick is dropped on that drain. The row copies
         load in every cycle, because only the copy of the selected group
         is read, so the group decode is no longer on their enables.
e7cca74  Each source of the next read row (the drained queue's successor,
         the table read and the choice that does not depend on the drain)
         is registered with its own row and group copies, and the drain's
         choice among them is registered as a one-hot select for each
         group. The select is applied after the register, in front of the
         table read. The loop from one table read to the next address now
         has no select, and the drain's decision ends at these registers.
=======  ==============================================================

Commit 2ca2713 brings the plan (section Queue heads) up to date.

Synthesis
---------

Each commit was synthesized with ``make port-synth PORT_THREADS=3`` in the
same checkout, and OpenROAD then read ``1_synth.odb`` with
``flow/common/load.tcl`` and ``constraints/rcm_port.sdc`` in mode ``flow``,
at the slow corner with ideal clocks, as in run record "rcm_port timing
changes after the RTL freeze". The RTL of main (3a56604) was synthesized
again first and gave that record's figures for 1c33e6a exactly.

=========================  =======  =========  =========  ========  ===========  ======
RTL                        WNS      TNS        failing    cells     area (um2)   flops
                           (ps)     (ps)       endpoints
=========================  =======  =========  =========  ========  ===========  ======
3a56604, main              +11.5    0          0          132,340   16,014.7     15,793
8060f64                    -122.5   -5,869.8   54         131,172   15,895.0     15,807
e7cca74                    -109.8   -5,390.4   54         129,471   15,858.2     15,832
=========================  =======  =========  =========  ========  ===========  ======

Worst slack of each path group in ps, with its levels. The read row
registers are ``refill_low``, ``refill_group`` and ``refill_row`` up to
8060f64, and the source copies and selects in e7cca74.

=================================================  ===========  ===========  ===========
Path group                                         3a56604      8060f64      e7cca74
=================================================  ===========  ===========  ===========
staged headers into the read row registers         +126.7, 22   +247.8, 19   +353.8, 13
into the read row registers, any start             +113.1, 22   +105.4, 22   +101.7, 23
refill loop, read row to read row                  +209.7, 18   +210.9, 19   +283.2, 16
into ``refill_queue`` and ``refill_valid``         +186.0, 17   +175.5, 19   +155.8, 19
table read into the successor registers            +131.7, 16   +130.6, 19   +93.3, 21
into the pick registers                            +172.7, 20   +205.1, 16   +157.1, 18
into the link table rows                           +328.8, 13   +371.7, 11   +356.2, 13
into the header store address                      +11.5, 16    -110.5, 17   -98.6, 17
into the drain register                            +13.7, 16    -122.5, 17   -109.8, 17
=================================================  ===========  ===========  ===========

The path that motivated the change gains 227 ps and 9 levels. The refill loop
gains 73 ps in e7cca74. Every other read row path now starts in the drain
arbiter (``xbar_credit_any`` or ``head_slice``) and stays near +100 ps. ABC
stops working on a path once it meets the clock period, so these paths did
not shorten with the logic that follows the arbiter. In e7cca74 the
drained queue's group decode into ``restart_group_q`` was built as a chain of
four AO221. The successor registers lose 38 ps in e7cca74, because the
select in front of the table read and its buffers now come before the read.

The 54 failing endpoints are the eight header store macros' read addresses
and ``u_drain.free_entry``, whose logic did not change. The last gate before
them drives the eight macros and the flop unbuffered in every synthesis, as
the earlier record notes. In 3a56604 it is an ``OR4x1`` with 195.9 ps, in
8060f64 a ``NAND2x1`` with 283.9 ps and in e7cca74 an ``INVx1`` with 279.5
ps. The arrival at that gate's input is 655.6, 689.6 and 682.0 ps, so 26 to 34
ps of the loss is in the arbiter's fanout buffers and the rest is the choice
of that driver, which placement repair buffers.

The staged place and queue registers grow from 32 to 84 flops in 8060f64, and
e7cca74 adds 25 flops for the row sources. The cell count still falls by
1,168 and then by 1,701 more, mostly in the removed comparisons and priority
chains. The SLVT share is 14.8%, 13.7% and 14.0%.

Checks
------

``make bench-port`` ended BENCH PASS in every run for both commits. The
partition bench was also run with the queue unit of main beside the new one
inside the partition, fed the same inputs, comparing all eight outputs of the
two in every cycle out of reset. Over the 11 runs of the bench, 40 seeds of
``random`` and five seeds each of five more runs (over 200,000 cycles), and
over every run of the top bench with all eight partitions (about 324,000
partition cycles), no output differed. The same comparison stopped four
runs when the idle pick was forced on. This comparison is not part of the
repository.

``signoff run signoff/rcm_port.toml --only design,bench,mutants,coverage -j
2`` on e7cca74 passed design, bench, coverage and mutants, with 100% of lines,
99.7% of branches, 28 of 30 drawn mutants and 20 of 20 in control logic
(bars 90%, 26 of 30 and 14 of 20). It was not run on 8060f64 alone.

Two mutants survived. One is the ``slot_open`` mutant of the write queue
that the testbench notes already explain. The other is new. It sets bit 4
of the tail entry that queue 4 (H2D Rsp) takes from an append, at the place
where header 3 of the beat is staged for queue 4 but was not accepted. The
staged queue register now loads whether or not the header is accepted, so
this case is reachable. It needs a beat in which an earlier H2D Rsp is
accepted and header 3, also an H2D Rsp, is refused, followed by another H2D
Rsp while the queue still holds the first. No run reaches it, and every run
of the bench passed with the mutant applied for seeds 1 to 30. It needs a
directed run, which was not written.

Not checked
-----------

``signoff run signoff/rcm_top.toml`` was not run, because the machine did
not have the free memory to start it in the time available. The top
bench passed every run with both queue units compared, as above, but its
mutants and coverage on the new partition RTL are not known.

Placement and the clock tree were not run on the new RTL, so the placed
slack of the refill paths, the figure that this change is for, is not known.
The successor registers and the drain arbiter's paths into the read row
selects are the ones to watch there. Equivalence of the new netlist was not
proved, and neither ``gatesim`` nor the four-state reset check was run.

Placement
---------

The branch with e7cca74 and main as of 4c0ad16 merged (flow unchanged from
main) was taken through detailed placement with ``make port-place
PORT_THREADS=4`` in a checkout of its own. The figures are from its
``reports/3_3_detail_timing.txt``, slow corner, ideal clocks, against main's
placed partition of the same flow (run record "rcm_port congestion at global
route", commit b66f67f).

=====================  ===========  ===========
                       main         e7cca74
=====================  ===========  ===========
WNS slow (ps)          -267.9       -248.9
TNS slow (ps)          -273,817     -357,655
hold fast (ps)         -8.0         -10.5
cells                  139,833      137,175
cell area (um2)        19,061.1     18,923.1
SLVT share             12.6%        11.8%
=====================  ===========  ===========

The refill paths into ``refill_low`` are gone from the worst list, and the
rewrite gains 19 ps of WNS, but TNS grows by a third. The worst paths are now:

- ``from_restart[0]`` and ``from_early[0]`` (the registered one-hot selects)
  into the successor registers ``succ[*]``, 26 to 34 levels, -248.9 ps. The
  select fans out through ten buffers to 415 ps before the first logic gate,
  and the row read result fans out again through seven buffers from 768 to
  1,004 ps. The two broadcasts across the queue table take about 580 ps of the
  1,138 ps path.
- ``queue_valid[10]`` into ``head_snoop_ok`` and into the header store read
  addresses, 24 to 26 levels, -243.4 and -225.9 ps.
- ``u_unpacker.hdr_same_before`` into ``u_regs.overrun_count``, 28 levels,
  -239.5 ps.

The change moves the limit from one loop to the select broadcasts around it
without reaching the -47 ps of the specification, so it is not merged. The
selects are already one register for each group of the table (e7cca74), and
``from_restart[0]`` still drives its group through ten buffers: a group spans
too much of the placed table for one register. More copies of each select,
each placed with the rows it drives, and a registered row result ahead of the
successor registers would be the next step; neither was tried.
