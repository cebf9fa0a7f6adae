rcm_port timing of the reset input, the bank choice and the allocation loop
===========================================================================

The partition RTL of 96c7834 places at -103.0 ps against the specification's
-47 ps (run record "rcm_port timing of the queue, drain and output units").
Its three worst families, the ``rst_n`` input into the register block, the
queue table read and the bank choice, lie within 3 ps of each other. The
reset, the bank choice and the allocation loop behind it were restructured
without a change to any port cycle, and the flop count stays below the
16,000 that the scan chains hold. A change of the table read was tried and
reverted. Placed, the new RTL reads -131.7 ps, worse than before, because
families whose RTL did not change moved by up to 50 ps with the new
placement (section Synthesis and placement). The commits named here stand
on branch ``port-timing2``, which is not merged into main, since the placed
figure did not improve and the top's mutant draw left five survivors
without a better test.

Path families
-------------

The families come from one path for each failing endpoint, read from
``3_3_detail.odb`` with ``flow/common/load.tcl`` and
``constraints/rcm_port.sdc`` in mode ``flow`` at the slow corner, ideal
clocks. Each entry gives the endpoints, the worst slack in ps and the levels
of the worst path. The first column is 96c7834 (the placement of the earlier
record) and the second 62083f9, whose logic 6e3941b keeps.

===================================================  ===================  ===================
Family (start to end)                                96c7834              62083f9
===================================================  ===================  ===================
``rst_n`` into the CREDIT values, sums and counters  243, -103.0, 9       none
queue table read (``from_ahead`` to ``ahead``)       27, -101.2, 19       27, -131.7, 22
bank choice                                          13, -100.6, 19       12, -107.4, 18
bank ranks into the line list and queue links        60, -99.2, 16        54, -61.7, 14
allocation loop into the free lists                  299, -97.5, 27       293, -117.4, 22
line register to ``data_line``                       25, -96.4, 4         48, -68.8, 2
allocation loop into the credit counts               211, -91.5, 27       237, -118.2, 22
bundler                                              26, -89.1, 17        41, -79.1, 16
``crd_take`` into the bundler                        6, -89.0, 8          none
queue state into queue state                         38, -86.1, 26        162, -126.2, 20
allocation loop into the write queue pointers        34, -84.7, 26        44, -119.0, 19
allocation loop into the event counters              15, -84.0, 26        16, -109.3, 27
line list into the queue marks and line store        38, -83.7, 22        144, -84.5, 20
allocation loop into the queues and line list        124, -81.4, 26       74, -104.1, 22
drain choice into queue state                        115, -80.5, 28       14, -97.6, 26
allocation loop into the write queue slots           1,927, -75.6, 27     1,594, -94.7, 22
``rst_n`` into the bundler, input and output         200, -73.6, 6        44, -87.0, 7
drain choice into the store reads                    13, -72.2, 20        38, -111.2, 19
staged headers into queue state                      244, -69.2, 19       656, -119.0, 19
write queue counts into the CREDIT enables           none                 94, -86.8, 17
beat into the unpacker                               none                 88, -107.4, 11
all failing endpoints                                3,766, -103.0        3,878, -131.7
===================================================  ===================  ===================

The worst path of each of the first three families on 96c7834, from
``reports/3_3_detail_timing.txt`` and a report of the same database:

.. code-block:: text

   -103.0 9 rst_n u_regs.advertised[121]$_SDFFE_PN0P_/D
   -101.2 19 u_queues.from_ahead_entry$_DFF_P_/QN u_queues.ahead_entry[6]$_DFF_P_/D
   -100.6 19 g_bank[0].u_free_list.free_count[2]$_SDFF_PN0_/QN u_bank_choice.rank_slot[7]$_SDFF_PN1_/D
        471.5  471.5 v input external delay
        112.6  584.1 v rst_n (in)
         45.7  677.9 v _184371_/Y (OA211x2_ASAP7_75t_SL)
        130.5  130.5 ^ g_bank[0].u_free_list.free_count[2]$_SDFF_PN0_/QN
         94.6  225.0 v _193675_/Y (INVx2_ASAP7_75t_R)

The reset reached the CREDIT bits both as their reset and through the credit
write enable, which waited for ``rst_n``. The bank choice compared the four
free counts (eight loads on each bit) before it could order the banks. The
allocation loop ran from the credit check through the accepted count into
the free lists and credit counts, where the late count passed adders and
comparators before the registers.

Changes
-------

=======  ==============================================================
Commit   Change
=======  ==============================================================
7331dd0  Register block and bundler. The CREDIT values, their sums and
         the event counters take ``rst_n`` one edge later from a register
         of their own, and the credit write no longer waits for
         ``rst_n``. The CREDIT match is decoded from the held access
         address instead of a register (20 flops fewer). The bundler's
         pending counts, ``free_accepted`` and ``take_last`` are cleared by
         the disabled port alone, while its returns and ``crd_valid`` keep
         ``rst_n``.
