Flat timing across the hierarchy
================================

``make flat-timing FLAT_FROM=flow TOP_BUILD=build/rcm_top_rv FLAT_THREADS=4``
on commit c2e766f: the routed top of run record "rcm_top routed on the views
of the routed partition" and the routed partition of run record "rcm_port
routed with the RTL after the freeze", both final netlists linked in
OpenSTA, the top's extracted SPEF and, for each of the eight partition
copies, the partition's hand-off SPEF read under the copy's path. Each mode
and corner runs in a session of its own, with the top's SDC, propagated
clocks and the reg_clk to clk crossing bounded by clock pair (the partition
pins that the top's SDC names are hierarchical pins here). One SPEF per level
serves both corners, as the flows extract with one set of RC rules. Each
session took 16 to 19 minutes and up to 32 GB.

The skew is taken over the late clock arrival at every clock pin of a clk
register, in the top and inside the partitions (``all_registers -clock clk
-clock_pins``), and separately with the register files' clock pins.

Results
-------

The ``FLAT`` line of each session's log:

.. code-block:: text

   FLAT FAIL func slow setup_ps -568.0 hold_ps -200.6 flop_clk_ps 1296.2..1576.7 flop_skew_ps 280.5 skew_with_macros_ps 348.9
   FLAT FAIL func fast setup_ps -313.3 hold_ps -174.3 flop_clk_ps 794.6..1000.1 flop_skew_ps 205.5 skew_with_macros_ps 265.2
   FLAT FAIL shift slow setup_ps 781.3 hold_ps -167.4 flop_clk_ps -inf..1576.7 flop_skew_ps inf skew_with_macros_ps inf
   FLAT FAIL shift fast setup_ps 801.2 hold_ps -94.4 flop_clk_ps -inf..1000.1 flop_skew_ps inf skew_with_macros_ps inf

In mode shift some clk register clock pins have no arrival, which the loop
took as minus infinity, so the shift skew figures of these four sessions are
void (the skew target applies to mode func). The script now skips such pins
and prints their count (``no_arrival``). The shift slow session was run
again with it (``sta -threads 3``, same files):

.. code-block:: text

   flat timing: 48034 flop clock pins of clk, 112800 clock pins with no clk arrival
   FLAT FAIL shift slow setup_ps 781.3 hold_ps -167.4 flop_clk_ps 1320.9..1576.7 flop_skew_ps 255.9 skew_with_macros_ps 324.2 no_arrival 112800

With ``scan_en`` held at 1, OpenSTA passes no clock edge through a clock gate
whose test enable is held at 1, so in mode shift the gated registers of both
levels (112,800 clock pins) are untimed in this script, and its shift hold
figures cover the ungated registers only. Sign-off times the gated ones
(``signoff help closing``, asap7). The script was edited while the shift fast
session ran, which ended with a Tcl error after its ``FLAT`` line, and
``make flat-timing`` stopped there without writing ``summary.txt``.

Worst paths (``build/flat_timing/*.log``):

=====================  ============================================================  =========
mode, corner, check    path                                                          slack (ps)
=====================  ============================================================  =========
func slow setup        ``ring_in_valid`` into the ring stage 1 clock gate            -568.0
func slow setup, clk   slice 1 ``head_ready`` into lane register ``msg_q[80]``      -391.1
func slow hold         slice 2 queue entry ``msg_q[14]`` into ``fill[0]``           -200.6
func fast setup        ``ring_in_valid`` into the ring stage 1 clock gate            -313.3
func fast setup, clk   core reset copy 2 into partition 2's bundler                  +79.5
func fast hold         slice 1 queue entry ``msg_q[108]`` into ``read_ptr[1]``      -174.3
=====================  ============================================================  =========

The worst setup and hold paths are the top's own and equal the top flow's
final report (-569.9 and -200.6 ps), so the partitions' own misses (-336.4 ps
setup in their sign-off) stay behind the top's at the slow corner. At the
fast corner every clk setup path meets.

Skew across the hierarchy
-------------------------

The clk registers of the whole block arrive between 1,296.2 and 1,576.7 ps at
the slow corner, a skew of 280.5 ps against the 100 ps target; with the
register files 348.9 ps. The earliest are the top's gated crossbar queue
entries and the latest the partitions' registers and register files
(``report_clock_latency``: 1,645.1 ps at ``u_port0/u_hdr_bank0.u_mem_lo/rclk``).
The top's tree placed the partition pins for the views' interface latency of
340.7 ps, and the routed clock no longer keeps the balance of the tree stage
(run record "rcm_top routed on the views of the routed partition", section
"The clock after routing").

Notes on the script
-------------------

The first run stopped in OpenROAD with ORD-2010 (``read_verilog`` wants a
technology), so the script now runs in ``sta``. The second stopped with a
segmentation fault in the skew loop, which then collected clock pins with
``get_pins -hierarchical -filter is_clock``; the loop now takes the
registers' clock pins from ``all_registers``. The cause of the fault inside
the timer was not traced. ``report_clock_skew -clock clk`` stopped with a Tcl
error in this build of ``sta``, so the skew and latency reports cover every
clock.
