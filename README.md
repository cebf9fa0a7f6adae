# Glaucodot-RCM

Glaucodot-RCM is the CXL.cache/CXL.mem receive credit manager of a Type-2
accelerator, built in the ASAP7 PDK for a 943 ps core clock (1.06 GHz). Each
of the eight x8 ports has a partition, `rcm_port`, which takes 256-byte flits
as four 512-bit beats, stores their headers in four banks of register files
and their 64-byte lines in eight more, drains them by round robin towards the
coherence engine and returns freed credits to the transmit side. The top,
`rcm_top`, holds the eight partitions, the header crossbar to the engine's
four slices, the register splitter and the fabric ring stages.

The design is not signed off. The RTL was frozen at commit 10b19e4 with the
outline 1,402.704 x 355.050 um; every change since then names its reason in
a run record under `runs/`. The present RTL is that of f6cd078. The layout
of each level, and what sign-off reads on it, is as follows.

- Partition: the present RTL is placed (-150.2 ps), has its tree (-169.4
  ps, hold -37.2 ps) and is globally routed without overflow (-228.5 ps,
  hold -76.7 ps), worst on the accept path from the credit check
  (runs/rtl_post_freeze_snoop_turn.rst). It has no finished detailed route:
  the last route of it, held to twelve rounds, left 76,346 and 22,130
  violations after its first two rounds and was stopped in its third
  (runs/rcm_port_bounded_take_route.rst).
  The last finished partition layout holds the RTL of 6d4845f, which has the
  pending-chunk list of 32 slots and the parked snoop queues but not the
  bounded read take or the hand-back of the present drain. Sign-off reads
  -210.1 ps of setup and -40.6 ps of hold on it, 1,422 routing markers, 142
  shorts in the traced GDS, 13 deck markers and 164 slew misses
  (runs/rcm_port_park_signoff.rst). The top's runs of the present RTL use
  timing views written from it.
- Top: the present RTL is placed and has its tree on the views of the routed
  partition of 6d4845f, and its global route ends with overflow 14,342 over
  crossbar slice group 1 and the crossbar rows (runs/rcm_top_relay_columns.rst).
  It is not detail-routed. The last routed top, build rf, holds the RTL of
  2a2b649, which is older than the pending-chunk list of 32 slots, the
  crossbar depths of 7 and the present drain
  (runs/rcm_top_stitch_fix_route.rst). No hand-off view of the top has been
  written from a routed top of the present RTL.

Every open item stands in `signoff/pending` with its figure.

![rcm_top of build rf (RTL of 2a2b649) routed at 943 ps, partitions as blocks](runs/rcm_top_route.png)

## Targets and results

