rcm_port sign-off run
=====================

``signoff run signoff/rcm_port.toml -j 12`` was started on the routed
partition of the run record "rcm_port detailed route of round 3"
(``6_final.odb`` and ``6_final.gds``, RTL of commit c2107d3) at the end of the
working window. The run had not ended when the window closed, so the checks
below are those that reported. The verdict, and the checks routing, grid,
macros, crossings, lvs, power, ir, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, levels, goals, faults and record,
were not reached.

================  =======  ====================================================
Check             Result   Figure
================  =======  ====================================================
lock              PASS     2 of 2
design            PASS     14 of 14
bench             PASS     14 of 14
coverage          PASS     3 of 3
mutants           PASS     29 of 30 drawn, 19 of 20 in control logic
gatesim           PASS     22 of 22, synthesized and final netlists
equiv             PASS     6 of 6, with ``scan_en`` at 0
rtl               PASS     6 of 6, with ``scan_en`` at 0
placement         PASS     4 of 4
size              OPEN     112,610 cells without buffers and ties, at most 78,000
structure         FAIL     8 constant outputs, 24 unread inputs
drc               FAIL     2 of 21 items, 92 of 459 windows checked
antenna           N/A      the kit has no antenna rules
================  =======  ====================================================

The structure check names outputs and inputs that the RTL leaves unused:

.. code-block:: text

   fail constant_output: 8 constant outputs not listed under [[allow]] what = "constant_output":
        crd_field[10], crd_field[20], crd_field[21], crd_field[31], crd_field[32] and 3 more
   fail unread_input: 24 unread inputs not listed under [[allow]] what = "unread_input":
        flit_sof, reg_wdata[10], reg_wdata[11], reg_wdata[12], reg_wdata[13] and 19 more

The eight constant bits of ``crd_field`` are the same bits (9, 10, 20, 21, 31,
32, 42 and 43) that the top's placement reports as unconstrained endpoints
(run record "rcm_top placement with the crossbar relay stages"). Each needs
either a written reason under ``[[allow]]`` or a change to the interface,
which is open.

The DRC deck found the routing violations of the detailed route in the
windows that it checked, nearly all spacing on M2 to M5 over the middle of the
partition, and ten wires or vias of the database missing from the GDS:

.. code-block:: text

   fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS: on M2 at 98.616 14.463 um, ...
   fail rule/M3.S.6: 2852 of 'Min. corner-to-corner spacing between two M3 : 20nm'
   fail rule/M2.S.6: 1639 of 'Min. corner-to-corner spacing between two M2 : 20nm'
   fail rule/M4.S.2: 1176 of 'Min. horizontal spacing between M4 : 40nm'
   fail rule/M5.S.2: 1049 of 'Min. vertical spacing between M5 : 40nm'

The missing wires were not traced in this run.