09f2436  Bank choice. The bank order is a registered flag for each pair of
         banks (6 flops), made in the cycle before from the free counts
         after each number of pops and the cycle's release, and selected
         by the accepted number with the assignment.
3791b5e  Free lists and credit tracker. The next prefetch list, its count
         and the free count are formed for every pop count, and the next
         credit count for every number taken, so the late counts only
         select.
f2a0ff6  Bundler. The pending sums with and without a free are formed from
         registers and the free selects between them, and ``crd_valid``
         reads whether the next count is zero from flags.
6e3941b  Register block. The CREDIT values, sums and counters take the
         partition's core reset stage (``core_rst_n``) instead of a copy of
         their own. Synthesis of 62083f9 had merged the copy with that
         stage, since both load ``rst_n``, so the logic measured below is
         the same.
=======  ==============================================================

The net flop count is 15,985, 14 fewer than on 96c7834 (20 match flops
fewer, 6 order flags more).

The table read was also changed (8b65c87), so that both candidate rows were
read and the registered select picked between the two results. It added
10,016 cells at synthesis with the changes of 7331dd0 and 09f2436, and that
placement reached -242.0 ps, with most families 70 to 160 ps worse than on
96c7834, including some whose RTL did not change (beat into the unpacker
-229.6 ps, queue state into queue state -218.7 ps). Global placement needed
769 routability iterations (442 on 96c7834) and inflated the cells by 0.59%,
so the change was reverted (62083f9).

Why the resets are safe
-----------------------

The reset is at least 16 cycles long (Glaucodot-RCM interface, section
Resets and modes). An access seen while ``rst_n`` is low is answered at
once and never reaches the decode stage, and one that starts after the reset
reads a register two edges after its start at the earliest, when the late
reset has cleared it. A CREDIT write in the cycle before a reset edge now
lands, and the register is cleared one edge later. In that cycle the port
is disabled, the credit tracker is in its own reset and the bundler loads no
count, so nothing reads it. ``crd_valid`` and the returns are cleared by
``rst_n`` at the reset edge and the next, so what the bundler's counts hold in
the cycle before their own clear never reaches a port.

``rst_n`` still feeds the input register, the output registers, the bundler's
returns and the register block's enable and handshake (44 failing endpoints,
-87.0 ps). The worst of them crosses the partition from the west pin to an
output register on the north edge. The input arrives at 519.8 ps and
reaches the register's reset gate at 848.2 ps, after 328.4 ps of buffers
and repeated wire. These registers must change on the same edges as
the ports, so the remaining miss is a question of the 50% budget of
``rst_n`` (Glaucodot-RCM plan, section Port budgets) and of where the reset
enters, which this record does not change.

Checks
------

``make bench-port`` passed its 12 runs and ``make bench-top`` its 10 runs on
62083f9 and again on 6e3941b, with ``flit_cycles 4.000``,
``head_wait_latency 9`` and ``random_gbps 512.2`` as before.

The register block, the bundler, the bank choice and the queue unit of
96c7834 were run beside the new ones inside the partition bench, with the
same inputs, and compared in every cycle: ``reg_ack``, ``reg_rdata``,
``port_enabled``, ``enable_load``, ``crd_valid`` and ``crd_field`` from the
first edge, the CREDIT values outside the two reset edges, the ranks and the
queue outputs and the table read out of the core reset, and the registered
bank order against the order of the free counts. This covered the eleven
directed runs with seeds 1 to 5 and 200 seeds of ``random``, 255 runs and
1,034,903 cycles (13,590 of them in reset, 9,880 register accesses, 100
CREDIT writes), and the fourteen runs of the top bench with four more seeds
of ``random`` and ``stalls``, 504,200 partition cycles. No output differed,
on 8b65c87, on 62083f9 and on 6e3941b. The comparison is not part of the
repository.

The free lists (64 and 128 entries) and the credit tracker of 3791b5e were
proven equivalent to those of 09f2436 with Yosys (``equiv_make``,
``equiv_simple -seq 2``, ``equiv_induct -seq 2``, ``equiv_status
-assert``). The proof of the free list fails when the push is dropped from
its count. The proof of the bundler left its four ``slot_nonzero`` flags
unproven, because they rely on a return holding one queue at most, so it
says nothing about ``crd_valid``. The lockstep comparison covers them.

``signoff run --only design,bench,mutants,coverage -j 3`` at each level on
6e3941b:

=========================  ======================  ======================
Check                      ``rcm_port``            ``rcm_top``
=========================  ======================  ======================
design                     14 of 14                14 of 14
bench                      15 of 15                15 of 15
lines                      100% (1,248)            100% (1,462)
branches                   99.7% (388 of 389)      99.4% (487 of 490)
mutants, all               28 of 30                26 of 30
mutants, control           20 of 20                18 of 20
=========================  ======================  ======================

