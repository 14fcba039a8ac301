source $::env(PROJECT_ROOT)/flow/open.tcl

# ONE CORNER
# Each timing view is written in a session of its own. With several corners
# loaded, the fast view takes the slow clock-to-output and hides hold misses
# at the tile.
set corner $::env(VIEW_CORNER)
set kit [dict get {slow WC typical TC fast BC} $corner]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(${kit}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/final.odb

# CONSTRAINTS
# The model's arcs must start at the clock pin itself. A driving cell on the
# clock port would add its delay, about 25 ps, to every arc, so the SDC's
# driving cells are not applied here.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/final.spef

# VIEWS
set views $::env(BUILD_DIR)/views
file mkdir $views
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
