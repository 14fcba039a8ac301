# CLOCK PIN TRANSITION
# The transition in ps that the tile's clock tree gives the partition's clock
# pin at each corner.
set view_clock_transition {slow 23 typical 18 fast 17}
