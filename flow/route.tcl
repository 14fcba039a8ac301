source $::env(PROJECT_ROOT)/flow/open.tcl
set_thread_count $::env(NUM_CORES)
set step $::env(ROUTE_STEP)
set input [dict get {global 8_cts.odb detailed 9_global_route.odb} $step]
# A level that routes globally in stages of its own before the repairs (the
# tile, flow/agg_tile/branch.tcl) names their database in GLOBAL_ROUTE_INPUT,
# whose guides then stand for the first route.
if {$step eq "global" && [info exists ::env(GLOBAL_ROUTE_INPUT)]} {
  set input $::env(GLOBAL_ROUTE_INPUT)
}

# CORNERS AND MODES
# With REPAIR_MODES set, global routing times every sign-off mode named there
# at every corner, each pair a scene of its own, because the flow's own mode
# can leave a mode's hold paths untimed. The tile's own mode takes clk_core
# and clk_fabric as asynchronous, and in shift both run on the scan clock.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set modes {}
if {$step eq "global" && [info exists ::env(REPAIR_MODES)]} {
  set modes $::env(REPAIR_MODES)
}
if {[llength $modes]} {
  set corners $::env(CORNERS)
  if {[info exists ::env(TYPICAL_LIB_FILES)]} {
    lappend corners typical
  }
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty $lib
    }
  }
  foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
  }
} else {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}
read_db $::env(BUILD_DIR)/$input
set ::clock_tree_built 1
if {[llength $modes]} {
  # Each mode reads the SDC as sign-off does, under SIGNOFF_MODE. set_mode
  # selects an existing mode only on its first call, so a scene of the mode
  # selects it here. The port budgets' helper keeps one record of reference
  # pins for the session, which is emptied for each mode, because a port has
  # its own input delay in every mode. The helper also looks up the clocks of
  # the modes already read by name, so a mode with fewer clocks comes first.
  foreach mode $modes {
    set ::env(SIGNOFF_MODE) $mode
    if {[namespace exists ::clock_arrival]} {
      set ::clock_arrival::referenced {}
    }
    sta::set_cmd_scene [sta::find_scene ${mode}_[lindex $corners 0]]
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
  }
  unset ::env(SIGNOFF_MODE)
} else {
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

proc report_scenes {stage {channel stdout}} {
  foreach scene [get_scenes] {
    puts $channel [format "%s: %s setup slack %.1f ps, hold slack %.1f ps" $stage $scene \
      [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
}

if {$step eq "global"} {
  source $::env(PROJECT_ROOT)/flow/reroute.tcl

  # GLOBAL ROUTE
  # Signals take MIN_ROUTING_LAYER to MAX_ROUTING_LAYER, and clock nets that
  # drive only tree cells MIN_CLK_ROUTING_LAYER up (the platform's
  # fastroute.tcl): M2 to M6 and M4 to M6 in the partition, M2 to M7 and M4
  # to M7 in the tile. Without -allow_congestion the router stops on any
  # overflow that it cannot resolve.
  set congestion $::env(BUILD_DIR)/9_congestion.rpt
  if {[info exists ::env(GLOBAL_ROUTE_INPUT)]} {
    puts "global route: the guides of $input"
  } else {
    pin_access
    global_route -congestion_iterations 30 -congestion_report_file $congestion -verbose
  }
  estimate_parasitics -global_routing
  report_scenes "before repair"
  report_tns -max

  # REPAIR ON ROUTED WIRES
  # The slew and capacitance margins cover the step to extracted wires, on
  # which the long scan_en tree would otherwise end over the slew limit.
  repair_design -slew_margin 25 -cap_margin 20 -verbose
  global_route -start_incremental
  detailed_placement
  end_incremental_route $congestion 9_global_route
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  global_route -start_incremental
  detailed_placement
  end_incremental_route $congestion 9_global_route

  # FAR LOADS ON THE LAST GUIDES
  # With FAR_LOAD_SLEW set, wide nets whose far loads the wire slows are
  # split (flow/far_loads.tcl), after the hold repair, whose buffers they
  # only lengthen.
  if {[info exists ::env(FAR_LOAD_SLEW)]} {
    source $::env(PROJECT_ROOT)/flow/far_loads.tcl
    estimate_parasitics -global_routing
    global_route -start_incremental
    split_far_loads $::env(FAR_LOAD_SLEW) fast 1
    detailed_placement
    end_incremental_route $congestion 9_global_route
    estimate_parasitics -global_routing
    puts "far-load nets left: [llength [far_load_nets $::env(FAR_LOAD_SLEW) fast]]"
  }
  check_placement -verbose
  global_connect

  # REPORT
  estimate_parasitics -global_routing
  report_scenes "after repair"
  set report $::env(BUILD_DIR)/9_global_route.rpt
  set setup [sta::worst_slack -max]
  set summary [format "setup slack %.1f ps, hold slack %.1f ps, setup tns %.1f ps" \
    $setup [sta::worst_slack -min] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $summary
  report_design_area
  set slow [get_scenes *slow]
  set fast [get_scenes *fast]
  report_checks -path_delay max -scenes $slow -group_path_count 30 -unique_paths_to_endpoint \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
  report_clock_skew -setup -scenes $slow >> $report
  report_clock_skew -hold -scenes $fast >> $report
  set channel [open $report a]
  report_scenes "after repair" $channel
  puts $channel $summary
  close $channel

  # JUDGEMENT
  # Detailed routing starts only near timing closure, since it recovers some
  # tens of picoseconds at most and repair on routed wires is slow.
  if {$setup < -60} {
    save_stage 9_global_route_failed.odb
    error "setup slack at global route is $setup ps: read $report before detailed routing"
  }
  save_stage 9_global_route.odb
} else {
  # DETAILED ROUTE
  # The layers are the global router's, M2 to M6.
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
}
