rcm_port synthesis at SRC_CTX 4
================================

The partition was first synthesized with eight source contexts. Its netlist
did not fit the core of the first cut, and global placement stopped at once:

.. code-block:: text

   [INFO GPL-0019] Utilization:                   190.929 %
   [ERROR GPL-0301] Utilization 190.929 % exceeds 100%.

``SRC_CTX`` was then set to 4, the lowest value that the specification
accepts, and the partition was synthesized again with both ABC scripts of the
flow. Both runs use the stock settings of the project's configuration
(``SYNTH_ARGS = -noabc``, no adder map, LVT, RVT and SLVT at the slow corner,
943 ps). Slack is read on the synthesized netlist at the slow corner with the
project's constraints in mode ``flow``, with ideal clocks and no wire load.

==============================  ================  ================  ================
Figure                          SRC_CTX 8         SRC_CTX 4         SRC_CTX 4
==============================  ================  ================  ================
ABC script                      speed             speed             area
cells                           157,018           133,277           126,291
flops                           17,282            15,587            15,587
clock gates                     289               289               289
macros                          16                16                16
cell area (um2)                 18,528.7          15,832.2          15,100.2
cell area with scan flops       19,788.6          16,968.5          not run
LVT cells (%)                   12.8              13.3              14.2
RVT cells (%)                   67.9              69.5              70.9
SLVT cells (%)                  19.3              17.2              14.9
ABC run time (s)                324               246               108
WNS, no wires (ps)              not run           -280.4            -400.0
TNS, no wires (ps)              not run           -61,014           -969,805
==============================  ================  ================  ================

The speed script is kept (``ABC_AREA = 0``). The area script saves 5% of the
cells and 4.6% of the area, but its worst path is 120 ps longer and its total
negative slack sixteen times larger, which placement would have to recover
with buffers and larger cells. No placement of the area netlist was run.

Halving the contexts removed only 1,695 flops. Most of the storage does not
depend on ``SRC_CTX``:

=======================================  =======
Unit (instance)                          Flops
=======================================  =======
queue links and marks (``u_queues``)     6,350
bank write queues (``g_bank``)           3,860
output registers (``u_output``)          1,663
slot unpacker (``u_unpacker``)           1,187
line list (``u_line_list``)              784
input register (``u_input``)             522
others                                   1,221
=======================================  =======

The netlist holds 17,856 ``BUFx2`` cells inserted by ABC. The sign-off check
``size`` counts cells without buffers and ties and allows 1.5 times the
52,000 cells planned in the partition's limits. It fails on this netlist:

.. code-block:: text

   FAIL  size         1 of 2 items passed, 39 s
           fail cells: 1.1529e+05 cells (at most 78000), buffers and ties aside; 52000 planned

Only a smaller RTL or a new plan can close it, and the floorplan is sized
from this netlist in the meantime.

Netlists: ``build/rcm_port/results/1_synth.v`` (speed) and
``build/rcm_port_area/results/1_synth.v`` (area). Counts come from
``flow/rcm_port/synth_report.tcl`` and ``flow/rcm_port/scan.tcl``.
