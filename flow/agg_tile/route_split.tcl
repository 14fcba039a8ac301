source $::env(PROJECT_ROOT)/flow/open.tcl
set_thread_count $::env(NUM_CORES)

# DETAILED ROUTE IN TWO STAGES
# The tile's detailed route takes hours, and each stage of it saves its
# database, so that a run stopped between them goes on from the saved wires.
# The first stage routes every net on the global route's guides (on the
# database of flow/agg_tile/trim.tcl) and stops
# after the router's iteration ROUTE_END_ITERATION; the second reads those
# wires and repairs what they break. With existing wires the router keeps
# them and starts its search and repair from them. Neither stage needs
# timing, so neither reads a library or the SDC.
set part $::env(ROUTE_PART)
if {$part eq "first"} {
  read_db $::env(BUILD_DIR)/9_trim.odb
  detailed_route -output_drc $::env(BUILD_DIR)/10_route_first_drc.rpt \
    -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
  puts "detailed route, first stage: [drt::detailed_route_num_drvs] violations after iteration $::env(ROUTE_END_ITERATION)"
  save_stage 10_route_first.odb
} elseif {$part eq "rest"} {
  read_db $::env(BUILD_DIR)/10_route_first.odb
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
} else {
  error "ROUTE_PART is first or rest, not $part"
}
