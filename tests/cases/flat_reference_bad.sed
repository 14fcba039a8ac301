# Planted fault for scripts/flat_timing -sdc: the tile's ports count from at_mean_arrival over every register.
s/\[port_reference \([^]]*\)\]/[at_mean_arrival \1]/
