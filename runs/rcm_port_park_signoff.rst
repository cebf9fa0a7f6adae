rcm_port with the parked snoop queues: sign-off of the route and a post-route ECO
=================================================================================

The routed partition of 6d4845f (run record "rcm_port with the parked snoop
queues, placed and routed": four rounds of detailed routing, 1,471
violations) was read by sign-off in two runs of signoff 1.6d, each with its
own output folder:

- ``signoff run signoff/rcm_port.toml -j 4 --only logic,layout,timing,gatesim``
  (1 h 17 min), and
- ``signoff run signoff/rcm_port.toml -j 4 --only decks`` (20 min).

The function checks (design, bench, coverage, mutants) had passed on the same
RTL in a run of their own. Both runs are partial, so neither is a sign-off
run, and no row was recorded in runs/signoff.csv.

Sign-off results
----------------

=============  ======  ====================================================
Check          Result  Figures
=============  ======  ====================================================
gatesim        PASS    24 of 24 items
equiv, rtl     PASS    6 and 6 items (compared with scan_en = 0)
structure      PASS
crossings      PASS
placement      PASS
macros, grid   PASS
power, ir      PASS    166.57 mW
corners        PASS
parasitics     PASS
sdc            PASS
constrained    PASS
exceptions     PASS
size           OPEN    105,542 cells without buffers and ties, against 78,000
routing        OPEN    1,422 markers in 22 rules: M2 end-of-line keep-out
                       666, M2 end-of-line spacing 105, M3 keep-out 87, M4
                       keep-out 38, V3 cut spacing 19, V2 cut shorts 14, and
                       the rest; no opens
drc            OPEN    13 markers in 4 rules in the 92 of 459 windows drawn
                       (M4 bends 4, M4 vertical spacing 4, V4 spacing 3, M5
                       vertical spacing 2); 36,849 markers in 15 rules that
                       stock blocks break too are not judged
lvs            OPEN    142 shorts in the traced GDS
slack          OPEN    func SS setup -210.1 ps (u_queues.succ[37] into
                       u_queues.pick_queue[15]), 7,291 of 33,996 endpoints;
                       output setup SS -70.1 ps (data_line[246], 57 of 717);
                       TT setup -11.7 ps (data_ready into the line gate);
                       hold -40.2 ps SS, -34.2 ps TT, -40.6 ps FF (929
                       endpoints, bank 3 write queue into its register file)
clocks         OPEN    port register skew passes; two register clock pins
                       at 90.8 ps slew at TT against 60 ps
                       (u_line_list.line_wr_data[107])
electrical     OPEN    164 pins over the 320 ps slew limit at SS (worst
                       u_line_list.line_wr_data[72] D, 399.2 ps)
=============  ======  ====================================================

Against the route of 6891004 from the router's first pass (12,175
violations), the shorts in the traced GDS fell from 361 to 142, and the
deck's markers from 113 to 13 in the windows drawn. The setup figure equals
the flow's estimate on the routed database (-210.1 ps), and the worst path
is the one named there.

Post-route ECO
--------------

A post-route ECO stage was added to the partition's flow
(``flow/rcm_port/route_spef.tcl``, ``eco_place.tcl`` and ``eco_route.tcl``,
``PORT_ECO = 1``), in the form of the top's: routed parasitics from a session
of their own, slew and capacitance repair and hold repair with the kit's
delay cells, by resizing and buffering only, routed cells held in place, new
and resized cells legalized, and the wires of the 4,602 changed nets
removed. Its own timing, on the routed SPEF:

=========================  ==========  ==========  ========
Step                       setup       hold        hold
                                                   endpoints
=========================  ==========  ==========  ========
before                     -210.1 ps   -40.6 ps    1,049
after slew repair          -200.8 ps   -40.6 ps    1,050
after hold repair          -200.8 ps   -13.3 ps    27
=========================  ==========  ==========  ========

Slew repair found 106 slew and 1 capacitance violations and added 124
buffers; hold repair added 2,200 delay cells and stopped on RSZ-0064 with 27
endpoints left (TNS -0.1 ns). Both figures before the repair equal
sign-off's.

The route of the changed nets did not finish. With the guides written after
the incremental global route, the router's memory reached 45 GB on four
threads within 30 minutes, beside the top's placement, and the run was
stopped before the machine ran out of memory. With the guides that the
database holds, it reached 30 GB within 20 minutes and was stopped the same
way. The full route of this partition peaks at 46.3 GB in its first round,
so the ECO's route takes the machine to itself, and has not been run. The
partition's final database and GDS are still those of the four-round route,
and ``PORT_ECO`` stays 0.
