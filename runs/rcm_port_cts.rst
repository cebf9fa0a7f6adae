rcm_port clock tree and global route
====================================

The placed partition of round 2 (run record "rcm_port placement after the
refill, output and reset changes") was taken through clock tree synthesis,
timing repair and global routing on six threads. The stages are
``make port-cts`` and ``make port-grt`` with ``PORT_DIR=build/rcm_port_cts``,
started from a copy of ``3_3_detail.odb`` of that run. Timing is read in mode
``flow`` with 5% OCV and placement parasitics after the tree, and with
global-route parasitics after routing. Setup is read at the slow corner and
hold at the fast corner unless a row says otherwise.

.. image:: rcm_port_cts.png

Clock tree
----------

The tree is built from LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12``), with
clock wires on M4 to M6 and estimated with the M5 resistance. The 32 clock
pins of the 16 register files are taken off the net before
``clock_tree_synthesis`` and joined to the register tree afterwards. The tree
builder splits ``clk`` into a tree for the 289 clock gates (87 buffers, four
to five deep) and one for the 5,301 ungated flops (748 buffers, seven deep),
builds a small tree of three levels under each gate and adds 76 delay buffers
to balance the two.

In the first attempt the macro clock pins were joined to the leaf net of the
nearest flop of the same clock. A macro pin then loads as much as a whole
leaf, and the macros were clocked up to 345 ps after the flops:

.. code-block:: text

            787.11 network latency u_line_ram.u_mem6/rclk
   ---------------
    241.61  787.11 latency
            545.50 skew

Each macro now has its own ``BUFx8`` leaf, fed from the net above the nearest
flop leaf. That brought the latest macro pin to 604.8 ps, still about 70 ps
after the latest flop (532.6 ps) and 200 ps after the flops that write the
line macros:

.. code-block:: text

    404.47 source latency u_line_list.line_wr_data[326]$_DFF_P_/CLK ^
   -604.73 target latency u_line_ram.u_mem5/wclk ^
   --------------
   -218.21 hold skew

The flops themselves spread from 241.6 ps (``u_output.data_tag``) to
532.6 ps (``u_drain.held_queue``), so the skew of the register tree is about
290 ps against the 100 ps of the specification. The gated branches are
balanced only coarsely against the ungated tree.

Timing repair
-------------

The first setup repair worked on half of the 11,867 failing endpoints. It
made 368 moves in 9 minutes, reached -516.1 ps, and its endpoint phase showed
no end, so it was stopped. The repair now works on the worst endpoints only,
for 100 moves. Hold repair at a margin of 5 ps stopped with RSZ-0060 after
7,613 buffers, 5% of the cells, with the worst misses at the data inputs of
the late line macros:

.. code-block:: text

       final |       0 |    7613 |            0 |    +2.3% | -65.580 | -24871.098 | u_line_ram.u_mem5/wdata_in[54]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

The stage goes on after that stop and reports the hold that is left.

Results
-------

==================================  ==============  ==============  ==============
Figure                              placement       after tree      after repair
==================================  ==============  ==============  ==============
WNS, slow corner (ps)               -546.7          -635.9          -572.8
TNS, slow corner (ns)               -2,309          -2,900          -3,010
hold WNS, slow corner (ps)          11.6            -112.7          -51.7
setup WNS, fast corner (ps)         -1.7            -139.8          -87.5
hold WNS, fast corner (ps)          -9.8            -119.1          -63.3
hold TNS, fast corner (ns)          \-              \-              -26.9
clock latency, min to max (ps)      ideal           241.6 to 604.8  236.3 to 603.7
clock skew, rise (ps)               ideal           363.2           367.3
cells                               143,764         \-              155,412
cell area (um2)                     18,688.3        \-              19,944.7
SLVT share                          17.6%           \-              17.4%
==================================  ==============  ==============  ==============

