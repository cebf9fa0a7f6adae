rcm_port timing changes after the RTL freeze
============================================

The frozen partition RTL (commit 10b19e4) misses the slack target of the
specification by several hundred ps after the tree, at global route and in
sign-off. Six changes were made to it, each for a path that a report names,
and a seventh commit removes the two lint warnings that they had added. None
of them changes a cycle of the partition's behaviour, so every latency and
throughput of the interface specification stays as it was, and the
partition's ports are untouched.

Each change was measured at synthesis. ``make port-synth PORT_THREADS=3`` was
run in a checkout of its own, and OpenROAD then read ``1_synth.odb`` with
``flow/common/load.tcl`` and ``constraints/rcm_port.sdc`` in mode ``flow``.
Slack is at the slow corner with 5% OCV and 30 ps setup uncertainty, ideal
clocks and no wires, as in run record "rcm_port synthesis at SRC_CTX 4".
Levels count the cells between the launching and the capturing register.

Paths from the reports
----------------------

At global route in run record "rcm_port round 3 to a first detailed route",
the worst path ran from the room flags of one bank's write queue through the
bank choice into the slot registers of another bank:

.. code-block:: text

   -323.2 31 g_bank[3].u_write_queue.room_above[2]$_SDFF_PN1_/QN
             g_bank[1].u_write_queue.g_slot[2].held_msg[71]$_DFF_P_/D

The sign-off run of the routed partition (run record "rcm_port sign-off run")
found the queue refill loop worst at the slow corner and the ``data_ready``
clock gate enables at the typical one:

.. code-block:: text

   fail setup/func/SS: -0.3947 ns, u_queues.refill_low[30]$_DFFE_PP_/QN to u_queues.refill_low[36]$_DFFE_PP_/D;
        12024 of 33093 endpoints miss
   fail setup/func/TT: -0.20023 ns, data_ready to u_output.g_slot[0].u_slot_gate.u_icg/ENA; 196 of 33093 endpoints miss

After the tree the same enables were at -514.6 ps, because the gates are
clocked about 250 to 300 ps before their flops. At placement the drain
arbiter's paths from ``xbar_credit`` were among the worst groups (run record
"rcm_port placement after the refill, output and reset changes"), and the
synthesis of the frozen RTL has them worst of all:

.. code-block:: text

   -238.3 18 u_drain.xbar_credit[18]$_SDFF_PN0_/QN u_drain.free_entry[0]$_DFFE_PP_/D
   -202.9 18 u_drain.xbar_credit[18]$_SDFF_PN0_/QN u_hdr_bank0.u_mem_hi/raddr_in[1]
   -167.8 17 u_drain.xbar_credit[18]$_SDFF_PN0_/QN u_line_ram.u_mem0/raddr_in[2]

Changes
-------

=======  ==============================================================
Commit   Change
=======  ==============================================================
ac818e4  An output slot is clocked for every arriving line, also when the
         line goes straight to the output register and the write pointer
         stays. ``data_ready`` no longer reaches the slot gate enables. The
         slot is free in that case, so the copy is never read.
4d99eb9  The bank choice is made from the next room and prefetch flags and
         registered, so the write queues and the allocator start from
         registered ranks. The order of the banks is read from the free
         counts as before, one cycle old.
44b4fcf  The drain reads a registered flag for each crossbar credit and for
         line space, compared ahead and selected by the late use. The line
         store's read address comes from a round robin over the eight
         data-carrying queues, which picks the same queue whenever the
         winner carries a line.
06ddecc  The refill row and group that do not depend on the drain are chosen
         first, and each source brings its group decoded. The drain then
         selects among that choice, the drained queue's successor and the
         table read, with no comparison after it on the way to the row
         copies.
dfed742  The bank choice is made for each number of headers (0 to 4)
         accepted in the cycle and selected by the accepted count. The free
         lists and write queues hand over their comparisons rather than
         their next flags.
1c33e6a  The drain register's entry, queue and line load in every cycle.
         Only the slice, which ``hdr_slice`` follows, waits for a drain.
6a828c6  No logic change. The refill group decode takes the group bits
         only, and the banks' unread prefetch flags go to a declared
         signal.
=======  ==============================================================

The registered choice of 4d99eb9 moved the loop's end from the room flags to
the ranks but left the loop as long as before, and it then failed by 55 to
110 ps into ``u_bank_choice.rank_slot`` in the three builds that had it. The
choice for every accepted count in dfed742 leaves only the count itself in
the loop.

One more drain change was tried in an earlier form of 1c33e6a and not kept.
Reading out the heads of the masked and the unmasked round-robin candidates
before the choice between them gave -111.1 ps, 55.6 ps worse than without
it, because ABC built both 17-way selects as chains.

Results
-------

Each row adds its change to the row above. Cells, area and flops are from
``1_synth_cells.txt``. TNS is the sum over failing endpoints.

=========================  =======  =========  =========  ========  ===========
RTL                        WNS      TNS        failing    cells     area (um2)
                           (ps)     (ps)       endpoints
