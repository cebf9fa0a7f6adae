# Glaucodot-RCM

Glaucodot-RCM is the CXL.cache/CXL.mem receive credit manager of a Type-2
accelerator, built in the ASAP7 PDK for a 943 ps core clock (1.06 GHz). Each
of the eight x8 ports has a partition, `rcm_port`, which takes 256-byte flits
as four 512-bit beats, stores their headers in four banks of register files
and their 64-byte lines in eight more, drains them by round robin towards the
coherence engine and returns freed credits to the transmit side. The top,
`rcm_top`, holds the eight partitions, the header crossbar to the engine's
four slices, the register splitter and the fabric ring stages.

The design is not signed off. The RTL was frozen at commit 10b19e4. Since
then the partition has taken five timing changes, the crossbar slices a
reset change and the ring a change to its second stage, each for a path that
a run record names (runs/rtl_post_freeze_port.rst,
runs/rtl_post_freeze_top.rst, runs/rcm_top_ring_trials.rst). Three faults
were then mended. The pending-chunk list has 32 slots, since a data header
that joined a full list in the beat that completed its oldest entry
overwrote that entry, and the crossbar queues have 7 entries, since a single
partition queue with random slices was carried at 0.82 to 0.85 headers a
cycle (db0fd28, runs/rtl_post_freeze_chunk_list_xbar_depth.rst). An H2D Req
queue whose new head still waits for a GO leaves the queue table's read with
the queue that holds it, so snoops and GOs in equal parts keep one header a
cycle while the drain stays a plain round robin, and a snoop takes its turn
once its earlier GOs have drained (6d4845f,
runs/rtl_post_freeze_snoop_park.rst, review row A16). A queue that waits for
that read now takes it within a bounded time whatever the other queues hold,
and a served snoop queue whose head waits for a GO hands the read back to the
H2D Rsp queue, so both mixes with snoops are carried at 0.9998 headers a
cycle or more and a snoop waits at most 15 cycles for its turn after a stop
of every slice (e63e84a and f6cd078, runs/rtl_post_freeze_snoop_turn.rst).
The partition of e63e84a read -334.9 ps after its tree and global route, worst
from the drain into the table read's row, and f6cd078 takes that path off the
drain. The partition of f6cd078 is placed (-150.2 ps), has its tree (-169.4
ps, hold -37.2 ps) and is globally routed without overflow (-228.5 ps, hold
-76.7 ps), worst on the accept path from the credit check. Its detailed
route was stopped in the second round, so the layout and sign-off figures that follow are those of 6d4845f. The partition of 6d4845f was placed (-129.6 ps), has its tree (-150.9 ps) and is globally routed
with no overflow on the router's first pass (-154.5 ps, hold -39.3 ps). Four
rounds of detailed routing left 1,471 violations (-210.1 ps and -40.2 ps
hold in the flow's estimate), with GDS and hand-off views
(runs/rcm_port_park_route.rst). Sign-off, in partial runs of the logic,
layout, timing and deck checks, reads -210.1 ps of setup and -40.6 ps of
hold on it, 142 shorts in the traced GDS, 13 deck markers in the windows
drawn, 1,422 markers on the routed wires and 164 slew misses; equivalence,
gate-level simulation, structure, crossings, power, IR drop and the SDC
checks pass (runs/rcm_port_park_signoff.rst). A post-route ECO stage for the
partition repairs slew and hold on the routed extraction (hold -40.6 to
-13.3 ps in its own timing), but the route of its changed nets needs the
machine alone (45 GB) and has not been run, so it is off (`PORT_ECO = 0`)
and the partition's GDS is that of the four-round route. The partition of
the RTL before it (6891004, whose drain let the GOs go first) was
detail-routed to 1,611 violations (runs/rcm_port_grt_rounds.rst), and no
sign-off check has read that route either. The top of the crossbar change is
placed (-62.9 ps) on the views of the earlier partition and has its tree on
the views of the routed partition of 6891004. Its global route ends with
overflow 12,021 in the crossbar slice 1 group, where two relay columns of
port 0 stand among the group's queues (runs/rcm_top_slice_congestion.rst).
Moving those columns out of the group was placed on the views of the routed
partition of 6d4845f in five variants, none better than -62.9 ps: a
port's core reset copy feeds both its partition's `rst_n` pin and relay
registers at the far end of the die, which no single place serves, and the
change is not kept (runs/rcm_top_relay_columns.rst, with its patch). On
those views the top places at -56.8 ps without the change (-220.6 ps and
-136.4 ps of hold after its tree, no global route yet), and its
first-pass global route at placement reads 19,884 without it and 18,064
with it.
The top of this RTL is not routed, and neither level is signed off. The layouts described below hold the RTL before
db0fd28. Both levels of that RTL are routed, with routing violations left,
and streamed out. The partition took four rounds of detailed routing to 4,096 violations. Its final database
now keeps the router's wire patches, and its sign-off run of every check
(with `--record`, the first row of runs/signoff.csv) ends SIGNOFF OPEN on
-336.4 ps of setup on the queue refill loop, -56.8 ps of hold, 113 drc
markers, 361 traced shorts and 37 slew misses
(runs/rcm_port_final_patches.rst). The top, routed on the routed partition's
views with the RTL before the ring change, took four rounds to 1,175
violations and reads -569.9 ps of setup and -200.6 ps of hold in the flow,
and across the hierarchy a clk skew of 280.5 ps against the 100 ps target
(runs/rcm_top_routed_views_route.rst, runs/flat_timing.rst). Its sign-off
record (runs/rcm_top_signoff.rst) holds every check, from a run of every
check and runs of their own for ir, routing, the timing audit and the
final database with the router's patches. The ring's second stage now loads
in every cycle, and the stages stand next to the west edge and 250 um in
from the east edge (review row A13). The ring reset pipeline has a copy
beside each stage, and the flow feeds the west group of `ring_clk` so that it
lands on stage 2's arrival (review row A14). The top of that RTL is routed
(build ro, twelve rounds, 416 violations, GDS with the partition merged):
-447.2 ps of setup and -69.2 ps of hold in the flow, with the ring's hop
nets left to the router (-376.1 ps on the stage hop at global route). Its
equivalence check fails on two bits that the tree stage breaks, and
gate-level simulation with it, so it is not a valid layout
(runs/rcm_top_reset_copies_route.rst). With the restitch fixed, build rf
routes in twelve rounds to 589 violations and streams with the partition
merged. Equivalence and gate-level simulation pass on it, and sign-off
reads -368.2 ps of setup at SS on the ring's stage hop, -334.8 ps on `clk`
where gated crossbar lanes are clocked early, -57.5 ps of hold at FF and 587
slew misses (runs/rcm_top_stitch_fix_route.rst). The open items are listed
below and in `signoff/pending`.

![rcm_top routed at 943 ps, partitions as blocks](runs/rcm_top_route.png)

## Targets and results

Each figure names the run that made it and the commit it was made on. Run
records are in `runs/`, with their table in `runs/runs.csv`. Setup figures are
at the slow corner, with placement parasitics and ideal clocks unless the row
names the tree, a route or sign-off; those of the top rest on the partition's
timing views; the register files have a typical view
only, so every timing figure is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| flit every N cycles, partition | <= 4.0 | 4.001 for the uniform mix, 4.000 for the H2D Rsp queue alone, 4.000 for snoops and GOs in equal parts (headers at `hdr_*` over 24,000 cycles, slices from addresses and CQIDs) | `rcm_port_tb +test=workload`, f6cd078 |
| flit every N cycles, top | <= 4.0 | 4.014 (the single M2S Req queue of port 0, 0.9966 headers a cycle); H2D Rsp alone 0.9986, the uniform mix 0.9998, H2D Req, H2D Rsp and M2S Req in equal parts 0.9999, snoops and GOs 0.9998 (headers at the slices over 12,000 cycles); one queue to one slice over two relay stages 0.581 headers a cycle | `rcm_top_tb +test=workload`, f6cd078 |
| random-address rate, top | >= 512 Gb/s | 529.4 Gb/s, worst port with every port offered 543 Gb/s (6,000 cycles) | `rcm_top_tb +test=random`, f6cd078 |
| snoop behind a backlog of GOs, top | its turn in the round robin once its earlier GOs have drained | 0 to 2 cycles after its last earlier GO at a flit every four cycles, 1 cycle at the link rate (bound 16) | `rcm_top_tb +test=snoop_wait`, f6cd078 |
| snoop after a stop of every slice, top | its turn in the round robin once its earlier GOs and the snoop ahead of it have drained | at most 14 cycles at a flit every four cycles (seed 1), 13 to 15 over seeds 1 to 3 and both rates (bound 64) | `rcm_top_tb +test=snoop_turn`, f6cd078 |
| crossbar capacity, 3% over the link | 527 Gb/s | 527 Gb/s at depths of 7 (525 Gb/s at 4), with the relay stages | `xbar_queue.py --depths 4,7`, db0fd28 |
| drain latency without contention | 9 cycles | 9 cycles | `rcm_port_tb +test=latency`, 30d755f |
| partition cells, planned 52,000 | at most 78,000 | 129,707 with buffers at synthesis, 151,205 after the tree | rcm_port_round3, e394095 |
| top cells, planned 32,000 | at most 48,000 | 162,867 at synthesis with crossbar queues of 7 entries; 115,165 with queues of 4 and the relay stages | rtl_post_freeze_chunk_list_xbar_depth, 34e2782; rcm_top_relay_place, 10b19e4 |
| partition starting utilization | 52% | 51.7% with the timing changes of the queue, drain and output units; 52.3% with the queue read of review row A15 and table rows without a hold path (54.4% before that cut); 53.4% with the west pin channels and the earlier RTL | port_timing_drain_place, 96c7834; rtl_queue_read_rows_place, 4b77ea5; rtl_queue_read_split_place, 60363a6; rcm_port_route, 0678e61 |
| partition WNS, placed | >= -47 ps | -150.2 ps with the bounded read take (f6cd078, accept path from the credit check into the free lists and write queues); -245.2 ps with its first form of the bounded read take (e63e84a; worst from the credit check into the free lists, TNS -778.9 ns against -100.3 ns; -334.9 ps after its tree and global route, from the drain into the read row); -129.6 ps with the parked snoop queues; -116.1 ps with the GO-first drain; -153.7 ps with the pending-chunk list of 32 slots (families with unchanged RTL moved up to 50 ps); -103.0 ps with the timing changes of the queue, drain and output units; -146.2 ps with the queue read of review row A15 and table rows without a hold path (-141.5 ps before that cut), against -267.9 ps for the RTL before the queue read with the same flow; -206.1 ps with the changes after the freeze and the earlier flow; -247.0 ps with the frozen RTL | park_port_place, 6d4845f; go_first_port_place, 6891004; rtl_post_freeze_chunk_list_xbar_depth, 34e2782; port_timing_drain_place, 96c7834; rtl_queue_read_rows_place, 4b77ea5; rtl_queue_read_split_place, 60363a6; rtl_queue_read_base_place, 91e9b49; rtl_post_freeze_place, 1c33e6a; rcm_port_rebuild, 957bb80 |
| partition WNS after the tree and repair, global route | >= -47 ps | -169.4 ps, -228.5 ps (hold -37.2 and -76.7 ps) with the bounded read take (f6cd078), worst from the credit check into the line list and write queues with 70 ps of clock skew against it; -150.9 ps, -154.5 ps with the parked snoop queues; -143.4 ps, -174.9 ps with the GO-first drain and rip-up rounds (-176.1 ps from the first pass); -165.1 ps, -197.9 ps with the pending-chunk list of 32 slots; -129.1 ps, -155.9 ps with the timing changes of the queue, drain and output units and the clock gate delays; -172.6 ps, -196.5 ps with the queue read of review row A15; -257.6 ps, -282.4 ps with the changes after the freeze and the queue buffers removed (-217.1 ps after the tree with the buffers kept); -317.6 ps, -285.4 ps with the frozen RTL | park_port_cts and park_port_grt, 6d4845f; go_first_port_cts, grt_rounds_port_grt and go_first_port_grt, 6891004; rtl_post_freeze_chunk_list_xbar_depth, 34e2782; port_timing_cts and port_timing_grt, e2f698a; rtl_queue_read_rows_cts and rtl_queue_read_rows_grt, 4b77ea5; rcm_port_post_freeze_grt, b66f67f; rtl_post_freeze_cts, 1c33e6a; rcm_port_rebuild, 957bb80 |
| partition global route overflow | 0 | 0 after 7 rip-up rounds with the bounded read take (f6cd078); 0 on the first pass with the parked snoop queues; 0 with the GO-first drain and 30 rip-up rounds (four used); 6,892 (M3 4,306, M5 2,449) from the router's first pass of the same tree; 5,561 (M3 3,068, M5 2,039) with the pending-chunk list of 32 slots; 762 (M3 310, M5 291) with the timing changes of the queue, drain and output units; 5,176 with the queue read of review row A15; 3,117 (M3 1,868, M5 834) with the RTL after the freeze and the queue table's synthesis buffers removed; 1,423 with the frozen RTL; 39,472 before the removal | park_port_grt, 6d4845f; grt_rounds_port_grt, 6891004; go_first_port_grt, 6891004; rtl_post_freeze_chunk_list_xbar_depth, 34e2782; port_timing_grt, e2f698a; rtl_queue_read_rows_grt, 4b77ea5; rcm_port_post_freeze_grt, b66f67f; rcm_port_queue_buffers_grt, ce9eda1; rcm_port_rebuild, 957bb80 |
| partition detailed route | 0 violations | f6cd078: 76,346 after the first round, stopped in the second; 1,471 violations after four rounds with the parked snoop queues (74,411 after one), GDS and hand-off views written; 1,611 violations after four rounds with the GO-first drain from a global route without overflow (77,368 after one), GDS and hand-off views written; 12,175 after four rounds from the router's first pass (88,615 after one), GDS and hand-off views written; none for the current RTL (its first round was stopped at 60% by the out-of-memory killer); 4,096 after four rounds with the RTL after the freeze (83,498 after one), GDS written; 135,640 after two rounds of the round 3 RTL | park_port_route, 6d4845f; grt_rounds_port_route, 6891004; go_first_port_route, 6891004; rtl_post_freeze_chunk_list_xbar_depth, 34e2782; rcm_port_post_freeze_route, 776ee1f; rcm_port_detail_route, c2107d3 |
| partition WNS and hold, routed and extracted | >= -47 ps, >= 0 | sign-off -210.1 ps (queue successors into the pick register, 7,291 endpoints), hold -40.2 ps SS and -40.6 ps FF, with the parked snoop queues (partial sign-off runs; post-route ECO repair, not routed: -200.8 ps and -13.3 ps); sign-off -336.4 ps (refill loop, 10,961 endpoints), hold -56.8 ps SS and -53.8 ps FF, with the RTL after the freeze (estimates, wires shorted) | rcm_port_park_signoff, 6d4845f and a55e2be; rcm_port_post_freeze_route, 776ee1f |
| partition sign-off, every check with `--record` | SIGNOFF PASS | SIGNOFF OPEN: 21 checks pass; drc 113 markers in 7 rules (30,400 V1 enclosure markers and more before the final database kept the router's patches), lvs 361 shorts, routing 4,038 markers, 37 slew misses | rcm_port_final_patches, daf9219 |
| top WNS, placed (mode flow) | >= -47 ps | -56.8 ps on the views of the routed partition of 6d4845f (slice internal -56.3 ps, ring output -56.8 ps, stage hop -50.5 ps), -444.2 ps at best with the relay columns moved out of the slice groups; -62.9 ps with crossbar queues of 7 entries on the placed partition's views, 78% of the core (slice queue fill -61.2 ps, ring output -61.8 ps, stage hop -50.5 ps); -90.6 ps with the reset copies of review row A14, a ring stage 2 data bit (ring input +251.2 ps, output +16.9 ps); -94.4 ps with A13 alone; -154.6 ps before, `ring_in` to stage 1 | relay_columns_reference_place, 65d9faf; relay_columns_v5_place, ed8758b; rtl_post_freeze_chunk_list_xbar_depth, 34e2782; rcm_top_ring_feeds (build rr), 11822e7; rcm_top_ring_trials (build rg), 2a03a27 and d2f65da; rcm_top_relay_place, 10b19e4 |
| top WNS after the tree, at global route (mode flow) | >= -47 ps | -403.7 ps, -472.9 ps; hold -172.5 ps, -227.3 ps (top RTL after the freeze, clock gates fed by arrival, views of the routed partition) | rcm_top_gate_feeds, 19b0ff7 |
| top routed and extracted (mode flow) | >= -47 ps, >= 0, 0 violations | -569.9 ps, hold -200.6 ps, 1,175 violations after four rounds, GDS with the partition merged (views of the routed partition; estimates, wires shorted); the older top on the views with the tree: -523.8 ps, -229.4 ps, 16,755 violations after two rounds | rcm_top_routed_views_route, 8b77ff8; rcm_top_post_freeze_route, 19b0ff7 |
| top routed and extracted with the ring reset copies (mode flow) | >= -47 ps, >= 0, 0 violations | -447.2 ps, hold -69.2 ps (TNS -24.2 ns), 416 violations after twelve rounds, GDS with the partition merged; equiv and gatesim FAIL on two bits broken in the tree stage | rcm_top_reset_copies_route (ro), 1baf1bb |
| top routed with the restitch fix | 0 violations | 589 violations after twelve rounds (ring hop nets on the clock layers, overflow 2,854 at global route), GDS with the partition merged; equiv and gatesim PASS | rcm_top_stitch_fix_route (rf), 2a2b649 |
| top sign-off of build rf, func | >= 0 | setup -368.2 ps SS (ring stage hop, 2,205 endpoints), -150.0 ps TT, -16.1 ps FF; hold -57.5 ps FF (1,478 endpoints); 587 slew misses at SS; size, slack and electrical open, equiv and gatesim pass | rcm_top_stitch_fix_route (rf), 2a2b649 |
| top sign-off, func SS | >= 0 | setup -568.9 ps (`ring_in_valid` into the ring stage 1 gate, 2,179 endpoints), hold -200.6 ps (10,148 endpoints), 438 slew misses, IR drop 2.82% (routed top on the routed views, every check); timing audit: exceptions, constrained and sdc pass, clocks fails (clk port skew 66.8 ps, 161 clock pins over the slew limit); with the router's patches kept, 195 traced shorts, 224 drc markers, 1,105 routing markers | rcm_top_signoff, 83a4570 and ffdb6ab |
| flat timing across the hierarchy, func slow and fast | >= 0 | setup -568.0 and -313.3 ps, hold -200.6 and -174.3 ps (routed top on the routed partition's views) | flat_timing, c2e766f |
| clk skew across the hierarchy, all clk flops | 100 ps | 280.5 ps slow (1,296.2 to 1,576.7 ps), 205.5 ps fast; 348.9 ps with the register files | flat_timing, c2e766f |
| top ring at global route, RTL before A13 (mode flow) | >= -47 ps | resistance-aware route -360.5 ps (from -472.9 ps), overflow 431; stage 1 30 um from the west edge with the hop nets on M4 to M7: ring input +18.1 ps, stage 2 gate -20.7 ps, output -179.0 ps, overflow 2,895 | rcm_top_ring_trials (ra, ring5), 6997b8e and d2f65da |
| top with the ring change at global route (mode flow) | >= -47 ps | ring input -64.6 ps, stage hop -121.6 ps, output -59.7 ps; hold -81.3 ps; overflow 2,869; `clk` -379.1 ps (core reset copy into `u_port2/rst_n`); -644.9 ps on the stage 2 valid's reset before the reset copies (rg) | rcm_top_ring_feeds (rr), 11822e7; rcm_top_ring_trials (rg), d2f65da |
| top ring with the `ring_clk` return branch, global route (mode flow) | >= -47 ps | ring input +37.8 ps, stage hop -126.0 ps, output -100.2 ps; hold -60.7 ps; overflow 2,761 | rcm_top_ring_feeds (rt), 39f6d04 |
| top ring with the return branch and stage 2 clear of slice 2, global route (mode flow) | >= -47 ps | ring input -18.6 ps, stage hop -65.5 ps, output -24.3 ps; hold -49.0 ps; overflow 2,983; placed -70.0 ps | rcm_top_ring_feeds (rs), 77515ae |
| top hold at global route, tree with chains by clock leaf and delay cells (mode flow) | >= 0 | -45.0 ps, TNS -12.6 ns (-227.3 ps and -486.4 ns before); setup -472.9 ps, TNS -508.3 ns (-362.3 ns before) | rcm_top_hold_margin_grt, 8286e60 |
| top global route overflow | 0 | 135; 458 with the chains by clock leaf | rcm_top_gate_feeds, 19b0ff7; rcm_top_hold_margin_grt, 8286e60 |
| clock skew of the top's own clk flops | 100 ps | 147.1 ps (1,244.2 to 1,391.3 ps) after the tree and repair | rcm_top_gate_feeds, 19b0ff7 |
| B0 header outputs at 55% on the east edge | >= 0 ps | +36.5 ps after one repair | rcm_top_b0, d69e32a |
| B0 flit inputs at 50% | >= 0 ps | +183.2 ps | rcm_top_b0, d69e32a |
| clock skew of the partition's register tree | 100 ps | about 330 ps after the tree | rcm_port_round3, e394095 |
| SLVT share, partition | <= 32% | 16.2% after the tree | rcm_port_round3, e394095 |
| outline, fixed at the RTL freeze | about 4:1 | 1402.7 x 355.1 um (3.95:1) | rtl_freeze, 10b19e4 |
| channels between partitions | <= 12 um | 11.88 um | rcm_top_placement, d69e32a |
| scan chains | about 1,000 flops | 1,017 (partition, 16,257 flops at synthesis), 933 (top, 64 chains of its own) | rtl_post_freeze_chunk_list_xbar_depth, 34e2782 |
| line and branch coverage | >= 90% | 100% and 99.7% (partition), 100% and 99.4% (top) | `signoff run --only coverage` in `make ci`, 36892e0 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28 and 19 (partition), 28 and 20 (top) with the benches of 6d4845f; partition 91 and top 29 are caught by the benches of 40a8a32 and 0ea92cd, tried on the tool's mutated netlists, with no new sign-off run | `signoff run --only mutants`, 6d4845f; 28 and 20, 29 and 20 in `make ci` at 36892e0 |

## Status

RTL freeze: the RTL is frozen at commit 10b19e4 (run record
`runs/rtl_freeze.rst`), with the outline 1,402.704 x 355.050 um (3.95:1).
From there on an RTL change needs a reason from a report, a review row or a
failing test. The changes after the freeze, each with the report line
behind it, are in `runs/rtl_post_freeze_port.rst` and
`runs/rtl_post_freeze_top.rst`.

Closed:
- interface specification (`doc/interface.rst`), plan (`doc/plan.rst`),
  review table (`doc/design_review.rst`) and protocol models
  (`doc/protocol_models.rst`, `make model`, `make model-bugs`)
- RTL of both levels at full size (partition round 3, runs/rcm_port_round3.rst);
  both testbenches pass every run, with the mutant bars met on both levels;
  coverage 100% of lines at both levels, 99.7% and 99.3% of branches
- four-state reset check of the synthesized partition and scan shift
  simulation of every partition chain and every chain of the top's own
- sign-off of the routed partition with the RTL after the freeze
  (runs/rcm_port_post_freeze_route.rst): lock, design, bench, structure,
  coverage, equiv, gatesim, mutants, rtl, placement, grid, parasitics,
  corners, macros, power, exceptions, constrained, sdc, crossings and ir
  pass
- top: routed, filled and streamed with the partition merged, on the routed
  partition's views (runs/rcm_top_routed_views_route.rst); its run of every
  sign-off check passes lock, design, bench, structure, equiv, coverage,
  rtl, gatesim, grid, mutants, crossings, placement, macros, power,
  parasitics and corners (runs/rcm_top_signoff.rst)
- flat timing across the hierarchy (`make flat-timing`) and the top's
  hand-off views (`make handoff-rcm_top`) run on the routed top

Open:
- cell counts of both levels far above the plan (review rows A8 and A9, and
  the synthesis records)
- partition timing: sign-off of the routed partition reads -336.4 ps on the
  queue refill loop (10,961 failing endpoints) and -56.8 ps of hold
  (runs/rcm_port_post_freeze_route.rst). A rewrite of the refill loop (branch
  `port-refill`, not merged) placed at -248.9 ps against -267.9 ps; the limit
  moved to the select broadcasts across the queue table
  (runs/rtl_post_freeze_refill.rst). The queue read of review row A15 ends
  the table read in a register, and with the table rows loading without a
  hold path it starts at 52.3% and places at -146.2 ps, with the read
  (-146.2 ps) still across the whole table
  (runs/rtl_post_freeze_queue_read.rst). The queue, drain and output
  units were then shortened (staged header marks looked up before the
  queue select, a queue's own third entry as its successor, two-way select
  trees over the queue heads in the drain, a read pointer copy for each half
  of the line register), and the partition's tree gives a clock gate whose
  flops arrive early a buffer in front of it. That RTL places at -103.0 ps,
  reads -129.1 ps after the tree and -155.9 ps at global route, with
  overflow 762 (runs/rtl_post_freeze_port_timing.rst). The worst paths are
  now the `rst_n` input, the table read and the bank choice, within 3 ps of
  each other. It has no route or sign-off yet, and the top still stands on
  the routed partition of the RTL before the queue read. A second round
  (branch `port-timing2`, not merged) took the reset into the register
  block off the input and precomputed the bank order and the allocation
  loop's next counts. Its benches, lockstep comparison and mutant bars pass,
  but it placed at -131.7 ps, with families whose RTL did not change 30 to
  50 ps worse than before (runs/rtl_post_freeze_port_timing2.rst)
- top timing: the ring. Two valid-gated stages do not fit the die at the
  ring's wire speed, so stage 2 now loads in every cycle and the stages
  stand next to the west edge and 250 um in from the east edge (review row
  A13), with a reset copy beside each and a balanced `ring_clk` (review row
  A14). At global route the stage hop still misses by -65.5 ps and the
  output by -24.3 ps in their repeated wire (build rs), and the hop nets on
  M4 to M7 cost overflow (2,983 against 252 without them)
  (runs/rcm_top_ring_feeds.rst). The `scan_en` net of mode `flow` is a
  chain of about 130 buffers (10.6 ns against its 10 ns bound), which
  sign-off does not time. Hold -200.6 ps routed, mostly scan hops
  between crossbar queue entries; the tree stage's hold repair reaches -45.0
  ps at global route (-29.5 ps with the resistance-aware route) but is not
  routed (runs/rcm_top_hold_repair.rst). The gate feeds miss by -90.5 to
  70.4 ps on the router's parasitics; their correction after global route is
  written but off, since its first incremental route stopped with GRT-0228
- the top's wide scan hops: the chains by clock leaf add about 100,000 um of
  wire in the strip
- clk skew across the hierarchy 280.5 ps against 100 ps (runs/flat_timing.rst)
- throughput (runs/rtl_post_freeze_snoop_turn.rst): the single M2S Req
  queue of port 0 is carried at 0.9966 headers a cycle, so the top's
  `flit_cycles` reads 4.014 against 4.0, and a queue whose headers all go to
  one slice over two relay stages at 7/12 of a header a cycle (review row A2)
- the routed top of an earlier RTL (build rf, before the mends of the chunk
  list, the crossbar depths and the drain) misses sign-off timing.
  The ring's stage hop takes 983.5 ps of repeated wire against the 833 ps
  period of `ring_clk` (-66.3 ps estimated at global route, -368.2 ps
  signed off), so two ring stages do not span the die (review row A13).
  Gated crossbar lanes are clocked up to 281.9 ps before the queue
  registers that feed them (-334.8 ps), since the gate feeds were placed on
  estimated clock wires and the ungated tree, at about 1.3 ns of insertion,
  came out later once routed. The post-route ECO stage (slew, setup and hold
  repair on the routed extraction) took its own timing from -368.1 to
  -288.7 ps and hold from -63.7 to -45.6 ps, but its route was stopped in
  its first round (runs/rcm_top_stitch_fix_route.rst)
- the partition of 6d4845f, routed in four rounds from a global route without
  overflow (1,471 router violations): sign-off reads -210.1 ps of setup on
  the queue successors into the pick register (7,291 endpoints), -40.6 ps
  of hold, 1,422 routing markers, 142 traced shorts, 13 deck markers and
  164 slew misses (runs/rcm_port_park_signoff.rst). The post-route ECO
  stage's route (`PORT_ECO = 1`, `make build/rcm_port/results/5_2_eco.odb`)
  is the next step for hold and slew, run with nothing beside it
- the top's global route: overflow 12,021 over crossbar slice group 1
  (7,150 with the ring's hop nets left to the router), with two relay
  columns of port 0 inside the group (runs/rcm_top_slice_congestion.rst),
  and 14,342 with 12 rip-up rounds on the views of the routed partition of
  6d4845f (runs/rcm_top_relay_columns.rst).
  Moving the columns out of the group, tried at placement, lowers the
  first-pass overflow (18,064 against 19,884 on the same views) but left
  the core reset copies with loads 1,000 um apart (-444.2 ps at best), so
  it is not kept (runs/rcm_top_relay_columns.rst). The next step is a
  reset copy for the relay registers apart from the partition's, an RTL
  change that needs a review row
- routing: 4,096 violations left in the partition after four rounds and
  589 in the top after twelve (build rf), so drc (113 markers in the
  partition, 224 in the earlier routed top, unfinished on build rf), lvs
  (361 traced shorts in the partition, 150 in build rf) and the slew limits
  (37 misses in the partition, 587 in build rf with slews to 673 ps, with
  no repair after the route) are open at both levels
- the top's clocks check: port register skew 66.8 ps at clk against 47.15
  ps and 161 register clock pins over the 60 ps slew limit at TT, from the
  timing audit of its own (runs/rcm_top_signoff.rst)
- IR drop at the top: 2.82% against 1.5%, inside the partitions at
  mid-height, fed through the top grid (runs/rcm_top_signoff.rst)
- the `record` check: runs/signoff.csv holds the partition's row from its
  run of every check with `--record`; the top's run with it was stopped
- `make signoff` from a clean checkout (never run whole: the partition route
  alone takes 3 hours and each sign-off run 2 to 5 hours), and the B0 ECO

## Test command

    make ci

It runs, for each level, `signoff run --only lock,design,bench,mutants,coverage`;
the partition flow through global placement with its gate (an unconstrained
endpoint, an SDC name that matches nothing, an illegal macro or an open supply
fails it); `signoff run --early` on both levels; the floorplan and scan check
(`scripts/check_floorplan.tcl`) with a broken case that must fail it; and the
four-state reset check of the synthesized partition and the scan shift
simulation of the partition's 16 chains, each with a case that must fail it;
and the hand-off constraints check of both levels (`scripts/check_handoff_sdc.sh`:
the SDC that the timing views read sets no driving cell, and each mode's SDC
holds `scan_en` at its level), with a top SDC that keeps its drivers, which
must fail it. `.ci/run` installs what it needs and calls it.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Icarus
Verilog, jq and bc. `make model` needs rumur (Debian package `rumur`) and
Python 3.

## Make targets

| Target | What it does |
|---|---|
| `make bench-port`, `make bench-top` | every testbench run of a level |
| `make model` | Murphi models; `make model-bugs` runs their bug variants |
| `make queue-model` | crossbar queue sizing model |
| `make port-place`, `make port-abstract` | partition through detailed placement, and its LEF and Liberty |
| `make top-synth`, `make top-place` | top synthesis and placement with the partition abstract |
| `make port-final`, `make top-route` | partition to GDS; top tree, route, fill and GDS with the partition merged (`TOP_PORT_VIEWS`, `TOP_ROUTE_ROUNDS`, `TOP_BUILD`) |
| `make flat-timing` | both levels' final netlists linked flat in OpenSTA, each partition copy with its SPEF, slack and clk skew in both modes at the slow and fast corners (`FLAT_FROM=flow` for the flows' files) |
| `make handoff-rcm_port`, `make handoff-rcm_top` | GDS, LEF, Liberty of each corner (written without driving cells), netlist, SPEF and an SDC of each mode (`func`, `shift`) of a level |
| `make signoff` | every level from a clean checkout to GDS, both sign-off runs and the project's own checks; not yet run whole |
| `make check-scan-top` | scan shift simulation of the top's own 64 chains as the tree stage stitches them (`TOP_SCAN_RESTITCH=0`: as placement stitches them) |
| `make ci` | the checks run on every landing |
