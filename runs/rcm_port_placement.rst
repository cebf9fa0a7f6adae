rcm_port placement at 943 ps
============================

The partition was placed from the SRC_CTX 4 netlist of the run record
"rcm_port synthesis at SRC_CTX 4" with ``make port-place``: scan swap,
floorplan, power grid, global placement, repair and detailed placement, each
stage in its own OpenROAD session on six threads. Timing is read at the slow
corner in mode ``flow`` of the project's constraints (5% OCV, 30 ps setup
uncertainty, scan flops and clock gates), with ideal clocks and placement
parasitics. Hold is read at the fast corner.

.. image:: rcm_port_placement.png

Floorplan
---------

The core holds the scan netlist, the 16 macros with their halos and the gaps
between the macro columns at the specified starting utilization of 52%. The
split of that area gives a 4:1 outline for eight partitions in a row under an
84 um strip, so the partition is taller than the 160 um of the first cut.

=============================  ==================================
Figure                         Value
=============================  ==================================
core                           162.0 x 263.52 um (42,690 um2)
die                            163.08 x 264.6 um
cells at the floorplan         17,097.7 um2, taps included
macros, halos and gaps         5,141.5 um2
starting utilization           52.1%
utilization after placement    58.9%
=============================  ==================================

``make check-floorplan`` passed every item on this run, and
``make check-floorplan-fails`` failed the case with a west line macro in R0 on
``macro_orientation`` and ``macro_pins_face_logic``, as intended. The CI gate
of ``make port-gpl`` reported no failure in the modes ``flow``, ``func`` and
``shift``, and ``signoff run --early`` on the global placement ended in
SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passed.
``make port-gpl`` took 13 minutes 29 s from an empty build folder, of which
synthesis took 5 minutes and global placement 4.

Results
-------

=====================  ===========  ==============  ==========  =======  ========  ============
Stage                  WNS (ps)     TNS (ps)        fast WNS    hold     cells     area (um2)
=====================  ===========  ==============  ==========  =======  ========  ============
after repair_design    -1,468.9     -6,663,044      -470.3                         
after repair_timing    -791.2       -4,923,738                           148,099   19,879.2
detailed placement     -787.6       -4,982,471      -346.2      -8.5     148,099   19,879.2
=====================  ===========  ==============  ==========  =======  ========  ============

The placer ended at an overflow of 0.0995, and its routing estimate stayed at
a weighted congestion of 1.43 with 10.1% of the tiles over capacity:

.. code-block:: text

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1005] Routability final weighted congestion: 1.4294

Detailed placement moved cells by 0.3 um on average and 24.4 um at most. The
Vt mix after repair is 17.1% LVT, 65.1% RVT and 17.8% SLVT.

Worst path
----------

Every one of the 300 worst endpoints belongs to the queue refill in
``u_queues``:

.. code-block:: text

   0.0    0.0 ^ u_queues.refill_row[2]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
   ...
   47.8  588.6 ^ wire5173/Y (BUFx16f_ASAP7_75t_SL)
   66.2  654.8 ^ _205910_/Y (AND3x2_ASAP7_75t_SL)
   ...
   29.9 1010.1 ^ rebuffer14682/Y (BUFx24_ASAP7_75t_L)
   ...
   73.4 1253.3 ^ _222674_/Y (BUFx4f_ASAP7_75t_SL)
   ...
   58.0 1641.4 ^ _244402_/Y (OA21x2_ASAP7_75t_SL)
   17.4 1658.8 ^ u_queues.succ_written[14]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
        871.3   data required time
       -787.6   slack (VIOLATED)

The registered row index is buffered out to all 256 rows of the link table
(590 ps), the selected link is read through the row multiplexer, and its entry
is then buffered out again to select one of the 256 written marks before the
head logic. Two dependent reads of 256 rows therefore share one cycle. At
synthesis without wires the worst path was the drain arbiter at -280 ps, so
most of the refill's miss is fanout and wire across the partition. The worst path of each
other unit shows that the refill is not the only miss:

==========================================================  ===========
Worst path of the unit (start, end)                         Slack (ps)
==========================================================  ===========
``data_ready`` to the output line registers                 -726.0
drain arbiter to the line macro read address                -679.4
bank choice to the queue link registers                     -557.4
``rst_n`` to the unpacker                                   -533.2
``scan_en`` to the scan enable of the output registers      -525.6
==========================================================  ===========

Cause and fix
-------------

The first synthesis did not fit the old core (run record "rcm_port
synthesis at SRC_CTX 4"). The core was sized again from the SRC_CTX 4 netlist,
and the derivation stands in the flow configuration.

Timing-driven global placement rebuffers every net in each timing pass. Its
first pass had not ended after 13 minutes with resizer changes kept, nor
after 5 minutes with virtual ones, so placement runs routability-driven only
(3 minutes 50 s).

Without a fanout limit ``repair_design`` left the scan enable on long buffer
chains, 2,141 ps late at the scan flops. A limit of 24 in the repair stage
built a tree, and the refill paths became the worst at -1,469 ps. The run
without the limit was stopped in ``repair_timing``.

The link table and head registers were fenced between the header banks to
shorten the refill wires. The placer's congestion rose from 1.43 to 2.53, and
the slack after ``repair_design`` fell from -1,469 to -1,911 ps, so the fence
was dropped and that run stopped.

``repair_timing`` over all 24,608 failing endpoints gained about 660 ps in its
first 1,500 moves and little after. It is capped at 1,500 iterations and
stopped after 3,300 moves and 11 minutes.

Open
----

- The worst slack of -788 ps is far from the goal of -47 ps. The refill path
  needs RTL pipelining in ``rcm_port_queues``, for example a second successor
  register in each queue so that the table read and the mark lookup each get
  a cycle. This changes when a queue can drain twice in a row, so it is a
  functional change.
- ``rst_n`` and ``scan_en`` each reach about 15,900 flops within half a
  period. A local reset register stage, or a shift-mode budget for
  ``scan_en`` in mode ``flow``, needs a decision on the specification first.
  Both were taken, with the refill and output changes, in the run record
  "rcm_port placement after the refill, output and reset changes".
- The routing estimate of 1.43 suggests that global routing will overflow.
  Global routing and the clock tree were not run.
- Hold (-8.5 ps at the fast corner) was read with ideal clocks and was not
  repaired.
- The abstract in ``build/rcm_port/abstract`` was written from this
  placement, before the clock tree.
