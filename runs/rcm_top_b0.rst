rcm_top B0 pin places at 55%
============================

This run times the placed A0 top against the B0 revision before any ECO is
written, as row R12 of the design review asks. ``flow/rcm_top/b0_timing.tcl``
opens the detailed placement of the run record "rcm_top placement at 943 ps"
with ``RCM_REVISION=B0``, which sets the output budget of ``hdr2_*`` and
``hdr3_*`` to 55% and the flit inputs to 50%. It moves the 468 pins of
``hdr2_`` and ``hdr3_`` to their B0 span on the east edge (from 40 um above
the partitions to the top of the core, on M4 and M6), takes each pin's port
buffer to the edge beside it and legalizes. No other cell moves, and the
largest displacement was 0.7 um. Timing is read in mode ``flow`` at the slow
corner with placement parasitics, ideal clocks and the partition views of
05:30 UTC, so the figures are estimates.

Results
-------

==================  ==========  ===========  ==========  ==================================================
Path                Moved ps    Repaired ps  Length um   Worst path before repair
==================  ==========  ===========  ==========  ==================================================
header output, 55%  -1.9        36.5         209.8       ``u_slice2`` lane 0 ``msg_q[8]`` to ``hdr2_msg[8]``
header ready, 55%   111.6       111.6        237.2       ``hdr2_ready[1]`` to ``u_slice2/ready_q[1]``
flit input, 50%     183.2                    187.8       ``flit7_data[391]`` to ``u_port7``
==================  ==========  ===========  ==========  ==================================================

The first column is read right after the move and legalization, and the
second after the script's own ``repair_design`` and ``repair_timing`` pass,
which stands for the ECO's repair.

At the A0 places in mode ``func`` the same groups read 174.7 ps (header
output at 45%), 239.0 ps and 277.5 ps. One header output misses by 1.9 ps and
the next four meet by 1.9 to 3.4 ps:

.. code-block:: text

   hdr2_msg[8] (output)                  394.35  396.26   -1.91 (VIOLATED)
   hdr2_msg[2] (output)                  394.35  392.46    1.89 (MET)
   hdr2_msg[6] (output)                  394.35  392.28    2.07 (MET)

The miss is an ``INVx2`` behind the lane register that drives the 210 um wire
to the moved port buffer (39.5 fF, 311 ps of slew). The repair pass resized
453 cells, inserted 29 buffers and removed 37 in the whole design, well within
the ECO's allowance of 6% of the top's cells, and left the header outputs
36.5 ps inside their budget. The lane registers of slices 2 and 3 therefore stay where the A0
flow places them, and the clock tree needs no change for B0.

The flit inputs at 50% keep 183 ps at the top. Inside the partition they are
held to the partition's own budget of 55%, which its run records cover.

Not checked
-----------

The run has no clock tree, no routing and no hold check, and the header lane
registers' skew is not included. The repair pass was not held to the ECO's
frozen cells, so the count above is the whole design's. The whole design's
worst slack in this run (-300.1 ps after the move, -246.8 ps after the
repair, both the crossbar) belongs to the A0 placement and is covered there.

Command: ``make top-b0-timing`` (here run directly on
``build/rcm_top/3_3_detail_place.odb``), report
``build/rcm_top/reports/b0_timing.rpt``.
