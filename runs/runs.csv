run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,notes
rcm_port_ctx8,rcm_port,global placement,,,,,,18528.7,2c5d927,SRC_CTX 8; 157018 cells; GPL-0301 at 190.9% in the old 105.9 x 159.8 um core
rcm_port_ctx4_speed,rcm_port,synthesis,-280.4,-61014,,,,15832.2,2c5d927,SRC_CTX 4 ABC speed script; 133277 cells; slack without wires; chosen
rcm_port_ctx4_area,rcm_port,synthesis,-400.0,-969805,,,,15100.2,2c5d927,SRC_CTX 4 ABC_AREA 1; 126291 cells; slack without wires
rcm_port_gpl_timing,rcm_port,global placement,,,,,,,2c5d927,timing-driven placement stopped in its first timing pass after 13 min
rcm_port_repair_nofanout,rcm_port,repair,-1083.0,,,,,,2c5d927,no fanout limit; scan enable 2141 ps late after repair_design; stopped in repair_timing
rcm_port_fence,rcm_port,repair,-1151.2,,,,,,2c5d927,link table fenced between the header banks; congestion 2.53 against 1.43; stopped in repair_timing
rcm_port_place,rcm_port,detailed placement,-787.6,-4982471,-8.5,0.0995,,19879.2,2c5d927,943 ps slow corner ideal clocks; hold at fast; overflow is the placer's; routing congestion estimate 1.43
