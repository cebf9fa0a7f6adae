rcm_top sign-off run
====================

The first run of every check on the routed top: the top of run record
"rcm_top routed with the RTL after the freeze" (two route rounds, 16,755
violations, views of the partition with its tree), with the routed
partition's GDS merged.

.. code-block:: text

   signoff run signoff/rcm_top.toml -j 3 -D port_views=build/rcm_port/abstract_cts

It started at 23:42 on the content of commit 8b77ff8 for everything it reads
(top SDC with the clk to reg_clk bound by clock pair). Its views of the
partition were written before the views marked constant outputs, so its
``constrained`` check would count the 64 constant ``crd*_field`` bits again;
it had not reported when the run was stopped.

Checks reported
---------------

=============  ======  ========================================================
Check          Result  Figure
=============  ======  ========================================================
lock           PASS
size           OPEN    107,160 cells without buffers and ties (at most 48,000)
design         PASS
structure      PASS
equiv          PASS    compared with scan_en = 0
rtl            PASS
bench          PASS    15 of 15
coverage       PASS
gatesim        PASS    20 of 20
grid           PASS
placement      PASS
macros         PASS
lvs            FAIL    1,279 shorts, 33 database wires missing from the GDS
crossings      PASS    8 of 8
mutants        PASS    survivors 91, 92, 96 (testbench notes)
parasitics     PASS
electrical     OPEN    481 pins over the slew limit at SS, 111 at TT, 107 at FF
slack          OPEN    17 of 30 items
corners        PASS
power          PASS    each rcm_port counted with the 163 mW of its own run
ir             FAIL    drop 2.82% VDD, 2.83% VSS (at most 1.5%)
frozen         N/A     the configuration freezes nothing
rebuilt        N/A     no view is listed
antenna        N/A     the kit has no antenna rules
=============  ======  ========================================================

The run read ``signoff/pending`` of its start, which had no row for ``lvs``,
so it could not have ended better than FAIL. Slack:

.. code-block:: text

   setup/func/SS: -0.52027 ns, ring_in_data[240] to u_ring/u_stage1/out_data[240]$_DFF_P_/D;
                  2296 of 40379 endpoints miss, by 449.8 ns in all
   output_setup/func/SS: -0.064812 ns, u_port1/data_line[253] to data1_line[253];
                  176 of 5898 endpoints miss
   hold/func/SS:  -0.22944 ns, u_xbar/u_slice2/gen_port[5].u_response_queue/gen_entry[0].msg_q[19]$_DFF_P_/QN
                  to u_xbar/u_slice2/gen_port[5].u_response_queue/read_ptr[1]$_SDFFE_PN0P_/SI;
                  9977 of 75969 endpoints miss, by 686.6 ns in all
   hold/func/FF:  -0.18477 ns, same path; 16777 of 75969 endpoints miss
   setup/shift/SS: -0.25597 ns, scan_in[83] to u_port5/scan_in[3]; 1 of 76172 endpoints miss

Checks not reported
-------------------

``ir`` reported after 4 h 06 min:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 14742 s
           fail drop/VDD: 2.82 % (at most 1.5), 19.7 mV at u_port5 (963.684, 136.317)
           fail drop/VSS: 2.8286 % (at most 1.5), 19.8 mV at u_port3 (613.764, 135.933)
           note: static, with ideal supplies: VDD over its 131 pin shapes on M7; VSS over its 130 pin shapes on M7

The worst drop lies inside the partitions at mid-height, where each
partition's current (163 mW in the power check) reaches the partition's M6
pins through the top's grid from the M7 supply pins; the partition's own run
passes ``ir``. The top grid's straps over the partitions need to carry more,
which was not tried.

``drc``, ``routing``, ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` had not reported when the run was stopped for the landing at
04:21, after 4 h 39 min, and the run wrote no ``report.json``. The run allows three jobs. ``drc`` cuts the
top into 1,016 windows and checks each with the kit's deck, one window a job;
on two jobs 705 windows had passed at the stop, about 1.8 windows a
minute a job (628 in the first 173 minutes). ``routing`` waited for a free
job from 01:11 on, and the timing audit of mode func took from 01:17 to
03:41. A run of the whole check list at the top needs a session of its own
with about twelve jobs, in which ``drc`` alone would take about 47 minutes at
that rate.

Earlier checks of this top
--------------------------

With the partition's routed views, an early run (``--early`` on the
synthesized netlist) passes ``exceptions`` and ``constrained``, which failed
before this run's SDC and the views' constant outputs (commit 8b77ff8).
