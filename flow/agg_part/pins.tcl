source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/pins.tcl
open_stage 3_macros.odb

# SOUTH EDGE
# Every port leaves the south edge, west to east in the spine's order, so that
# each net drops straight down to its spine port.
set order [read_pin_order south]
set all [llength [[ord::get_db_block] getBTerms]]
if {[llength $order] != $all} {
  error "pin order names [llength $order] of $all ports"
}
set die [[ord::get_db_block] getDieArea]
place_row $order bottom M5 [microns [$die xMin]] [microns [$die xMax]]

save_stage 4_pins.odb