=========================  =======  =========  =========  ========  ===========
10b19e4, frozen            -238.3   -22,597.8  715        129,707   15,805.9
4d99eb9 (and ac818e4)      -216.6   -18,763.5  344        130,190   15,819.3
44b4fcf                    -235.6   -40,705.7  908        130,373   15,836.4
06ddecc                    -203.6   -19,348.8  425        130,056   15,837.1
dfed742                    -55.5    -2,049.7   62         131,884   16,002.1
1c33e6a                    +11.5    0          0          132,340   16,014.7
=========================  =======  =========  =========  ========  ===========

Commit 6a828c6 gives the netlist of 1c33e6a byte for byte. The endpoints
number 18,359 in the frozen netlist and 18,345 in the last. The
flops fall from 15,804 to 15,793. The cells grow by 2,633 (2.0%), most of them
the five bank choices of dfed742. The SLVT share is 15.2% before and 14.8%
after. Hold at the fast corner with ideal clocks stays at -17.9 ps.

The 44b4fcf row shows how far ABC moves paths that a change does not touch.
Its allocation paths into ``u_bank_choice``, ``u_credit`` and
``u_queues.link_row`` came out 42 to 83 ps worse than in the row above, with
the same RTL in those units. Single figures of these synthesis runs are
therefore good to a few tens of ps.

The named paths, worst slack in ps and levels:

=============================================  ==============  ==============
Path                                           10b19e4         1c33e6a
=============================================  ==============  ==============
into the write queue slots (``held_msg``)      -22.0, 23       +144.6, 23
bank choice loop (room flags, then ranks)      -2.4, 24        +108.7, 21
refill loop, ``refill_low`` to ``refill_low``  +174.8, 16      +209.7, 18
into ``refill_low`` from any start             +1.1, 24        +113.1, 22
``data_ready`` to the output slot gates        +162.0, 3       no path
``data_ready`` to the line output gate         +247.3, 1       +247.3, 1
``xbar_credit`` to the line store address      -167.8, 17      +152.7, 12
into the header store address                  -202.9, 18      +11.5, 16
into the drain register                        -238.3, 18      +13.7, 16
=============================================  ==============  ==============

The refill loop meets at synthesis before and after. It failed in sign-off
because of its wires, where the next row must reach eight copies spread over
the table, so its gain shows only in the paths that enter it from the drain.
The slot gate paths meet with ideal clocks, and their gain is the missing path
itself.

In every synthesis the last gate before the eight line store macros or the
eight header store macros drives all of their read address pins unbuffered
(a ``NAND2x1`` at 283 ps in the frozen netlist). Placement repair buffers
these nets, so the address figures above overstate them.

Placement
---------

Both the frozen RTL and the last commit were taken on through ``make
port-place PORT_THREADS=3`` (scan, floorplan, power grid, global placement,
repair and detailed placement), with the flow and settings of commit
9a5c588. The frozen RTL gave the figures of run record "rcm_port
round 3 to a first detailed route" again (-249.1 ps, 139,665 cells). Timing
was read on ``3_3_detail.odb`` with placement parasitics, otherwise as above.

=============================================  ==============  ==============
Figure                                         10b19e4         1c33e6a
=============================================  ==============  ==============
WNS (ps)                                       -249.1          -206.1
TNS (ps)                                       -806,682.0      -212,438.0
failing endpoints                              7,879           4,928
cells                                          139,665         142,295
area (um2)                                     18,491.4        18,661.4
into the write queue slots (``held_msg``)      -191.5, 26      -88.7, 23
bank choice loop (room flags, then ranks)      -158.3, 26      -103.6, 20
refill loop, ``refill_low`` to ``refill_low``  -211.3, 22      -166.2, 27
table read into the successor registers        -242.5, 21      -174.8, 19
into ``refill_low`` from any start             -239.4, 26      -206.1, 21
``data_ready`` to the output slot gates        -112.4, 4       no path
``data_ready`` to the line output gate         +88.3, 2        +57.6, 4
``xbar_credit`` to the line store address      -249.1, 25      -34.9, 19
into the header store address                  -228.4, 24      -158.8, 26
=============================================  ==============  ==============

The worst paths of the placed partition are now all in the queue refill.
The table read reaches the successor registers of the 17 queues at -174.8
ps, and the drain's choice and the tail comparisons reach the row copies at
-206.1 ps:

.. code-block:: text

   -206.1 21 u_queues.succ[317]$_SDFFE_PN0P_/QN u_queues.refill_low[35]$_DFFE_PP_/D
   -203.8 26 u_queues.queue_valid[10]$_SDFFE_PN0P_/QN u_queues.refill_low[37]$_DFFE_PP_/D
   -174.8 19 u_queues.refill_low[5]$_DFFE_PP_/QN u_queues.succ[238]$_SDFFE_PN0P_/D

The table read spans the placed table by itself, so these paths need the
read to end in a register. Review row A9 gives the cost of that, a third
head register a queue or half the drain rate of one queue, and it was not
done here. The slot messages keep the largest share of the negative slack
(1,539 endpoints, -36,847.7 ps) but no longer the worst path. ``data_ready``
still reaches the pointers and the valid of the line output late, at
-107.1 ps into ``u_output.queue_count``, in both placements.

