rcm_top synthesis
=================

The top is synthesized with ``make top-synth`` from an empty build folder in
about two minutes. The eight partitions are black boxes taken from the ports
of ``rcm_port`` in its RTL, so the top netlist does not wait for a view of the
placed partition. The settings are those of the flow's configuration
(``SYNTH_ARGS = -noabc``, no adder map, LVT and RVT at the slow corner,
943 ps, hierarchy kept). The netlist is ``build/rcm_top/results/1_synth.v``,
which is also the input of the early sign-off run in CI.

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
clocks, no wires and the interface stand-in of the partition described in the
placement record.

===============================  ==============  ==============
Figure                           Plan            Synthesis
===============================  ==============  ==============
cells                            32,000 (limit)  108,674
flops                            32,098          33,433
``clk`` flops                                    32,258
``ring_clk`` flops               1,026           1,029
``reg_clk`` flops                                146
cell area, before scan (um2)                     16,835.9
Vt LVT / RVT / SLVT (cells)                      59,065 / 49,609 / 0
worst slack, no wires (ps)                       -53.6
total negative slack (ps)                        -14,370
===============================  ==============  ==============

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

All 128 failing endpoints are ``scan_out[0]`` to ``scan_out[127]``, the
partitions' chains that pass through the top. The stand-in gives each
partition output its full 50% share, and the top's output budget is the other
50%, so these paths have nothing left for the uncertainty in mode ``flow``.
They are timed at 10 ns in mode ``shift``, and with a view of the placed
partition the chain's last flop drives ``scan_out`` well within its share.
Every functional path meets timing with ideal clocks.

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
