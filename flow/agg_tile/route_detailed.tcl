source $::env(PROJECT_ROOT)/flow/open.tcl
set_thread_count $::env(NUM_CORES)

# DETAILED ROUTE
# The tile's detailed route starts from the database of
# flow/agg_tile/trim.tcl. It needs no timing, so it reads no library and no
# SDC. The layers are the global router's, M2 to M6.
read_db $::env(BUILD_DIR)/9_trim.odb
detailed_route -output_drc $::env(BUILD_DIR)/10_route_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]

# ANTENNAS
# The kit's LEF carries no antenna rules, so the check finds nothing to
# repair on this platform.
set antennas [check_antennas -report_file $::env(BUILD_DIR)/10_antenna.rpt]
report_design_area
puts "detailed route: $violations violations, $antennas antenna nets"
if {$antennas} {
  save_stage 10_route_failed.odb
  error "$antennas nets break the antenna rules"
}
save_stage 10_route.odb
