# the first scan input in the netlist is cut from its chain and tied low
0,/\.SI\([^)]*\)/s//.SI(1'b0)/