Clock tree
----------

Both placements were then taken through ``make port-cts PORT_THREADS=3``. The
stage reports its own slack after the tree and again after setup and hold
repair. The named paths after repair were read on ``4_1_cts.odb`` with
propagated clocks.

=============================================  ==============  ==============
Figure                                         10b19e4         1c33e6a
=============================================  ==============  ==============
WNS after the tree (ps)                        -514.6          -282.9
TNS after the tree (ps)                        -1,345,209.6    -755,025.8
WNS after repair (ps)                          -334.3          -217.1
TNS after repair (ps)                          -1,346,394.8    -818,944.4
hold after repair, slow and fast (ps)          -68.9, -74.8    -63.9, -61.5
cells after repair                             151,216         154,006
``data_ready`` to the output slot gates        -323.5, 6       no path
``data_ready`` to the line output gate         -225.4, 4       -161.0, 4
into the write queue slots (``held_msg``)      -262.5, 32      -182.6, 15
refill loop, ``refill_low`` to ``refill_low``  -284.9, 22      -169.7, 23
into the header store address                  -215.0, 24      -162.4, 24
=============================================  ==============  ==============

The frozen RTL gives the -514.6 ps of the round 3 record again, at the slot
gate enables. With the new RTL the line output gate takes their place after
the tree (-282.9 ps), but repair brings it to -161.0 ps, well ahead of the
worst paths. These are now the link table's row writes and the refill:

.. code-block:: text

   -217.1 15 u_queues.link_data[49]$_DFF_P_/QN u_queues.g_row[193].stored[11]$_DFFE_PP_/D
   -208.5 26 u_queues.staged_queue[9]$_SDFF_PP1_/QN u_queues.refill_low[10]$_DFFE_PP_/D

Hold repair stopped at its 5% buffer cap (RSZ-0060) in both runs, as in the
round 3 record.

Checks
------

``make bench-port`` ended BENCH PASS in every run for every commit.
``make function-rcm_port SIGNOFF_JOBS=3`` (lock, design, bench, mutants and
coverage) passed on each commit:

=======  ========  ===========  ===========  ===================
Commit   lines     branches     mutants      control mutants
=======  ========  ===========  ===========  ===================
ac818e4  100%      99.7%        29 of 30     19 of 20
4d99eb9  100%      99.7%        29 of 30     19 of 20
44b4fcf  100%      99.7%        29 of 30     19 of 20
06ddecc  100%      99.7%        28 of 30     19 of 20
dfed742  100%      99.7%        28 of 30     19 of 20
1c33e6a  100%      99.7%        28 of 30     19 of 20
6a828c6  100%      99.7%        28 of 30     19 of 20
=======  ========  ===========  ===========  ===================

The bars are 90% of lines and branches, and 26 of 30 and 14 of 20
mutants. Two survivors are those of the frozen RTL (``offset <
offered_count`` in ``slot_open`` and ``staged_order[h] == 2'd0`` in
``append_one``). From 06ddecc on a third survives, the inverted test
``|(pick_queue & candidate)`` of the idle refill's pick, which 06ddecc moved
into ``early_valid``. It is listed in the testbench notes with the reason
that no port sees it. ``lock`` was not applicable in the working checkout,
which has no lock folder beside it.

``make function-rcm_top SIGNOFF_JOBS=3`` on 1c33e6a and again on 6a828c6,
whose top holds the new partition RTL, passed both times with 100% of lines
and 99.3% of branches, and 30 of 30 drawn mutants and 17 of 20 in control
logic (18 of 20 at the freeze). Two
survivors are the known ``row_load`` mutants of ports 2 and 7. The third, in
port 5, holds the idle refill's pick condition at 1, so that the read also
takes a stale pick. That mutant is not benign. With it applied by hand the
partition bench fails its ``snoop_order``, ``reenable`` and ``random`` runs,
but the top bench has no run that reaches it, and none was added. The same
condition stands in the frozen RTL.

The four-state reset check (``scripts/four_state.sh``) passed on the
synthesized netlist of 6a828c6, and the scan shift simulation
(``scripts/scan_shift.py``) passed on the placement of 1c33e6a, whose 16
chains hold 15,793 flops, at most 988 a chain. On the same placement the
gate of ``make port-gpl`` found no failure in modes ``flow``, ``func`` and
``shift``, and ``make check-floorplan`` passed every item.

Not checked
-----------

Global and detailed routing and sign-off were not run on the new RTL, so the
slack at global route and in sign-off, where two of the four reports were
made, is not known. The ``data_ready`` enable of the line output gate
(``u_output.u_line_gate``) is unchanged and fails after the tree, as shown
above. ``signoff run signoff/rcm_port.toml --only equiv`` could not run,
because it needs the routed ``6_final.odb``, so equivalence of the new
netlist is unproven. The netlist benches of ``gatesim`` were not run. The
plan still describes the bank choice as reading registered flags (section
Credit check and allocation), and was left as it is because none of its
figures changes.