The placement column is the report of round 2, read with ideal clocks. The
latency and skew rows are ``report_clock_latency`` at the slow corner, and
their maximum is a macro clock pin. The worst setup path after repair still
starts in the unpacker and ends at a write queue clock gate enable
(``g_bank[1].u_write_queue.g_slot[4].u_slot_gate.u_icg/ENA``), which the
gate's early clock makes about 90 ps harder than at placement. The refill
loop follows at about -560 ps. The worst hold path runs from
``u_line_list.line_wr_data[374]`` to ``u_line_ram.u_mem5``.

The hold TNS was read in a separate session on ``4_1_cts.odb``, which gives
-572.8 ps and -3,002 ns for setup, -54.4 ps for hold at the slow corner and
-63.3 ps (TNS -26,885 ps) at the fast corner. Its setup WNS at the fast corner
is -79.0 ps against -87.5 ps in the stage.

The register handshake inputs now fail their 470 ps bound by up to 320 ps.
The input delay carries the mean clock arrival of the tree (502.4 ps), while
``set_max_delay -ignore_clock_latency`` takes no latency off the capture side:

.. code-block:: text

                    0.0  502.4 ^ input external delay
        1   27.0   72.9  579.1 ^ input541/Y (BUFx2_ASAP7_75t_L)
        1    7.6  166.8  745.9 ^ _171834_/Y (AO21x1_ASAP7_75t_R)
                  470.0  470.0   max_delay
                        -320.5   slack (VIOLATED)

Global route
------------

Global route ran on the database of the clock tree with the platform's
adjustment of 0.25 on M2 to M6, signals on M2 to M6 and clocks on M4 to M6,
and 30 congestion iterations. It had not finished after 16 minutes and was
stopped. A second attempt with 5 iterations and ``-allow_congestion``, as
``global_route.tcl`` now stands, was stopped in the same way at the end of
the working window. There is therefore no ``5_1_grt.odb``, no overflow table
by layer and no timing on global-route parasitics. Pin access alone took
about 8 minutes. The congestion report of the fifth iteration lists 10,000
vertically congested cells (the report's cap) and 670 horizontal ones, with a
summed overflow of at least 22,261 vertical and 836 horizontal tracks:

.. code-block:: text

   violation type: Horizontal congestion
           comment: capacity:18 usage:19 overflow:1
           bbox = (93.4800, 155.0400) - (94.0500, 155.6100) on Layer -

The vertical shortage follows from the layer stack. Between M2 and M6 only
M3 and M5 run vertically, while the flits enter at the south edge and the
lines and headers leave at the north edge of a partition that is 1.6 times
as tall as it is wide. The router's overflow counts must be read from a run
that finishes before the floorplan or the layer adjustment is changed.

The picture is the placement after the tree (``flow/common/picture.tcl`` on
``4_1_cts.odb``), because the congestion heat map is drawn only at the end of
the routing stage.

Run times
---------

==========================================  ==========
Step                                        Time
==========================================  ==========
tree, macro leaves and first timing         3 min 25 s
setup repair (100 moves)                    about 2 min
hold repair to RSZ-0060 (7,613 buffers)     about 3 min
whole ``make port-cts``                     8 min 24 s
``make port-grt``, stopped twice             16 and 14 min
==========================================  ==========

The stopped attempts took 6 minutes (macros on the flop leaves), 14 minutes
(setup repair on half of the endpoints) and 7 minutes (hold repair without a
catch of RSZ-0060). All ran on six threads.

Open
----

- The macro clock pins are still about 200 ps later than the flops that
  write them, so most hold buffers sit on the macro inputs. Their leaf should
  be fed higher in the tree, or the macros given an earlier leaf by
  ``insert_buffer -load_pins``.
- The register tree's skew of about 290 ps exceeds the 100 ps of the
  specification. The gated branches need their own balancing.
- Setup is limited by the queue refill loop of the RTL, as at placement.
- The handshake bound of 470 ps cannot be read with propagated clocks while
  the input delay holds the mean clock arrival. The constraint needs the
  arrival taken out of the bound, or the input delay given without it.
- Detailed routing, extraction and sign-off were not run.
