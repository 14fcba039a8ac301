source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/pins.tcl
open_stage 3_macros.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set centre [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2}]

# SOUTH EDGE
# The router sits south: the AXI channels leave the middle of the south edge
# in its order, AW, W, B, AR then R, each bus least significant bit first.
# clk_core enters at the centre, in a gap between the two halves.
set south [read_pin_order south]
set clock [lsearch -exact $south clk_core]
if {$clock < 0} {
  error "clk_core is not in the south pin order"
}
set step $::env(AXI_PIN_STEP)
set gap $::env(CLOCK_PIN_GAP)
set west_half [lrange $south 0 $clock-1]
set east_half [lrange $south $clock+1 end]
set west_end [expr {$centre - $gap / 2}]
set east_start [expr {$centre + $gap / 2}]
place_row $west_half bottom M5 [expr {$west_end - [llength $west_half] * $step}] $west_end
place_row $east_half bottom M5 $east_start [expr {$east_start + [llength $east_half] * $step}]
place_row clk_core bottom M5 [expr {$centre - $step / 2}] [expr {$centre + $step / 2}]

# WEST EDGE
# AHB-Lite, the interrupt, the resets, clk_fabric and the test pins enter the
# spine from the west, below the first partition.
set west [read_pin_order west]
set core [$block getCoreArea]
set spine_top [expr {[microns [$core yMax]] - [microns [[[ord::get_db] findMaster agg_part] getHeight]]}]
place_row $west left M4 [microns [$core yMin]] $spine_top

set placed [expr {[llength $south] + [llength $west]}]
set all [llength [$block getBTerms]]
if {$placed != $all} {
  error "pins placed for $placed of $all ports"
}

save_stage 4_pins.odb
