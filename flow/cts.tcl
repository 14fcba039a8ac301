source $::env(PROJECT_ROOT)/flow/open.tcl
set_thread_count $::env(NUM_CORES)

# CORNERS
# Setup is repaired at the slow corner and hold at the fast one, so both stay
# loaded. The SRAMs have one typical view, which serves both.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(BUILD_DIR)/7_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# SRAM CLOCKS
# The tree builder gives macros a tree of their own, clocked well ahead of the
# flops. The SRAM clock pins leave the clock net here and are hung on the
# register tree once it is built.
set clock_net [[$block findBTerm clk_core] getNet]
set srams [insts_of_master fakeram*]
foreach sram $srams {
  [$sram findITerm clk] disconnect
}
set free_flops {}
foreach iterm [$clock_net getITerms] {
  if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    lappend free_flops [$iterm getInst]
  }
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own. It also gives hold
# repair a net to lengthen, since the repair never buffers a port's own net.
buffer_ports -inputs -outputs
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# TREE
# The platform estimates clock wires at 51 ohm/um, where M5 has 19.
set_wire_rc -clock -layer M5
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set_propagated_clock [all_clocks]

# Each SRAM takes a buffer of the leaf type, fed from the net that feeds the
# leaf buffer of the nearest free-running flop, so that its 25 fF clock pin
# loads no leaf net. It is then clocked somewhat after its own registers.
proc distance {inst x y} {
  set box [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}
foreach sram $srams {
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest [lindex [lsort -integer -index 0 [lmap flop $free_flops {list [distance $flop $x $y] $flop}]] 0 1]
  set leaf_driver [[[[$nearest findITerm CLK] getNet] getFirstOutput] getInst]
  set feed [[$leaf_driver findITerm A] getNet]
  $pin connect $feed
  # The new names hold no hierarchy divider, which the SPEF reader would split.
  set name [string map {/ _ \\ {} \[ _ \] _} [$sram getName]]
  insert_buffer -buffer_cell [[$leaf_driver getMaster] getName] -net [$feed getName] \
    -load_pins [list [get_pins [$sram getName]/clk]] -location [list [microns $x] [microns $y]] \
    -buffer_name ${name}_clock_buffer -net_name ${name}_clock
  puts "[$sram getName]: clocked through [[$leaf_driver getMaster] getName] from [$feed getName]"
}
estimate_parasitics -placement
detailed_placement

# PORT BUDGETS AFTER THE TREE
# The budgets count from the mean arrival at the registers, which exists only
# now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -scenes slow
puts [format "setup slack at slow %.1f ps, hold slack at fast %.1f ps" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
report_tns -max

# REPAIR
# Setup is repaired against the slow corner and hold against both, the fast
# one binding. The margins cover the difference to extracted parasitics.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect

# REPORT
estimate_parasitics -placement
set report $::env(BUILD_DIR)/8_cts.rpt
set summary [format "setup slack at slow %.1f ps, hold slack at fast %.1f ps, setup tns %.1f ps" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary
report_design_area
report_clock_skew -setup -scenes slow > $report
report_clock_skew -hold -scenes fast >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
set channel [open $report a]
puts $channel $summary
close $channel
report_design_area >> $report

save_stage 8_cts.odb