The partition's survivor 4 is the known one that the testbench notes list.
Its survivor 21 holds bit 2 of bank 1's free count at 1 in one of the
counts after a pop, so the bank order drifts. A bank still takes no more
headers than its prefetch list and write queue allow, so the mutant moves
only the writes and with them the order in which different queues drain,
which is free at the ports. A shadow run of the bench with every count
after a pop of bank 1 mutated showed output differences in the three
``backpressure`` runs of 73, and the bench, which checks each queue's order
and every value, passed all of them. The testbench notes of the branch list it with the
others.

The top passes its bars (85% of all drawn mutants and 70% of those in
control logic), but its draw, which is new because the partition code
changed, leaves six survivors, five of them in modules that this record
changed: 4 (bit 0 of the pop constant inverted in one of the free list's
counts after a pop), 12 (bit 3 of the return count inverted in one of the
bundler's ``free_matches_return`` comparisons), 28 (``rank_bank[0]`` stuck
at 0 in the bank choice's ``taken``), 92 (bit 8 of one credit count stuck at
1) and 103 (``taken == 3'(t)`` stuck at 0 for one number taken). The sixth
is the known survivor 10. None of the five has a better test yet. Made in
the partition alone, 92 (on queue 8) is caught by ``overrun``, and 103 by
every run for 0 taken and by ``overrun`` and ``reenable`` for 1 taken, so
they are gaps of the top's runs only. 28 and 12 pass every partition run. 28
only makes bank 0 look fuller, which changes the bank order like partition
21 and never overfills a bank. 12 changes ``crd_valid`` in the cycle after a
take when the taken queue is freed in that cycle, and was not traced
further. The counts for pops of 5 to 7 exist only so that the free list is
equivalent to the old one for every input, and a pop never exceeds 4, so
survivor 4 may change nothing.

Synthesis and placement
-----------------------

``make port-synth PORT_THREADS=4 NUM_CORES=4``, then ``make port-place
PORT_THREADS=4 NUM_CORES=4``, each in this checkout. The synthesis figures
are read from ``1_synth.odb`` as above, without wires.

=============================  ===========  ===========  ===========
                               96c7834      8b65c87      62083f9
=============================  ===========  ===========  ===========
synthesis WNS (ps)             -35.7        -67.2        -37.7
synthesis TNS (ps)             -494         -2,366       -1,437
synthesis failing endpoints    30           70           54
synthesis cells                119,319      129,335      121,768
synthesis cell area (um2)      15,082.7     16,010.9     15,329.3
flops                          15,999       15,985       15,985
placed WNS slow (ps)           -103.0       -242.0       -131.7
placed TNS slow (ps)           -118,311     -935,217     -128,836
failing endpoints, placed      3,766        6,473        3,878
hold fast (ps)                 -8.5         -9.1         -7.4
placed cells                   126,886      137,203      129,792
placed cell area (um2)         18,021.3     19,115.3     18,321.8
=============================  ===========  ===========  ===========

Every failing path at synthesis ends at the drain's ``free_entry`` or the
stores' read addresses, as before. Placed, the families that were changed
lose their levels (the allocation loop 27 to 22, the ranks into the line
list 16 to 14) and the reset family into the register block is gone. The
table read (-101.2 to -131.7 ps), queue state (-86.1 to -126.2 ps), the
staged headers (-69.2 to -119.0 ps) and the beat into the unpacker (none to
-107.4 ps) have the same RTL as on 96c7834. They moved with the
placement, by more than the 10 to 40 ps of the earlier record, so a single
placement cannot show what each change is worth. The new RTL has shorter
paths and passes every check that ran, but it does not bring the placed
figure nearer the target, and it stays on its branch.

Two new families follow from the changes. With ``rst_n`` gone from the
CREDIT enables, the write queue counts reach them through ``drained`` and the
refusal rules (-86.8 ps). The release from the drain now reaches the bank
order through the counts after each pop (-105.6 ps, 20 levels), and the
drain's freed queue reaches the credit counts through the five sums
(-107.0 ps).

Not checked
-----------

The tree stage, global and detailed routing, the sign-off timing,
``equiv``, ``gatesim``, the scan shift simulation, the four-state reset
check and ``make check-floorplan`` were not run on these commits, and the
top was not rebuilt on the new partition. 6e3941b was not synthesized or
placed. The placement was not repeated with other seeds, so the spread of
the unchanged families is known only from this pair. The top's five new
survivors have no better test, and 12 and 4 were not traced. The lockstep
comparison, the equivalence proofs and the shadow runs of the survivors
are not part of the repository.
