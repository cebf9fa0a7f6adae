rcm_top placement at 943 ps
===========================

The top was placed from the netlist of the run record "rcm_top synthesis" with
``make top-place``: floorplan, partition placement, pins, power grid, taps,
scan swap, global placement with stitching and spare cells, repair and
detailed placement, each stage in its own OpenROAD session on four threads.
The partitions are the views of the placed partition (abstract LEF and slow
and fast Liberty from its detailed placement, ideal clock). Timing is read at
the slow corner with placement parasitics and ideal clocks. Every figure that
rests on the partition views is an estimate.

.. image:: rcm_top_placement.png

The picture shows the eight partitions (blue), the crossbar input groups above
them (teal), the slice groups 0 and 1 in the west half and 2 and 3 at the
north-east corner, the ring stages (green), the spare cells (red) and the pins
(yellow).

Floorplan
---------

=============================  ===================================
Figure                         Value
=============================  ===================================
die                            1,402.704 x 355.050 um (3.95:1)
partition                      163.08 x 264.6 um, at y = 5.28 um
column pitch, channel          174.96 um, 11.88 um
strip                          84.1 um
band of port buffers           4.2 um under the partitions
pins                           11,068, all placed by query
taps and end caps              8,848 and 2,614
spare cells                    2,208 in 368 clusters of six
scan flops                     33,425, in chains 128 to 167
utilization after placement    75% of the core, partitions included
cells after placement          147,061, taps excluded
top cell area                  27,365 um2, taps and spares included
=============================  ===================================

Global placement kept its routability target (weighted congestion 0.81).
The quick global route for the overflow figure did not finish within 25
minutes, and no overflow was measured.

Cause and fix
-------------

The first run stopped in the legalizer for over 20 minutes, searching for
each cell in turn:

.. code-block:: text

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   #0 dpl::Opendp::diamondSearch ... #2 dpl::Opendp::ripUpAndReplace

Three things caused it. The partitions stood on the core's south edge, so the
4,176 flit and credit port buffers had no row within reach. The partitions
now stand 4.2 um higher, which gives those buffers a band of rows beside
their pins. The legalizer keeps every cell outside a group out of the group's
region, and the data pins' port buffers and the repair buffers of the strip
fell inside the slice regions. The regions are now dissolved after global
placement, which has already clustered their cells. Repair also placed 3,816
buffers over the partitions, and these are moved to the nearest side of the
partition halo before each legalization. The legalizer then takes seconds and
moves no cell more than 6.6 um.

Repair next met 38,805 failing endpoints at -6,461 ps (a run on the
interface stand-in). ``repair_design`` had strung the 33,000 loads of
``scan_en`` into one chain of buffers, 7.3 ns from the pin to the last load, and
the flow mode timed the scan links between distant groups and the
partitions' chains across the die at the functional periods. The flow mode
of ``constraints/rcm_top.sdc`` now bounds ``scan_en`` by the 10 ns shift
period and leaves the setup of shift paths to mode ``shift``, where sign-off
times them, while their hold is still repaired. The register bus to the
partitions missed its 943 ps bound by 2.2 ns on the 1,230 um route to
``u_port7``. The splitter raises ``port_req`` two ``reg_clk`` cycles after it
captures address and data, so the bound is now one ``reg_clk`` period
(5 ns), and the bus meets it with 1,872 ps to spare. Placement parasitics use
the M4 wire instead of the platform's mean signal wire, since the top's long
nets run on M4 to M7.

Results
-------

The rows in mode ``flow`` come from the repair stage with the partition
views of 04:17 UTC. Those views were rewritten at 05:30 UTC with the
partition's fix of ``data_ready`` (setup inside the view 1,017 ps before,
417 ps after). The port list and pin places did not change, so the placed top
was timed again with the new views for the rows in mode ``func``, which is
the sign-off mode. The top was not placed again with them.

================================  ==========  ============  ==========
Stage (mode, views)               WNS (ps)    TNS (ps)      failing
================================  ==========  ============  ==========
after repair_design (flow, old)   -713.1      -529,660      5,290
after repair_timing (flow, old)   -580.0      -345,260      4,564
detailed placement (func, new)    -1,748.9    -461,468      3,524
================================  ==========  ============  ==========

The worst failures in mode ``func`` are shift paths, which the functional
mode does not remove: the partitions' scan inputs (``u_port5/scan_in[14]``
at -1,748.9 ps), the ``ring_clk`` chain's output and a chain link from ring
stage 1 to stage 2. The partition views keep their ``scan_in`` checks
whatever ``scan_en`` is, and the ASAP7 scan flop keeps its ``SI`` check under
case analysis. The functional paths read as follows:

======================  ========  ==========  =========================================================
Path group              Slack ps  Length um   Worst path
======================  ========  ==========  =========================================================
crossbar (R2)           -299.1    1,243.9     ``u_input0/write_msg[0]`` to ``u_slice3`` request queue
slice internal          -173.5    69.7        ``u_slice2`` response queue head to request queue fill
ring input              -154.8    707.4       ``ring_in_data[343]`` to ring stage 1
partition ``rst_n``      -242.7    \           ``u_rst_core`` copy 1 to ``u_port1/rst_n``
credit return           -67.9     1,196.4     ``u_slice3/credit[0]`` to ``u_input0/hdr_credit[6]``
reset pipeline          -59.1     \           into ``u_rst_core`` copy 7
ring stages             12.3      676.6       stage 1 to stage 2
ring output (R11)       170.1     26.0        stage 2 to ``ring_out_data[341]``
header output           174.7     170.4       ``u_slice2`` lane to ``hdr2_valid[0]``
header ready            239.0     226.7       ``hdr2_ready[1]`` to ``u_slice2/ready_q[1]``
flit input              277.5     187.8       ``flit7_data[391]`` to ``u_port7``
register bus            1,871.8   1,391.2     splitter to ``u_port7/reg_addr[6]``
======================  ========  ==========  =========================================================

Of the 3,524 endpoints that fail in mode ``func``, 2,830 are in the slices,
514 in the ring, 7 are partition ``rst_n`` pins, 2 credit return registers and
2 reset copies, and 169 are shift paths.

The crossbar misses the goal of -47 ps by 252 ps. Its worst path is a wire of
1,244 um from the transport register above port 0 to the queues of slice 3 at
the north-east corner, in one cycle. The slice groups of 2 and 3 must stay at
that corner for the B0 pins, so closing it needs a second transport stage for
the inputs far from their slice, or the inputs of ports 0 to 3 fed to slices
2 and 3 through a register at mid-width. Either is an RTL change of the
crossbar and adds a cycle to the credit loop. The slice-internal path is logic
in the new arbiter, and the ring input has 416 ps for 707 um of wire to stage 1
at mid-width, which the review did not cover. The partition's view now asks
660 ps of setup at ``rst_n``, and the reset copies of the core pipeline were
not kept beside their partitions, so the copy for ``u_port1`` misses by
243 ps. A region for each copy next to its partition's west pins would close
it.

Open
----

- Functional WNS -299.1 ps against the goal of -47 ps (crossbar, ring input,
  slice arbiter).
- Shift paths fail in mode ``func`` and would fail sign-off's check there.
- 64 outputs ``crd<p>_field`` bits 9, 10, 20, 21, 31, 32, 42 and 43 are
  unconstrained endpoints, because the partition's view has no arc to those
  pins.
- No global route overflow, no clock tree and no hold figure. Hold is left to
  the stages after the clock tree.
- The top was not placed again with the partition views of 05:30 UTC.

Logs: ``build/rcm_top/logs/``, reports ``build/rcm_top/reports/place_func.rpt``.
