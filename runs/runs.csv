run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,notes
rcm_port_ctx8,rcm_port,global placement,,,,,,18528.7,2c5d927,SRC_CTX 8; 157018 cells; GPL-0301 at 190.9% in the old 105.9 x 159.8 um core
rcm_port_ctx4_speed,rcm_port,synthesis,-280.4,-61014,,,,15832.2,2c5d927,SRC_CTX 4 ABC speed script; 133277 cells; slack without wires; chosen
rcm_port_ctx4_area,rcm_port,synthesis,-400.0,-969805,,,,15100.2,2c5d927,SRC_CTX 4 ABC_AREA 1; 126291 cells; slack without wires
rcm_port_gpl_timing,rcm_port,global placement,,,,,,,2c5d927,timing-driven placement stopped in its first timing pass after 13 min
rcm_port_repair_nofanout,rcm_port,repair,-1083.0,,,,,,2c5d927,no fanout limit; scan enable 2141 ps late after repair_design; stopped in repair_timing
rcm_port_fence,rcm_port,repair,-1151.2,,,,,,2c5d927,link table fenced between the header banks; congestion 2.53 against 1.43; stopped in repair_timing
rcm_port_place,rcm_port,detailed placement,-787.6,-4982471,-8.5,0.0995,,19879.2,2c5d927,943 ps slow corner ideal clocks; hold at fast; overflow is the placer's; routing congestion estimate 1.43
rcm_top_synth_standin,rcm_top,synthesis,-53.6,-14370,,,,16835.9,2c5d927,108674 cells 33433 flops; slack without wires against the interface stand-in of rcm_port; only the partitions' scan chains fail
rcm_top_synth,rcm_top,synthesis,-531.5,-5149,,,,16816.0,d69e32a,110316 cells 33425 flops; slack without wires against the placed partition's views; data_ready setup inside the partition view is 1017 ps
rcm_port_marks_in_links,rcm_port,global placement,,,,,,,b129853,successor marks kept in the link rows; 16149 flops; scan_stitch chains of 1010 over 1000; dropped
rcm_port_place_r1,rcm_port,detailed placement,-544.3,-2414568,-11.6,0.0988,,18603.4,b129853,refill row copies per group; output ring; core_rst_n stage; scan_en 6 cycles in mode flow; 142165 cells; congestion estimate 1.25
rcm_top_place_repair,rcm_top,repair,-580.0,-345260,,,,,d69e32a,mode flow; partition views of 04:17 UTC; after repair_design -713.1 ps and 5290 failing endpoints; worst u_port7/data_ready inside the partition view
rcm_top_place,rcm_top,detailed placement,-1748.9,-461468,,,,27365,d69e32a,mode func; partition views of 05:30 UTC on the same placement; worst are shift paths; functional worst -299.1 ps crossbar input0 to slice3 (1244 um); 147061 cells; die 1402.7 x 355.1 um; no overflow measured (global route cut off)
rcm_top_b0_pins,rcm_top,detailed placement,-300.1,-339316,,,,,d69e32a,B0 pin places before the ECO; hdr2/hdr3 at 55% -1.9 ps (210 um); flit at 50% +183.2 ps; whole-design worst is the A0 crossbar
rcm_port_place_r2,rcm_port,detailed placement,-546.7,-2308988,-9.8,0.0997,,18688.3,b129853,round 1 plus drain round robin as a parallel first-one; 143764 cells; congestion estimate 1.35; port-gpl 14 min 25 s from empty; abstract from this run
rcm_top_b0_pins_repaired,rcm_top,detailed placement,-246.8,-291124,,,,,d69e32a,B0 pin places after one repair_design and repair_timing pass; hdr2/hdr3 at 55% +36.5 ps; ready +111.6 ps; 453 resized 29 buffers added 37 removed; worst is the A0 crossbar
rcm_port_cts_macro_leaf,rcm_port,clock tree,-635.9,-2922118,,,,,95178e2,register file clock pins on the nearest flop leaf; macro latency 787.1 ps against 241.6 at the earliest flop; skew 545.5; stopped before repair
rcm_port_cts_tns50,rcm_port,clock tree,-516.1,,,,,,95178e2,macro leaf buffers; setup repair on 50% of 11867 failing endpoints; 368 moves in 9 min with no end; stopped
rcm_port_cts,rcm_port,clock tree,-572.8,-3009705,-63.3,,,19944.7,95178e2,propagated clocks; setup repair on the worst endpoints for 100 moves; hold repair stopped at RSZ-0060 after 7613 buffers; latency 236.3 to 603.7 ps; skew 367.3; 155412 cells; hold at fast
rcm_port_grt,rcm_port,global route,,,,,,,95178e2,from rcm_port_cts; stopped twice (30 rounds after 16 min; 5 rounds with allow_congestion after 17 min in its extra rounds); fifth-round report 10000 vertical (report cap) and 670 horizontal congested cells; only M3 and M5 vertical
rcm_port_grt_cugr,rcm_port,global route,,,,76893,,,923b181,rcm_port_cts database; -use_cugr 42 s; 91147 nets with overflow; wirelength 2442098 um; FastRoute with M2 0.5 M3 0.1 M4 0.2 M5 0.1 M6 0.15 ran 45 min and 11 rounds without end
rcm_port_r1_place,rcm_port,detailed placement,-449.9,-2182503,-8.6,,,18582.3,0678e61,macros in four end groups; west 4 um channel; density 0.58; 143489 cells; start utilization 53.4%
rcm_port_r1_cts,rcm_port,clock tree,-561.4,-2577086,-44.0,,,19862.9,0678e61,macro leaves at the flops' mean arrival (landed 90 ps late); hold repair RSZ-0060 at 7605 buffers; worst setup a write queue gate enable
rcm_port_r1_grt,rcm_port,global route,-570.4,-2712433,-40.0,74855,,19862.9,d82a4ab,first result kept (no rip-up round); M3 82.7% used 56547 overflow; M5 69.7% 17933; M4 49.4%; M6 16.3%; detailed route stopped unfinished
rcm_top_cts_ideal_pin,rcm_top,clock tree,,,,,,,923b181,partition view clk pin 3846 fF (ideal clock inside); clk flops 0.8 to 12.3 ns; stopped; stages now read run-time views with the root buffer load
rcm_top_cts_no_insertion,rcm_top,clock tree,-386.5,-363137,-196.3,,,,923b181,-no_insertion_delay left clock gate branches unbalanced; ungated flops up to 140 ps early; stopped in hold repair
rcm_top_cts,rcm_top,clock tree,-382.6,-896531,-91.7,,,,923b181,mode flow placement parasitics; 14575 hold buffers then RSZ-0060; clk latency 785.6 to 1022.4 ps slow (skew 236.7); partition pins -17.0 to +4.0 ps from flop mean; 169366 cells
rcm_top_cts_restitch,rcm_top,clock tree,-464.5,-976194,-66.1,,,,923b181,trial: chains stitched again by clock leaf; failing hold endpoints 29667 to 7468; RSZ-0060 again; not adopted
rcm_top_grt_round0,rcm_top,global route,-756.4,-2062084,-141.5,205219,,,923b181,trial: no rip-up rounds; M2 152896 M4 46693; overflow over the partitions on register bus and reset nets
rcm_top_grt_rounds30,rcm_top,global route,,,,,,,923b181,stopped in round 15 of 30 after 68 min; pin access 12 min 51 s
rcm_top_grt_light,rcm_top,global route,-957.5,-2289710,-138.5,129150,,,923b181,trial: 5 rounds; adjustments M2 0.3 M3 0.2 others 0.1; M2 104334 M4 21667
rcm_top_grt_lift,rcm_top,global route,-1470.5,-2327243,-139.1,28183,,,923b181,702 cells lifted into the strip; register bus net 297.7 fF unbuffered; M2 25662
rcm_top_grt,rcm_top,global route,-620.1,-2366731,-157.6,386,,,923b181,lifted cells plus 279 strip buffers on 48 nets plus repair_design; 5 rounds 8 min 36 s; worst crossbar input0 to slice3; detailed route not reached
rcm_port_gate_clones_32,rcm_port,clock tree,-351.6,-1434334,-79.6,,,19813.4,e394095,trial: wide gates copied per 32 flops; 439 gates; gate to flop gap 243 to 99 ps; enable of data_ready through five buffers; not adopted
rcm_port_gate_clones_128,rcm_port,clock tree,-600.1,-1302791,-130.3,,,,e394095,trial: 128 flops a copy; after the tree only (no repair); worst u_output slot gate enable; not adopted
rcm_port_r3_place,rcm_port,detailed placement,-249.1,-806682,-10.5,,,18491.4,e394095,round 3 RTL; 129707 cells at synthesis; 139665 placed; worst drain xbar_credit to line RAM read address
rcm_port_r3_cts,rcm_port,clock tree,-350.6,-1385075,-74.7,,,19752.9,e394095,worst data_ready to output slot gate enable; handshake bound -321.9 from the mean-arrival input delay (fixed in ec7f841); 7413 hold buffers RSZ-0060
rcm_port_r3_grt,rcm_port,global route,-323.2,-1529628,-61.6,48029,,19752.9,e394095,first result; M3 76.2% 37389; M5 64.0% 10234; worst write queue room to slot (31 levels)
rcm_port_r3_drt,rcm_port,detailed route,,,,,,,e394095,one round on ten threads; 81207 violations at 60%; killed out of memory at 44.9 GB at 70% after 53 min; no routed database
rcm_top_r2_place_gplviews,rcm_top,repair,-89619.8,,,,,,ec7f841,partition views from its global placement (scan_en unbuffered inside); repair stopped; views written again from detailed placement
rcm_top_r2_place,rcm_top,repair,-358.2,-305951,,,,,ec7f841,mode flow; round 3 partition views from 3_3_detail; worst crossbar slice3 request queue
rcm_top_r2_cts,rcm_top,clock tree,-439.4,-825444,-91.3,,,,ec7f841,14584 hold buffers then RSZ-0060; clk flops 890.9 to 1022.4 ps; partition pins -21.5 to +24.0 ps from the flop mean
rcm_top_r2_grt,rcm_top,global route,-673.8,-2401782,-155.5,388,,,ec7f841,5 rounds 14 min 39 s; M3 221 M5 99; ring_rst_n meets with 768.9 ps; worst crossbar input0 to slice3
rcm_top_relay_place,rcm_top,detailed placement,-154.6,-72995.6,,,,,10b19e4,mode flow; relay stages in inclusive columns; 115165 cells 35629 flops; worst ring_in 699.8 um; crossbar +121.4; after repair -152.5 (was -358.2)
rcm_port_r3_route,rcm_port,detailed route,-85.1,-102760.9,-106.5,,135640,19752.9,c2107d3,two rounds eight threads 4 h 53 min 47.5 GB with swap; 178086 after the first round; extracted timing with shorts is an estimate; 6_final.gds written
rcm_port_signoff,rcm_port,sign-off,-394.7,,-59.9,,,,8a0a5aa,routed partition of c2107d3 RTL; slack size drc OPEN; electrical lvs FAIL; lock design bench structure coverage equiv gatesim mutants rtl placement crossings parasitics corners power grid PASS
rcm_top_relay_cts,rcm_top,clock tree,-406.5,-260848.4,-206.0,,,,16b4aa5,routed partition views one corner a session; 15447 hold buffers then RSZ-0060; clk flops 1330.4 to 1468.5 ps; worst ring_in_valid to ring stage 1 clock gate
rcm_top_relay_grt,rcm_top,global route,-524.8,-385694.7,-230.6,64,,,16b4aa5,non-default rule taken off 635 clock nets; M2 30 M4 26 M6 8
rtl_post_freeze_synth_base,rcm_port,synthesis,-238.3,-22597.8,,,,15805.9,10b19e4,frozen RTL; 129707 cells; 715 of 18359 endpoints fail; slack without wires
rtl_post_freeze_synth,rcm_port,synthesis,11.5,0,,,,16014.7,1c33e6a,five timing changes after the freeze; 132340 cells; no endpoint fails; slack without wires
rtl_post_freeze_place_base,rcm_port,detailed placement,-249.1,-806682.0,-10.5,,,18491.4,10b19e4,three threads; hold at fast; 139665 cells; 7879 of 49983 endpoints fail; same as round 3
rtl_post_freeze_place,rcm_port,detailed placement,-206.1,-212438.0,-11.2,,,18661.4,1c33e6a,three threads; hold at fast; 142295 cells; 4928 of 49947 endpoints fail; worst all in the queue refill
rtl_post_freeze_cts_base,rcm_port,clock tree,-334.3,-1346394.8,-74.8,,,19754.8,10b19e4,three threads; after repair; -514.6 after the tree at the slot gate enables; 151216 cells; hold repair at RSZ-0060
rtl_post_freeze_cts,rcm_port,clock tree,-217.1,-818944.4,-61.5,,,19936.8,1c33e6a,three threads; after repair; -282.9 after the tree at the line output gate enable; 154006 cells; worst link table row writes and refill; hold repair at RSZ-0060
rcm_port_rebuild_place,rcm_port,detailed placement,-247.0,-839576.7,-6.9,,,18560.1,957bb80,empty build folder; frozen RTL 10b19e4; one tie cell a load (76 TIELO 1024 TIEHI); 140817 cells; eight threads 31 min
rcm_port_rebuild_cts,rcm_port,clock tree,-317.6,-1167608.7,-42.0,,,19824.4,957bb80,after repair; 7470 hold buffers then RSZ-0060; worst data_ready to output slot gate enables; 152382 cells
rcm_port_rebuild_grt,rcm_port,global route,-285.4,-1296182.1,-38.3,39472,,19824.4,957bb80,first result; M3 30191 M5 8654; worst allocation loop 27 levels
rcm_top_rebuild_place,rcm_top,repair,-152.5,-73654.3,,,,,71dee0f,empty build folder; frozen RTL 10b19e4; placed partition views of rcm_port_rebuild; 46 min on six threads
rcm_top_rebuild_cts,rcm_top,clock tree,-406.5,-283954.6,-166.0,,,,71dee0f,views of the partition with its tree; interface latency 536.7 ps as clock tree path; 15452 hold buffers then RSZ-0060; clk flops 1468.4 to 1609.9 ps
rcm_top_rebuild_grt,rcm_top,global route,-441.6,-403095.9,-191.1,65,,,71dee0f,M2 32 M4 26 M6 7; 8 min on ten threads
rcm_top_rebuild_route,rcm_top,final,-525.3,-505637.3,-214.5,,54300,,1e78beb,one detailed route round on eleven threads 49 min peak 22.2 GB; extracted with shorts so an estimate; GDS with rcm_port empty
rcm_port_unbuffered_grt,rcm_port,global route,-436.1,-2346978,-86.8,1556,,20490.3,04501e5,synthesis buffers removed before placement (17092) and rebuilt by repair_design (20983 in 3786 nets); M3 739 M5 476 (were 30191 and 8654 at e552398); M3 64.5% used; wirelength 1751674 um; 147814 cells; four threads
rcm_port_queue_buffers_grt,rcm_port,global route,-318.3,-1567625,-68.1,1423,,19978.3,ce9eda1,only the queue table synthesis buffers removed before placement (10388 of 17092); repair -285.1; tree -282.1; M3 572 M5 487; 557 of the overflow in three gcells of write queue slot clock nets; wirelength 1682333 um; 148128 cells; four threads
rtl_post_freeze_synth,rcm_top,synthesis,-8.8,-3181,,,,17570.9,587caef,interface stand-in; 115255 cells 35665 flops against 115165 and 35629 frozen; slice inner reset copies; slack without wires
rtl_post_freeze_tree_frozen,rcm_top,clock tree (trial),-403.4,-367598.2,-122.0,,,,9a5c588,interface stand-in; tree without partition insertion delay or repair; worst ring_in_valid to the stage 1 gate; slice 2 reset copy -152.5
rtl_post_freeze_tree_gates,rcm_top,clock tree (trial),-388.9,-459423.9,-176.6,,,,597f4b5,32 ring gates of 16 flops a stage (d24e883); 44 ring_clk delay buffers; stage 1 valid to stage 2 gates -148.8; slice 2 reset copy +178.5
rtl_post_freeze_tree_enable,rcm_top,clock tree (trial),-445.0,-604113.8,-349.6,,,,d59ea35,ring stage 1 load enable; ring_in_valid 513 loads; slice 2 reset copy +96.8
rcm_port_post_freeze_place,rcm_port,detailed placement,-267.9,-273817.3,11.5,,,19061.1,b66f67f,RTL after the freeze with the queue table buffers removed; 139833 cells; eight threads
rcm_port_post_freeze_cts,rcm_port,clock tree,-257.6,-786681.7,-81.8,,,20322.2,b66f67f,after repair; 7424 hold buffers then RSZ-0060; 151386 cells
rcm_port_post_freeze_grt,rcm_port,global route,-282.4,-977587.8,-61.1,3117,,20322.2,b66f67f,M3 1868 M5 834; worst queue valid to refill_low 30 levels
rcm_top_signoff_partial,rcm_top,sign-off,-532.3,,-214.5,,,,1e78beb,routed top of rcm_top_rebuild_route with the views of the partition with its tree; routing drc lvs left out; electrical 725 slew misses; crossings fail at the partition pins
rcm_port_post_freeze_route,rcm_port,detailed route,-30.2,-432.6,-87.1,,4096,20322.2,776ee1f,four rounds (83498 27285 25300 4096); 3 h 01 min on eight threads; stage extraction read once for two corners (see sign-off row)
rcm_port_post_freeze_signoff,rcm_port,sign-off,-336.4,,-56.8,,,,19b0ff7,routed partition of rcm_port_post_freeze_route; refill loop 10961 endpoints; electrical 37 slew misses; lvs 355 shorts
rcm_top_post_freeze_place,rcm_top,detailed placement,-217.0,-77431.9,,,,,776ee1f,top RTL after the freeze; placed with the views of the partition with its tree and ideal clocks (data7_ready against the view's 536.7 ps); not comparable
rcm_top_gate_feeds_cts,rcm_top,clock tree,-403.7,-274538.3,-187.0,,,,19b0ff7,gates fed by arrival in four passes; hold repair cap 12% reached at 23292 buffers; views of the partition with its tree
rcm_top_gate_feeds_grt,rcm_top,global route,-432.4,-354396.8,-227.9,170,,,19b0ff7,views of the partition with its tree
rcm_top_routed_views_cts,rcm_top,clock tree,-403.7,-273803.5,-172.5,,,,19b0ff7,views of the routed partition (interface 340.7 ps); hold TNS -456.2 ns
rcm_top_routed_views_grt,rcm_top,global route,-472.9,-362252.0,-227.3,135,,,19b0ff7,views of the routed partition
rcm_top_post_freeze_route,rcm_top,detailed route,-523.8,-459783.5,-229.4,,16755,,19b0ff7,two rounds (75581 16755) in 1 h 25 min on ten threads; views of the partition with its tree; GDS with the routed partition merged
rtl_post_freeze_refill_base,rcm_port,synthesis,11.5,0,,,,16014.7,3a56604,main again; 132340 cells; staged headers into refill_low +126.7 at 22 levels; slack without wires
rtl_post_freeze_refill_staged,rcm_port,synthesis,-122.5,-5869.8,,,,15895.0,8060f64,131172 cells; staged headers into the read row +247.8 at 19 levels; 54 failing at the header store address and free_entry behind an unbuffered NAND2x1; slack without wires
rtl_post_freeze_refill_sources,rcm_port,synthesis,-109.8,-5390.4,,,,15858.2,e7cca74,129471 cells; staged headers +353.8 at 13 levels; refill loop +283.2; successor registers +93.3; 54 failing at the header store address and free_entry behind an unbuffered INVx1; slack without wires
rtl_post_freeze_refill_place,rcm_port,detailed placement,-248.9,-357655.2,-10.5,,,18923.1,e7cca74,branch port-refill with main 4c0ad16 merged; four threads; 137175 cells; worst from_restart select into succ 33 levels; not merged
rcm_top_routed_views_route,rcm_top,detailed route,-569.9,-481528.1,-200.6,,1175,,8b77ff8,four rounds (75467 16465 14738 1175) in 2 h 10 min on eight threads; views of the routed partition; GDS with the partition merged; sign-off lvs 198 shorts
flat_timing,rcm_top,flat timing,-568.0,,-200.6,,,,c2e766f,routed top and partition flat with each copy's SPEF; func slow; fast -313.3 and -174.3; clk skew 280.5 ps slow and 205.5 ps fast
rcm_top_signoff,rcm_top,sign-off,-520.3,,-229.4,,,,8b77ff8,top of rcm_top_post_freeze_route; 21 checks reported; lvs 1279 shorts; ir 2.82%; drc routing and the timing audit not reached when stopped
rcm_top_hold_delay_cells_grt,rcm_top,global route,-425.8,-598233.2,-132.3,133,,,8286e60,TOP_SCAN_RESTITCH=0 TOP_HOLD_SETUP_MARGIN=0; hold repair at its cap (23285 buffers); tree -403.7 ps and hold -106.1 ps; placement of rcm_top_routed_views
rcm_top_hold_leaf_chains_grt,rcm_top,global route,-450.7,-439165.8,-171.5,492,,,8286e60,TOP_HOLD_DELAY_CELLS=0 TOP_HOLD_SETUP_MARGIN=0; 8541 hold endpoints before repair; repair at its cap (23316 buffers)
rcm_top_hold_both_grt,rcm_top,global route,-469.4,-583833.4,-38.0,459,,,8286e60,TOP_HOLD_SETUP_MARGIN=0; 13827 hold buffers; clk worst -356.1 ps; hold TNS -15.3 ns
rcm_top_hold_margin_cts,rcm_top,clock tree,-372.5,-327497.9,-48.9,,,,8286e60,defaults of 8286e60; 13016 hold buffers; hold TNS -1.8 ns
rcm_top_hold_margin_grt,rcm_top,global route,-472.9,-508278.4,-45.0,458,,,8286e60,defaults of 8286e60; clk worst -354.8 ps; hold TNS -12.6 ns; 180396 cells
rcm_top_signoff_routed_views,rcm_top,sign-off,-568.9,-480000.0,-200.6,,120070,,83a4570,top of rcm_top_routed_views_route; every check but the timing audit (ir and routing from a run of their own); lvs 198 shorts; drc 17 of 19 items open; electrical 438 slew pins; ir 2.82%
rcm_port_final_patches,rcm_port,sign-off,-336.4,-1213184.1,-56.8,,113,20322.2,daf9219,every check with --record (SIGNOFF OPEN); final database with the 290004 router patches; drc 113 markers in 7 rules (30400 V1.M2.EN.2 before); lvs 361 shorts; routing 4038 markers; first row of runs/signoff.csv
rcm_top_ring_ra,rcm_top,global route,-360.5,-386903.3,-29.5,431,,,6997b8e,tree of rcm_top_hold_margin; resistance-aware global route; ring input -360.5 ps; clk worst -307.5 ps; hold TNS -0.4 ns
rcm_top_ring_clones,rcm_top,global route,-332.2,-321588.5,-86.5,521,,,6997b8e,ring stage 1 400 um from the west edge; ring gates split at 32 flops; resistance-aware; ring input -318.2 ps; stage to stage -332.2 ps
rcm_top_ring_layers,rcm_top,global route,-320.0,-241245.5,-89.4,2212,,,d2f65da,tree of rcm_top_ring_clones; ring hop nets on M4 to M7; stage to stage -112.8 ps; ring input -320.0 ps
rcm_top_ring_west,rcm_top,global route,-432.0,-228460.0,-70.9,2895,,,d2f65da,ring stage 1 30 um from the west edge and stage 2 590 um from the east edge; single gates; hop nets on M4 to M7; ring input +18.1 ps; stage 2 gate -20.7 ps; ring output -179.0 ps
rcm_top_ring_rg,rcm_top,global route,-644.9,-399724.8,-188.1,2366,,,d2f65da,RTL 2a03a27 (ring stage 2 ungated); stage 1 30 um from the west edge and stage 2 250 um from the east edge; hop nets on M4 to M7; placed -94.4 ps; ring_clk skew 456 ps after the tree; stage 2 valid reset -644.9 ps
rcm_top_final_patches,rcm_top,sign-off,,,,,224,,ffdb6ab,routed top of rcm_top_routed_views_route with the final database keeping the 338649 router patches; routing lvs and drc only; drc 224 markers (V1.M2.EN.2 alone 213158 before); routing 1105 markers (120070 before); lvs 195 shorts
rcm_top_timing_audit,rcm_top,sign-off,,,,,,,995f413,routed top of rcm_top_routed_views_route; clocks sdc constrained exceptions only (5 h 37 min); exceptions constrained sdc pass; clocks 16 of 22 (clk port skew 66.8 ps; 161 clock pins over 60 ps slew at TT; ring_clk port skew 45.9 ps)
rcm_top_ring_feeds_first,rcm_top,global route,-677.9,-505863.3,-71.8,2926,,,11822e7,build rr first tree: ring reset copies and ring_clk feeds set on the M5 clock estimate; hop nets on M4 to M7; ring input -35.4 stage hop -154.6 output -56.7; WNS is the scan_en 10 ns bound of mode flow; on global routes stage 1 runs 366 ps after stage 2
rcm_top_ring_range_m5,rcm_top,global route,-721.1,-574090.1,-74.4,257425,,,11822e7,same tree with the hop nets on M5 to M7; M6 overflow 256896; ring input -39.9 stage hop -163.9 output -6.5
rcm_top_ring_range_none,rcm_top,global route,-709.3,-621847.6,-82.5,252,,,11822e7,same tree with the hop nets left to the router; ring input -74.2 stage hop -410.6 output -37.1
rcm_top_ring_feeds,rcm_top,global route,-676.0,-475601.4,-81.3,2869,,,11822e7,build rr second tree: feeds set on the M6 clock estimate; ring input -64.6 stage hop -121.6 output -59.7; stage 1 278 ps after stage 2 on global routes; placed -90.6 (ring hop)
rcm_top_ring_return,rcm_top,global route,-671.8,-508455.7,-60.7,2761,,,39f6d04,build rt: placement of rr with the ring_clk return branch from midway; ring input +37.8 stage hop -126.0 output -100.2; stage hop reconvergence credit 52.1 ps against 8.8; not routed
rcm_top_ring_route,rcm_top,detailed route,,,,2869,,,11822e7,build rr second tree routed on 8 threads; rounds left 105652 34723 34917 violations; stopped after the third round without a database; end-of-line keep-out and shorts on M2 and M4
rcm_top_ring_clear,rcm_top,global route,-599.9,-693779.8,-49.0,2983,,,77515ae,build rs: stage 2 clear of slice 2's region (x 1119.5 um) with the ring_clk return branch; placed -70.0 (stage hop); ring input -18.6 stage hop -65.5 output -24.3; overflow moved to the north-east corner; not routed
rtl_queue_read_base_place,rcm_port,detailed placement,-267.9,-273817.3,-8.0,,,19061.1,91e9b49,main again with four threads; 139833 cells; 6215 failing endpoints; refill loop -199.0; succ -224.8
rtl_queue_read_four_synth,rcm_port,synthesis,-109.4,-5799.1,,,,17064.2,a4cc43d,third and fourth registers and row copies in each group; 140600 cells; 16669 flops; chains of 1042 over 1000; slack without wires
rtl_queue_read_four_place,rcm_port,detailed placement,-196.0,-377829.1,-8.0,,,20297.9,a4cc43d,measurement only with the chain length raised to 1050 in the build's vars.tcl; 148411 cells; read -189.1; link rows -196.0
rtl_queue_read_third_synth,rcm_port,synthesis,-85.7,-4459.0,,,,16266.8,3cd4e2a,third register only; 132680 cells; 15979 flops; read +317.9 at 13 levels; slack without wires
rtl_queue_read_third_place,rcm_port,detailed placement,-294.2,-385810.9,-8.2,,,19158.2,3cd4e2a,one row register drives all 4864 table bits; read -294.2; drain choice into the read +10.7
rtl_queue_read_split_synth,rcm_port,synthesis,-93.6,-4624.5,,,,16233.4,60363a6,entry bits read through a row copy of their own; 132795 cells; 15996 flops; slack without wires
rtl_queue_read_split_place,rcm_port,detailed placement,-141.5,-203109.5,-9.9,,,19369.7,60363a6,140964 cells; 5090 failing endpoints; link rows -141.5; read -138.2; succ -131.9
rtl_queue_read_rows_synth,rcm_port,synthesis,-89.7,-4181.1,,,,15358.4,4b77ea5,table rows load without a hold path; 122565 cells; 15996 flops; 62 failing endpoints; slack without wires
rtl_queue_read_rows_place,rcm_port,detailed placement,-146.2,-224051.0,-9.5,,,18374.6,4b77ea5,130462 cells; 4850 failing endpoints; read -146.2; link rows -18.8; succ -131.3; start utilization 52.3% (54.4% on 60363a6)
rtl_queue_read_rows_cts,rcm_port,clock tree,-172.6,-514598.3,-84.8,,,,4b77ea5,flow of 1baf1bb; fast hold -88.9; worst data_ready into the output line gate enable; before the queue read -257.6
rtl_queue_read_rows_grt,rcm_port,global route,-196.5,-612459.7,-85.3,5176,,,4b77ea5,flow of 1baf1bb; fast hold -93.3; M3 3806 M5 1072; worst xbar_credit_any to head_snoop_ok (28 levels); detailed route stopped in its first round
rcm_top_rz_grt,rcm_top,global route,-366.1,-308676.8,-49.2,224,,,77515ae,tree of rs; hop nets on M4 to M7 with nothing held back on M4 and M6; ring input -8.4 stage hop -35.1 output -39.3; clk -204.3; detailed route stopped at 93281 violations at 60% of round 0
rcm_top_ro_grt,rcm_top,global route,-538.7,-677481.4,-57.3,433,,,77515ae,tree of rs; hop nets left to the router; ring input +27.6 stage hop -376.1 output -130.6; clk -257.7; rc with 10% critical nets gave the same figures
rcm_top_ro_route,rcm_top,detailed route,-447.2,-542593.6,-69.2,433,416,377026,1baf1bb,twelve rounds in 4 h 5 min; extracted mode flow; sign-off func SS -447.2 (ring hop) hold -57.0 FF; equiv and gatesim FAIL from the tree stage's restitch; not a valid layout
rcm_top_rf_cts,rcm_top,clock tree,-168.2,-149632.4,-54.1,,,,cb7eea8,placement of rs; chain_tail stops at a repeater with another load; equiv PASS on 4_1_cts; not routed
port_timing_queues_synth,rcm_port,synthesis,-23.7,-189.6,,,,14996.3,50191b3,queue unit and output copies; 118202 cells; 15999 flops; 8 failing endpoints all at the header store address or free_entry; slack without wires
port_timing_queues_place,rcm_port,detailed placement,-118.1,-154746.3,-7.3,,,17954.7,50191b3,126129 cells; 3828 failing endpoints; worst queue_valid to the header store address (26 levels); staged headers -73.2; line select met
port_timing_drain_synth,rcm_port,synthesis,-35.7,-494.0,,,,15082.7,96c7834,drain selects as trees; 119319 cells; 15999 flops; 30 failing endpoints at the header store address or free_entry; slack without wires
port_timing_drain_place,rcm_port,detailed placement,-103.0,-118310.5,-8.5,,,18021.3,96c7834,126886 cells; 3766 failing endpoints; start utilization 51.7%; worst rst_n into u_regs (9 levels); table read -101.2; drain into the store -72.2
port_timing_gate_delay_tree,rcm_port,clock tree,-211.2,-361618.3,-119.4,,,,e2f698a,placement of 96c7834; after the tree before repair; 103 gate delay buffers; -226.3 and -420826.0 without them; fast hold -127.0
port_timing_cts,rcm_port,clock tree,-129.1,-329205.4,-73.6,,,19263.6,e2f698a,placement of 96c7834; tree with 103 gate delay buffers and repair; 137946 cells; 5971 failing endpoints; fast hold -100.7; hold repair stopped at 5% (RSZ-0060); worst allocation loop into held_msg
port_timing_grt,rcm_port,global route,-155.9,-442983.2,-43.5,762,,,e2f698a,placement and tree of 96c7834 and e2f698a; fast hold -64.6; M3 310 M5 291; worst hdr_same_before into held_msg (24 levels) with the capture clock 82.5 ps early; detailed route not run
port_timing_gate_feed_trial,rcm_port,clock tree,-246.4,-402981.7,-225.5,,,,96c7834,placement of 96c7834; after the tree before repair; trial script outside the flow moving the 289 gates onto the flops' tree without counting the feed wires; gated flops 603.7 ps against 537.8; not kept
rcm_top_rf_grt,rcm_top,global route,-564.5,-680952.6,-50.9,2854,,,2ddc052,tree of rf (restitch fix cb7eea8); ring hop nets on M4 to M7; ring input -15.5 stage hop -66.3 output -41.4; WNS is the scan_en 10 ns bound of mode flow; func on the global routes -24.9 over 53 endpoints; equiv and gatesim PASS
rcm_top_rf_route,rcm_top,detailed route,,,,2854,589,,2ddc052,twelve rounds in 4 h 45 min on eight threads peak 26.9 GB; database not written since route.tcl was edited during the run
rcm_top_rf_route2,rcm_top,detailed route,,,,2854,589,,2a2b649,second route from the same global route on twelve threads in 3 h 41 min peak 29.7 GB; same count in every round; database written; fill and final and GDS with the partition merged
rcm_top_rf_signoff,rcm_top,sign-off,-368.2,-365800,-57.5,,589,,2a2b649,routed database before fill; func SS worst on the ring stage hop (2205 endpoints); clk -334.8 with slice lane registers 281.9 ps early; hold at FF on 1478 endpoints; shift SS -507.2 on one scan input; 587 slew misses at SS; equiv and gatesim PASS
rcm_top_rf_eco_trial,rcm_top,post-route ECO,-288.7,-411800,-45.6,,,,0e7e484,own timing in mode flow on the route's SPEF after slew and setup and hold repair (450 and 2464 buffers; 1813 cells resized); route of the 9170 changed nets stopped in its first round; database not written
port_timing2_read_synth,rcm_port,synthesis,-67.2,-2366.2,,,,16010.9,8b65c87,late reset of the register block counters; registered bank order; both table rows read; 129335 cells; 15985 flops; 70 failing endpoints at the store read addresses or free_entry; slack without wires; branch port-timing2 not merged
port_timing2_read_place,rcm_port,detailed placement,-242.0,-935216.7,-9.1,,,19115.3,8b65c87,137203 cells; 6473 failing endpoints; 769 routability iterations and 0.59% inflation in global placement; most families 70 to 160 ps worse; read of both rows reverted in 62083f9; branch port-timing2 not merged
port_timing2_synth,rcm_port,synthesis,-37.7,-1436.7,,,,15329.3,62083f9,late reset of the register block counters; registered bank order; loop counts and bundler sums precomputed; 121768 cells; 15985 flops; 54 failing endpoints at free_entry or the store read addresses; slack without wires; branch port-timing2 not merged
port_timing2_place,rcm_port,detailed placement,-131.7,-128835.8,-7.4,,,18321.8,62083f9,129792 cells; 3878 failing endpoints; worst table read (22 levels) with its RTL unchanged; no rst_n path into the register block counters; allocation loop 27 to 22 levels; tree not run; branch port-timing2 not merged
chunk_list_port_synth,rcm_port,synthesis,,,,,,15327.4,34e2782,pending-chunk list of 32 slots and crossbar credits of 7; 120324 cells; 16257 flops (1017 a scan chain)
chunk_list_port_place,rcm_port,detailed placement,-153.7,-329844.3,20.3,,,18243.2,34e2782,PORT_THREADS=10; 127919 cells; worst queue state into head_snoop_ok (26 levels); families with unchanged RTL 30 to 50 ps worse than at 96c7834
chunk_list_port_cts,rcm_port,clock tree,-165.1,-539147.0,-30.8,,,19485.0,34e2782,139059 cells; fast hold -57.7
chunk_list_port_grt,rcm_port,global route,-197.9,-662476.6,-25.5,5561,,,34e2782,M3 3068 M5 2039; fast hold -62.7
chunk_list_port_route,rcm_port,detailed route,,,,,,,34e2782,first round stopped at 60% (38646 violations; 36.4 GB) by the out-of-memory killer beside two Yosys runs of 9 GB; no database
chunk_list_top_synth,rcm_top,synthesis,,,,,,27436.6,db0fd28,crossbar queues of 7 entries; 162867 cells 58066 flops; top's own paths +141.9 ps without wires; worst -628.7 ps is reg_wdata into the interface stand-in of rcm_port
chunk_list_top_place,rcm_top,detailed placement,-62.9,-51285.9,,,,,34e2782,mode flow on the placed partition's views; 78% of the core; slice queue fill -61.2 ring output -61.8 stage hop -50.5 data7_line -51.0; scan budgets of 40 top chains (SDC fixed in 238df20)
go_first_port_synth,rcm_port,synthesis,,,,,,15368.8,6891004,drain with GOs ahead of snoops (2b746a5); 121201 cells; 16257 flops
go_first_port_place,rcm_port,detailed placement,-116.1,-141364.6,11.4,,,18289.2,6891004,PORT_THREADS=8; 128973 cells; worst xbar_credit_any into the queue read row (28 levels) and the table read into ahead (20 levels); fast hold -8.0
go_first_port_cts,rcm_port,clock tree,-143.4,-342104.7,-12.8,,,19549.0,6891004,140191 cells; worst data_ready into the line output gate enable (2 levels); fast hold -23.8; clk skew 320.1 ps
go_first_port_grt,rcm_port,global route,-176.1,-503079.9,-8.6,6892,,,6891004,M3 4306 M5 2449 M4 116; fast hold -14.7; worst u_credit.at_least into the bank write queue slots (19 levels); hot spots over the queue link table rows and the queue state
go_first_port_route,rcm_port,detailed route,-213.3,-674221.8,-15.7,,12175,,6891004,four rounds 88615 37001 33738 12175 in 2 h 51 min on 11 threads; peak 47.5 GB; GDS and hand-off views written; sign-off slack func SS -213.3 on 8265 endpoints and hold FF -17.7; 111 slew misses at SS
grt_rounds_port_grt,rcm_port,global route,-174.9,-525726.9,-19.8,0,,,6891004,tree of go_first_port_cts; PORT_GRT_ROUNDS 30; overflow 0 after four rip-up rounds (first pass as go_first_port_grt); fast hold -22.1; wire length 1705301 um; 21 min on 4 threads
grt_rounds_port_route,rcm_port,detailed route,,,,0,1611,,6891004,from grt_rounds_port_grt; four rounds 77368 23823 22453 1611 in 3 h 12 min on 10 threads; peak 44.6 GB; fill final GDS and hand-off views written; no sign-off check on it yet
park_port_synth,rcm_port,synthesis,,,,,,15428.6,6d4845f,parked snoop queues and the plain round robin; 122017 cells; 16257 flops
park_port_place,rcm_port,detailed placement,-129.6,-100255.8,11.9,,,18344.9,6d4845f,PORT_THREADS=8; 129569 cells; worst xbar_credit_any into the queue read row (30 levels)
park_port_cts,rcm_port,clock tree,-150.9,-284460.8,-35.7,,,19595.3,6d4845f,140786 cells; worst data_ready into the line output gate enable (2 levels); fast hold -41.2; setup skew 313.9 ps; 6920 hold buffers
park_port_grt,rcm_port,global route,-154.5,-420865.5,-39.3,0,,,6d4845f,overflow 0 on the first pass in 2 min 24 s; fast hold -44.5; worst succ into pick_queue (14 levels); wire length 1654016 um
park_top_grt,rcm_top,global route,-430.2,,-274.6,12021,,,bac73bd,clk group; top of 4_1_cts (603433b netlist on the 6891004 first-pass views); TOP_GRT_ITERATIONS 12; M4 5694 M6 3305 M2 2897; ring hop nets on M4 to M7; stage hop -131.4 ring out -173.7; scan_en bound -2833.5; 1 h 17 min
park_top_grt_rings_free,rcm_top,global route,-381.7,,-184.2,7150,,,bac73bd,as park_top_grt with TOP_GRT_RING_LAYERS=0; M2 3023 M6 2533 M4 1570; stage hop -168.9 ring out -241.1 ring in -55.5; scan_en bound -2859.7; 1 h 19 min
park_port_route,rcm_port,detailed route,-210.1,-586250.1,-40.2,,1471,19595.3,6d4845f,from park_port_grt; four rounds 74411 22069 20143 1471 in 2 h 30 min on 10 threads; peak 46.3 GB; fast hold -40.6; eol keep-out 794 spacing 256 shorts 235; fill final GDS and hand-off views written; no sign-off check on it yet
park_port_signoff,rcm_port,sign-off,-210.1,-589700,-40.6,,1422,19595.3,6d4845f,partial runs --only logic layout timing gatesim and --only decks; hold SS -40.2 TT -34.2; output setup -70.1; 142 traced shorts; 13 deck markers in 92 of 459 windows; 164 slew misses at SS; size open at 105542 cells
park_port_eco_repair,rcm_port,post-route repair,-200.8,-583400,-13.3,,,19829.5,a55e2be,eco_place on the route of 6d4845f; 124 slew buffers and 2200 delay cells; 27 hold endpoints left; 4602 nets unrouted; its route stopped at 45 GB and not run
relay_columns_v1_place,rcm_top,detailed placement,-1592.9,-321731.5,,,,386862,ed8758b,variant 1 of runs/rcm_top_relay_columns.rst; relay columns out of other slice groups; views of the routed partition of 6d4845f; core reset copy 0 legalized 890 um from its inverter; slice internal -364.1
relay_columns_v4_place,rcm_top,detailed placement,-550.9,,,,,,ed8758b,variant 4; copies at their ports' inputs and slice groups; copy 1 into a relay register of port 1 to slice 2; slice internal -173.3
relay_columns_v5_place,rcm_top,detailed placement,-444.2,-135697.2,,18064,,386782,ed8758b,variant 5 (runs/rcm_top_relay_columns.patch); copies mid-die; u_port0/rst_n; first-pass global route overflow 18064 against 19884 for relay_columns_reference_place; not kept
relay_columns_reference_place,rcm_top,detailed placement,-56.8,-38141.1,,19884,,386879,65d9faf,flow without the relay change on the views of the routed partition of 6d4845f (build rcm_top); first-pass global route overflow 19884 (13655 horizontal 6229 vertical)
relay_columns_reference_cts,rcm_top,clock tree,-220.6,-245767.8,-136.4,,,,65d9faf,tree and repair of relay_columns_reference_place (build rcm_top) on the views of the routed partition of 6d4845f; TOP_THREADS 12; clk skew 342.1 ps (1031.2 to 1373.3); flow mode; the earlier tree on the 6891004 views read -214.8 and hold -93.7
reference_grt_12,rcm_top,global route,,,-170.1,14342,,,e46f4df,relay_columns_reference_cts (build rcm_top) with 12 rip-up rounds on the views of the routed partition of 6d4845f; 8 threads 1 h 9 min; 8690 horizontal over slice group 1 north and the crossbar rows; scan_en bound -2837.1 not timed by sign-off
snoop_turn_port_place,rcm_port,detailed placement,-245.2,-778901.9,-9.8,,,18503.6,e63e84a,bounded read take; 8 threads; -910.9 before repair at the queue read row (old -787.9); after repair the worst paths run from u_credit.at_least into the bank free lists; 16276 flops
snoop_turn_port_grt,rcm_port,global route,-334.9,-1362028.0,-73.2,0,,,e63e84a,tree and 30-round global route of snoop_turn_port_place (0 overflow); worst u_drain.priority_mask into u_queues.other_row (25 levels); tree stage -249.6 and hold -70.1; superseded by f6cd078
snoop_turn_f6_port_place,rcm_port,detailed placement,-150.2,-406618.7,-7.2,,,18373.0,f6cd078,hand-back from registers; 12 threads; worst u_drain.xbar_credit_any into u_queues.other_entry_row (27 levels)
snoop_turn_f6_port_cts,rcm_port,clock tree,-169.4,-592697.3,-37.2,,,,f6cd078,tree and repair of snoop_turn_f6_port_place
snoop_turn_f6_port_grt,rcm_port,global route,-228.5,-875667.9,-76.7,0,,19619.4,f6cd078,0 after 7 rip-up rounds; worst u_credit.at_least into u_line_list.list_entry (17 levels) with launch clock 545.4 ps against capture 474.9 ps; M3 62.7% M2 56.7%; not detail-routed (runs/rcm_port_snoop_turn_congestion.png)
snoop_turn_f6_port_route,rcm_port,detailed route,,,,,76346,,f6cd078,from snoop_turn_f6_port_grt; 14 threads; first round 22 min 41 s peak 46.7 GB; stopped 37 min into the second round for lack of time
bounded_take_port_grt,rcm_port,global route,-228.5,-875667.9,-76.7,0,,19619.4,f6cd078,rebuilt from an empty build folder with the flow of 27f2fba; every figure equal to snoop_turn_f6_port_grt; synthesis to global route 1 h 33 min on 12 threads
bounded_take_port_route,rcm_port,detailed route,,,,,22130,,f6cd078,from bounded_take_port_grt; twelve rounds allowed on 12 threads; 76346 after round 1 (60 min peak 46.0 GB) and 22130 after round 2 (1 h 31 min peak 47.8 GB); stopped at 30% of round 3 (21173)