Each figure names the run (record in `runs/`, row in `runs/runs.csv`) and the
commit that made it. Setup is at the slow corner and hold at the fast one.
Figures before sign-off are the flow's estimates, and those of the top rest
on the partition's timing views. The register files have a typical view
only, so every timing figure is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| flit every N cycles, partition | <= 4.0 | 4.001 for the uniform mix, 4.000 for the H2D Rsp queue alone and for snoops and GOs in equal parts (headers at `hdr_*` over 24,000 cycles) | `rcm_port_tb +test=workload`, f6cd078 |
| flit every N cycles, top | <= 4.0 | 4.014, set by the single M2S Req queue of port 0 (0.9966 headers a cycle); H2D Rsp alone 0.9986, the uniform mix 0.9998, H2D Req, H2D Rsp and M2S Req in equal parts 0.9999, snoops and GOs 0.9998 (headers at the slices over 12,000 cycles); one queue to one slice over two relay stages 0.581 | `rcm_top_tb +test=workload`, f6cd078 |
| random-address rate, top | >= 512 Gb/s | 529.4 Gb/s, worst port with every port offered 543 Gb/s | `rcm_top_tb +test=random`, f6cd078 |
| snoop behind a backlog of GOs | its turn once its earlier GOs have drained | 0 to 2 cycles after its last earlier GO (bound 16) | `rcm_top_tb +test=snoop_wait`, f6cd078 |
| snoop after a stop of every slice | its turn once its earlier GOs and the snoop ahead have drained | 13 to 15 cycles over seeds 1 to 3 and both rates (bound 64) | `rcm_top_tb +test=snoop_turn`, f6cd078 |
| crossbar capacity, 3% over the link | 527 Gb/s | 527 Gb/s at depths of 7 with the relay stages | `xbar_queue.py --depths 4,7`, db0fd28 |
| drain latency without contention | 9 cycles | 9 cycles | `rcm_port_tb +test=latency`, 30d755f |
| partition cells, planned 52,000 | at most 78,000 | 105,542 without buffers and ties in the final netlist (RTL of 6d4845f); 129,739 with buffers after placement (f6cd078) | rcm_port_park_signoff, 6d4845f; snoop_turn_f6_port_place, f6cd078 |
| top cells, planned 32,000 | at most 48,000 | 162,867 at synthesis (crossbar queues of 7 entries) | rtl_post_freeze_chunk_list_xbar_depth, 34e2782 |
| partition starting utilization | 52% | 52.6% (16,755.9 um2 of cells and 5,683.0 um2 of register files in a core of 42,690.2 um2) | `scripts/check_floorplan.tcl` in `make ci`, 0f5d8fa |
| partition WNS, placed | >= -47 ps | -150.2 ps (accept path from the credit check into the line list and write queues) | snoop_turn_f6_port_place, f6cd078 |
| partition after the tree and at global route | >= -47 ps, hold >= 0 | -169.4 ps and -228.5 ps, hold -37.2 ps and -76.7 ps, overflow 0 after 7 rip-up rounds | snoop_turn_f6_port_cts, snoop_turn_f6_port_grt, f6cd078 |
| partition detailed route | 0 violations | f6cd078: no finished route (76,346 and 22,130 violations after the first two of twelve rounds, stopped in the third); 6d4845f: 1,471 after four rounds, GDS and hand-off views written | bounded_take_port_route, f6cd078; park_port_route, 6d4845f |
| partition routed and extracted, sign-off | setup >= 0, hold >= 0 | RTL of 6d4845f: setup -210.1 ps (queue successors into the pick register), hold -40.6 ps at FF, output setup -70.1 ps (partial runs) | rcm_port_park_signoff, 6d4845f |
| partition sign-off, every check with `--record` | SIGNOFF PASS | SIGNOFF OPEN on the RTL of daf9219, the only run of every check (first row of runs/signoff.csv) | rcm_port_final_patches, daf9219 |
| SLVT share, partition | <= 32% | 13.8% after the tree | snoop_turn_f6_port_cts, f6cd078 |
| top WNS, placed (mode flow) | >= -47 ps | -56.8 ps on the views of the routed partition of 6d4845f | relay_columns_reference_place, 65d9faf |
| top after the tree (mode flow) | >= -47 ps, hold >= 0 | -220.6 ps, hold -136.4 ps, clk skew 342.1 ps | relay_columns_reference_cts, 65d9faf |
| top global route overflow | 0 | 14,342 after 12 rip-up rounds (M4 6,006, M6 5,438, M2 2,726) | reference_grt_12, e46f4df |
| top routed, RTL of 2a2b649 | 0 violations | 589 after twelve rounds, GDS with the partition merged | rcm_top_stitch_fix_route (rf), 2a2b649 |
| top sign-off, RTL of 2a2b649, func | >= 0 | setup -368.2 ps SS (ring stage hop), -150.0 ps TT; hold -57.5 ps FF; 587 slew misses; equiv and gatesim pass | rcm_top_stitch_fix_route (rf), 2a2b649 |
| flat timing across the hierarchy, func slow and fast | >= 0 | setup -568.0 and -313.3 ps, hold -200.6 and -174.3 ps | flat_timing, c2e766f |
| clk skew across the hierarchy | 100 ps | 280.5 ps slow, 205.5 ps fast | flat_timing, c2e766f |
| B0 header outputs at 55% on the east edge | >= 0 ps | +36.5 ps after one repair, placed top | rcm_top_b0, d69e32a |
| B0 flit inputs at 50% | >= 0 ps | +183.2 ps, placed top | rcm_top_b0, d69e32a |
| outline, fixed at the RTL freeze | about 4:1 | 1402.7 x 355.1 um (3.95:1) | rtl_freeze, 10b19e4 |
| channels between partitions | <= 12 um | 11.88 um | rcm_top_placement, d69e32a |
| scan chains | about 1,000 flops | 1,018 at most (partition, 16,276 flops), 933 (top, 64 chains of its own) | scan shift simulation and top scan record in `make ci`, 0f5d8fa; rtl_post_freeze_chunk_list_xbar_depth, 34e2782 |
| line and branch coverage | >= 90% | 100% and 99.7% (partition), 100% and 99.4% (top) | `make ci`, 0f5d8fa |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30 and 20 of 20 at both levels; survivors partition 4 and top 10, listed in tb/README.rst | `make ci`, 0f5d8fa |

## Open items

- Partition: timing (setup -210.1 ps and hold -40.6 ps signed off on the
  routed RTL of 6d4845f, -228.5 ps and -76.7 ps at global route of the
  present RTL), routing violations, traced shorts and slew misses of the
  route. A post-route ECO stage repairs slew and hold on the routed
  extraction (`PORT_ECO = 1`, from a55e2be; -200.8 ps and -13.3 ps of hold
  in its own timing on the route of 6d4845f), but its route needs the
  machine alone and has not been run, so it stays off. On a machine of 15
  cores at 2.0 GHz a round of the partition's detailed route takes 1 to 2
  hours on 12 threads with up to 47.8 GB, and synthesis to the end of its
  fourth round about seven hours (runs/rcm_port_bounded_take_route.rst).
- Top: the global route of the present RTL overflows over crossbar slice
  group 1, where relay columns of port 0 stand among the group's queues.
  Moving them out needs a reset copy for the relay registers apart from the
  partition's, which is an RTL change (runs/rcm_top_relay_columns.rst). The
  ring's stage hop does not fit a `ring_clk` cycle on the routed top of
  2a2b649 (review row A13). The top's post-route ECO stage (slew, setup and
  hold repair on the routed extraction) was run on that top at 2a2b649 and
  its route was not finished, so it stays off.
- Throughput: a single partition queue with random slices is carried at
  0.9966 headers a cycle at the top, and one whose headers all go to one
  slice over two relay stages at 7/12, because a (slice, class) holds 7
  credits in a credit loop of up to 12 cycles (review row A2).
- Cell counts of both levels are far above the plan (review rows A8 and A9).
- IR drop at the top, 2.82% against 1.5%, and clk skew across the hierarchy.
- `make signoff` from a clean checkout has never been run whole, and the B0
  ECO waits on a routed, signed-off top.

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
