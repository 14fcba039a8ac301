source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/pins.tcl
open_stage 3_macros.odb

# SOUTH EDGE
# Every port leaves the south edge, west to east in the spine's order, so that
# each net drops straight down to its spine port.
set order [ports_matching {
  fill_* cmd_* xbar_out_*
  bist_* scan_in* scan_out* test_mode scan_en clk_core rst_core_n
  xbar_in_* row_* part_in_* part_out_* res_*
}]
set all [llength [[ord::get_db_block] getBTerms]]
if {[llength $order] != $all} {
  error "pin order names [llength $order] of $all ports"
}
set die [[ord::get_db_block] getDieArea]
place_row $order bottom M5 [microns [$die xMin]] [microns [$die xMax]]

save_stage 4_pins.odb
