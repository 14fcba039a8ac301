# Planted fault for scripts/scan_shift --bad: the first scan input in the netlist is tied low.
0,/\.SI(/s/\.SI([^)]*)/.SI(1'b0)/
