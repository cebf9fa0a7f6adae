rcm_port placement after the refill, output and reset changes
==============================================================

The partition was synthesized and placed again at 943 ps on six threads, in
two rounds, after four changes to the RTL and one to the constraints of mode
``flow``. Round 1 holds the first three RTL changes, and round 2 adds the
drain arbiter change and is the state of the RTL. Floorplan, power grid and
flow settings are those of the run record "rcm_port placement at 943 ps".
Timing is read as there: slow corner, mode ``flow``, 5% OCV, 30 ps setup
uncertainty, scan flops and clock gates, ideal clocks and placement
parasitics. Hold is read at the fast corner.

.. image:: rcm_port_placement2.png

Changes
-------

The refill of a queue reads the link table with the registered row index and
then looks up the written and complete marks of the entry that it finds. In
the first placement the index alone took 590 ps to reach the 256 rows. The
table read now uses eight copies of the low five row bits, one for each group
of 32 rows, and a one-hot group select. Each copy loads only when the next row
falls into its group, so synthesis keeps them apart. The read still completes
in one cycle, so back-to-back drains of one queue and every latency are
unchanged.

Keeping the successor's marks in the link row, so that one lookup would
suffice, was tried first and dropped. It needs a comparator against every
bank write and completion in each of the 256 rows. A synthesis of the queues
alone grew from 51,658 to 86,371 generic cells, and the 512 extra flops made
the scan chains too long for the limit of 1,000:

.. code-block:: text

   Error: global_place.tcl, 13 scan_stitch: clk needs chains of 1010 flops, over 1000

The line output kept its queue of two lines as a shift register, so
``data_ready`` selected the data of 512 slot flops. The queue is now a ring
with a read and a write pointer. ``data_ready`` reaches only the clock gate
enables, the pointers and the valid.

The units behind the input register take the core reset through a register
stage of their own (``core_rst_n``), so its tree to about 15,000 flops has a
whole cycle. The input register, output registers, bundler and register block
keep ``rst_n``, so the ports enter and leave reset on the same edges. The
plan (section Resets) and the interface specification (section Resets and
modes) describe the stage, and the minimum length of ``rst_n`` stays 16
cycles.

The drain arbiter found its round-robin winner with a chain that stopped at
the first eligible queue. Each queue now checks all lower queues at once, for
the masked and the unmasked vector, and the masked result is taken when it
has a winner. The function is unchanged, which ``equiv_make`` and
``equiv_induct`` in Yosys proved against the previous module.

In mode ``flow`` the scan enable is given six cycles for setup, about the
5 ns that mode ``shift`` leaves it at 10 ns. It is held at 0 in ``func``. The
exception is in mode ``flow`` only and does not reach sign-off.

Both testbenches passed after every change (``make bench-port`` 11 of 11,
``make bench-top`` 10 of 10, ``flit_cycles`` 4.000).

Results
-------

==================================  ==============  ==============  ==============
Figure                              b129853         round 1         round 2
==================================  ==============  ==============  ==============
cells after synthesis               133,277         132,220         133,101
flops                               15,587          15,638          15,638
placer congestion estimate          1.43            1.25            1.35
failing after ``repair_design``     24,608          8,996           10,480
WNS after ``repair_design`` (ps)    -1,468.9        -1,010.3        -1,115.5
WNS, detailed placement (ps)        -787.6          -544.3          -546.7
TNS, detailed placement (ns)        -4,982          -2,415          -2,309
fast corner WNS (ps)                -346.2          -31.5           -1.7
hold, fast corner (ps)              -8.5            -11.6           -9.8
cells after placement               148,099         142,165         143,764
cell area (um2)                     19,879.2        18,603.4        18,688.3
utilization after placement         58.9%           54%             54%
SLVT share                          17.8%           21.7%           17.6%
==================================  ==============  ==============  ==============

Round 2 ran from an empty build folder. ``make port-gpl`` took 14 minutes
25 s (13 minutes 29 s before), of which synthesis took 6 minutes and global
placement 4.5, and the rest of ``make port-place`` took 18 minutes 44 s. The
gate of ``make port-gpl`` passed in modes ``flow``, ``func`` and ``shift`` in
both rounds. ``make check-floorplan`` passed every item on round 1 (longest
chain 978 flops) and was not run on round 2, which has the same flop count.
The two rounds differ by 2.4 ps in worst slack, which is within the spread of
placement. The drain change shows in the drain's own paths below.

Worst paths
-----------

The refill is still the worst path, now as a loop from one row copy through
the table read and the head logic back into the copies:

.. code-block:: text

    82.3   82.3 ^ u_queues.refill_low[20]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    26.9  162.4 v rebuffer10399/Y (BUFx3_ASAP7_75t_L)
    ...
    46.5  618.7 v _206123_/Y (AO31x2_ASAP7_75t_SL)
    ...
    40.5  868.5 ^ _209871_/Y (AND5x1_ASAP7_75t_SL)
    ...
    54.6 1239.8 ^ wire1327/Y (BUFx16f_ASAP7_75t_SL)
    ...
    56.4 1436.5 v _210883_/Y (AO21x1_ASAP7_75t_SL)
         1436.6 v u_queues.refill_low[28]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
          889.9   data required time
         -546.7   slack (VIOLATED)

The row index now reaches the table in 162 ps instead of 590. The table read
ends at about 620 ps, the head logic of the queue (tail comparison, drain and
next row) follows, and the last 360 ps carry the next row back to the eight
copies, which the placer has spread over the table.

Slack in ps of the worst path of each group. Only the worst path of each
failing endpoint was listed, so a dash means that no failing endpoint has its
worst path in the group. The scan enable pins are reached by ``scan_en``
alone, so there it means that the group meets timing.

=============================================================  ========  ========  ========
Group (start, end)                                             b129853   round 1   round 2
=============================================================  ========  ========  ========
queue refill in ``u_queues``                                   -787.6    -544.3    -546.7
unpacker and free lists to the write queue messages            -526.4    -504.1    -451.0
free list prefetch counts to the line list and queue heads     -427.9    -506.9    -430.8
port state (``beat_valid``, ``port_enabled``) to line address  \-        -468.3    -400.4
``data_ready`` to the output registers                         -726.0    -118.6    -55.2
``xbar_credit`` through the drain arbiter                      -679.4    -189.5    \-
bank choice to the queue link registers                        -557.4    -269.5    \-
``rst_n`` to the unpacker, bundler or outputs                  -533.2    -219.3    -191.2
``core_rst_n`` to the free lists                               \-        -229.5    \-
``scan_en`` to the scan enables                                -525.6    \-        \-
=============================================================  ========  ========  ========

The allocation loop at edge 2 (free list counts, unpacker flags and bank
choice into the write queues, the line list and the queue heads) now holds
most of the other failing endpoints. Its message registers in the bank write
queues are about 3,200 endpoints with a late multiplexer select. The start of
the drain's worst path has moved from the credit counters to the port state
(``flush``), which marks heads that are dropped without output.

Open
----

- The worst slack of -544 ps is far from the goal of -47 ps. The refill
  loop needs a second successor register per queue or links of two steps, so
  that the table read can end in a register, and the allocation loop needs
  its message writes taken out of the cycle. Neither was done in this run.
- Hold at the fast corner (-11.6 ps) was read with ideal clocks and was not
  repaired. Clock tree, routing and sign-off were not run.
- The abstract in ``build/rcm_port/abstract`` was written from round 2
  (``make port-abstract`` on its database, 1 minute 42 s for three corners).
- ``scan_en`` meets timing in mode ``flow`` by the new exception. In mode
  ``shift`` it was not read on this placement.
