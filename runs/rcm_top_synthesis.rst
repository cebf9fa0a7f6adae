rcm_top synthesis
=================

The top is synthesized with ``make top-synth`` from an empty build folder in
about two minutes. The eight partitions are black boxes taken from the ports
of ``rcm_port`` in its RTL, so the top netlist does not wait for a view of the
placed partition. The settings are those of the flow's configuration
(``SYNTH_ARGS = -noabc``, no adder map, LVT and RVT at the slow corner,
943 ps, hierarchy kept). The netlist is ``build/rcm_top/results/1_synth.v``,
which is also the input of the early sign-off run in CI
(``TOP_SYNTH_NETLIST`` in ``flow/rcm_top/top.mk``).

The slang front end keeps a generate index of the black-boxed partition
(``b``, the header bank loop) as a parameter on every ``rcm_port`` instance.
OpenSTA then stops on the netlist:

.. code-block:: text

   [ERROR STA-0171] build/rcm_top/results/1_synth.v line 29686, syntax error

``flow/rcm_top/synth_canonicalize.tcl`` removes such parameters from the
instances before synthesis proper, and the netlist reads cleanly.

Results
-------

Counts come from ``flow/rcm_top/synth_report.tcl``
(``build/rcm_top/reports/synth.rpt``). Partitions are left out. Slack is read
on the synthesized netlist at the slow corner in mode ``flow``, with ideal
clocks and no wires. The first run used the interface stand-in of the
partition described below. The second followed the slice arbiter's change to
picking its two headers from any input, and used the views of the placed
partition.

============================  ==============  ===================  ===================
Figure                        Plan            Stand-in             Partition views
============================  ==============  ===================  ===================
cells                         32,000 (limit)  108,674              110,316
flops                         32,098          33,433               33,425
``clk`` flops                                 32,258               32,250
``ring_clk`` flops            1,026           1,029                1,029
``reg_clk`` flops                             146                  146
cell area, before scan (um2)                  16,835.9             16,816.0
LVT / RVT / SLVT cells                        59,065 / 49,609 / 0  61,469 / 48,847 / 0
worst slack, no wires (ps)                    -53.6                -531.5
total negative slack (ps)                     -14,370              -5,149
============================  ==============  ===================  ===================

The group counts below are those of the first run. In the second, the slices
hold 104,854 cells and 15,973.5 um2 and the other groups are unchanged.

==========================  =======  =========
Group                       Cells    Area um2
==========================  =======  =========
crossbar slices             103,212  15,993.4
crossbar inputs             2,232    362.2
ring stages                 2,056    344.9
register splitter           1,081    124.3
reset pipelines             52       8.2
==========================  =======  =========

The flops match the plan's table within 4%. The cell count is 3.4 times the
32,000 of the limits, so the sign-off check ``size`` (at most 1.5 times the
plan) will fail. The crossbar slices hold 95% of the cells, because every
queue entry of 112 bits is a flop with a load multiplexer and each queue has
a read multiplexer to its head. The 16,000 cells of the first estimate left
this storage out. The count can only come down with a change of the crossbar
architecture (fewer or shallower queues, or the storage in register files),
which is outside this run.

In the first run all 128 failing endpoints are ``scan_out[0]`` to
``scan_out[127]``, the partitions' chains that pass through the top. The
stand-in gives each partition output its full 50% share, and the top's output
budget is the other 50%, so these paths have nothing left for the
uncertainty. In the second run the only failures are ``u_port*/data_ready``
(-531.5 ps) and ``u_port*/rst_n`` (-112.1 ps), whose setup inside the
partition's view of 04:17 UTC (1,017 ps for ``data_ready``) leaves no room at
the top. Read with the partition's views of 05:30 UTC, which moved its
``data_ready`` logic, the second netlist has a worst slack of +58.9 ps and no
failing endpoint (``make top-synth`` from an empty build folder, 3 minutes).
Every path that starts and ends in the top meets timing with ideal clocks in
all three readings.

Stand-in views
--------------

Until the placed partition has views, ``flow/rcm_top/standin.py`` writes an
interface-only LEF and slow and fast Liberty of ``rcm_port`` at build time,
from the black box that synthesis read. Its pins follow the partition's pin
edges, its size is the expected core (162.9 x 264.1 um), and each arc is the
partition's share of the period from its budgets. ``make top-synth`` does not
need them, and the flow uses them only while ``build/rcm_port/abstract`` has
no LEF. No view is committed.

Scan chains
-----------

The top owns chains 128 to 167. They are shared out by flop count, so no
chain exceeds the limit of 1,000 flops:

=================  ===========  =======  ===============
Domain             Chains       Flops    Flops a chain
=================  ===========  =======  ===============
``clk``            128 to 164   32,258   872 (866 last)
``ring_clk``       165, 166     1,029    515, 514
``reg_clk``        167          146      146
=================  ===========  =======  ===============

Early sign-off
--------------

``signoff run signoff/rcm_top.toml --early build/rcm_top/results/1_synth.v``
first failed ``sdc`` because no port budget covered the scan ports in mode
``func`` or any port in mode ``shift``. With the two ``[[timing.port]]``
entries that the configuration now has for them, the run gives SIGNOFF
PARTIAL, with ``lock``, ``exceptions``, ``sdc`` and ``constrained`` passing.
The partition's paths are not judged in that run, because it has no Liberty
of ``rcm_port`` yet.
