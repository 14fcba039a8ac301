source $::env(PROJECT_ROOT)/flow/open.tcl
open_stage 6_scan.odb

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# HELD INPUTS
# The tree stage buffers no input port held by case analysis in the flow's
# own mode, so test_mode would cross the tile unbuffered. Such a port with
# more than one load takes a buffer at its pin here, and a port with one load
# keeps its net, which leaves the signed-off partition as it is.
# insert_buffer is given the new names, since it crashes naming them itself.
set block [ord::get_db_block]
set held {}
foreach port [all_inputs -no_clocks] {
  set bterm [$block findBTerm [get_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
    continue
  }
  set loads [get_pins -of_objects [get_nets [$net getName]]]
  if {[sta::pin_sim_logic_value [lindex $loads 0]] ni {0 1}} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [$net getName] -location $location \
    -buffer_name [$net getName]_buffer -net_name [$net getName]_buffered
  dict set held [get_name $port] [sta::pin_sim_logic_value [lindex $loads 0]]
  puts "input [get_name $port] held at [dict get $held [get_name $port]] takes a buffer"
}

# REPAIR
# Tie cells are split per load only now, so that each lands beside its load.
foreach variable {TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT} {
  lassign $::env($variable) cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
}
estimate_parasitics -placement

# Repair leaves a net held by case analysis as it is, so the held inputs are
# freed while it runs, since the buffer alone cannot drive test_mode's loads
# within the slew limit.
dict for {name value} $held {
  unset_case_analysis [get_ports $name]
}
repair_design -slew_margin 20 -cap_margin 20
dict for {name value} $held {
  set_case_analysis $value [get_ports $name]
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# REPORT
estimate_parasitics -placement
set report $::env(BUILD_DIR)/7_place.rpt
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_worst_slack -max >> $report
report_tns >> $report
report_design_area >> $report

save_stage 7_place.odb
