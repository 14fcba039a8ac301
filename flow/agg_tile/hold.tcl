source $::env(PROJECT_ROOT)/flow/open.tcl
set_thread_count $::env(NUM_CORES)

# CORNERS AND MODES
# Every sign-off mode named in REPAIR_MODES at every corner, as the global
# route repaired them.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corners [concat $::env(CORNERS) typical]
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
}
foreach mode $::env(REPAIR_MODES) {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
  }
}
read_db $::env(BUILD_DIR)/9_global_route_repaired.odb
set ::clock_tree_built 1
foreach mode $::env(REPAIR_MODES) {
  set ::env(SIGNOFF_MODE) $mode
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }
  sta::set_cmd_scene [sta::find_scene ${mode}_[lindex $corners 0]]
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
unset ::env(SIGNOFF_MODE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(PROJECT_ROOT)/flow/reroute.tcl
estimate_parasitics -global_routing
puts [format "before: setup slack %.1f ps, hold slack %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# The placer's grid is built by a first legalization, which moves nothing
# here. insert_buffer legalizes each new cell on it and crashes without it.
global_route -start_incremental
detailed_placement

# SLEW ON THE LAST GUIDES
# Hold repair and a full route after an overflow come after the global
# route's repair of slew and capacitance, and leave pins over the slew limit
# on the last guides, so slew and capacitance are repaired again here with the
# same margins. repair_design leaves alone a net that case analysis holds
# constant, and test_mode, with the clock gates' test enable behind it, is
# constant in every mode, as is scan_en outside shift; sign-off still holds
# their pins to the limit. Their case analysis is lifted for the repair and
# set again to the values that the constraints gave each mode.
set case_ports {test_mode scan_en}
set case_values {}
foreach mode $::env(REPAIR_MODES) {
  sta::set_cmd_scene [sta::find_scene ${mode}_[lindex $corners 0]]
  foreach port $case_ports {
    set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
    if {$value in {0 1}} {
      lappend case_values $mode $port $value
      unset_case_analysis [get_ports $port]
    }
  }
}
repair_design -slew_margin 25 -cap_margin 20 -verbose

# SLEW AT FAR LOADS
# repair_design judges a net's slew at its driver, and the estimate reads a
# wide net's far loads light: 89 gather-queue loads behind one BUFx10 read
# 213 ps on the estimate and 329 ps after routing at FF, against 15 ps at the
# driver. At FF, where the wire sets such slews, a net with a load at 180 ps or
# more is split by location into groups of at most 24 loads, each behind a
# buffer at the group's centre. A group of fewer than four loads has its
# buffer halfway from the driver instead, to halve a long wire. The split is
# made again after the last incremental route.
proc split_loads {loads} {
  if {[llength $loads] <= 24} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] [split_loads [lrange $sorted $half end]]]
}

proc pin_name {iterm} {
  return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc far_load_nets {limit corner} {
  foreach mode $::env(REPAIR_MODES) {
    sta::set_cmd_scene [sta::find_scene ${mode}_$corner]
    set_max_transition $limit [current_design]
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes [get_scenes *_$corner]
  set report [sta::redirect_string_end]
  foreach mode $::env(REPAIR_MODES) {
    sta::set_cmd_scene [sta::find_scene ${mode}_$corner]
    set_max_transition 320 [current_design]
  }
  set nets {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  return $nets
}

proc split_far_loads {pass} {
  set split 0
  foreach net [far_load_nets 180 fast] {
    set loads {}
    set driver {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {[$iterm isInputSignal]} {
        lappend loads [list [pin_name $iterm] $x $y]
      } elseif {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      }
    }
    set groups [split_loads $loads]
    puts "[$net getName]: [llength $loads] loads in [llength $groups] groups"
    foreach group $groups {
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
      if {[llength $group] < 4 && [llength $driver]} {
        set x [expr {($x + [lindex $driver 0]) / 2}]
        set y [expr {($y + [lindex $driver 1]) / 2}]
      }
      set tag far_load_${pass}_[incr split]
      insert_buffer -load_pins [get_pins [lmap load $group {lindex $load 0}]] -buffer_cell BUFx4_ASAP7_75t_R \
        -location [list [microns $x] [microns $y]] -buffer_name ${tag}_buffer -net_name ${tag}_net
    }
  }
  puts "buffers on far loads, pass $pass: $split"
  puts "far-load nets left: [llength [far_load_nets 180 fast]]"
}

split_far_loads 1
foreach {mode port value} $case_values {
  sta::set_cmd_scene [sta::find_scene ${mode}_[lindex $corners 0]]
  set_case_analysis $value [get_ports $port]
}
puts "case analysis set again: $case_values"
report_check_types -max_slew -max_capacitance -violators

# HOLD THAT REPAIR LEFT
# repair_timing leaves a hold endpoint whose driver also feeds a path with
# little setup slack, although the endpoint's own path has slack to spare (a
# scan input behind a late gated branch, for example). Each endpoint still
# under the margin takes buffers on its own pin, about 12 ps each at FF, while
# its own setup slack allows. The paths are read in full before any other
# query, since a new timing update frees them.
#
# A path launched inside a partition takes VIEW_HOLD_MARGIN more. The
# partition's timing view holds one clock-to-output value for each arc, that
# of the late analysis, which at FF lies about 9 ps above the early path that
# hold depends on, so hold read on the view is that much optimistic.
set picoseconds [sta::time_sta_ui 1e-12]
set margin $::env(HOLD_SLACK_MARGIN)
set view_margin $::env(VIEW_HOLD_MARGIN)
set found {}
foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 4000 -endpoint_path_count 1 \
    -slack_max [expr {($margin + $view_margin) * $picoseconds}]] {
  set pin [$path_end pin]
  if {[sta::sta_to_db_pin $pin] eq "NULL"} {
    continue
  }
  set start_pin [sta::sta_to_db_pin [get_property $path_end startpoint]]
  set target $margin
  if {$start_pin ne "NULL" && [[[$start_pin getInst] getMaster] isBlock]} {
    set target [expr {$margin + $view_margin}]
  }
  set slack [expr {[sta::time_sta_ui [$path_end slack]] / $picoseconds}]
  if {$slack < $target} {
    lappend found [get_full_name $pin] $slack $target
  }
}

set added 0
foreach {name hold target} $found {
  set setup [expr {[get_property [get_pins $name] slack_max] / $picoseconds}]
  set count [expr {int(ceil(($target - $hold) / 12.0))}]
  if {($setup - 100) / 40.0 < $count} {
    set count [expr {max(0, int(($setup - 100) / 40.0))}]
  }
  for {set step 0} {$step < $count} {incr step} {
    set tag hold_pin_[incr added]
    insert_buffer -load_pins [get_pins $name] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name ${tag}_buffer -net_name ${tag}_net
  }
  puts [format "%s: hold %.1f ps (target %.1f), setup %.1f ps, %d buffers" $name $hold $target $setup $count]
}
puts "buffers on hold endpoints that repair left: $added"

# SETUP AFTER HOLD
# The global route's last incremental route follows its hold repair and can
# take setup well below the margin, so setup is repaired once more here.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
detailed_placement
end_incremental_route $::env(BUILD_DIR)/9_congestion.rpt 9_hold

# FAR LOADS ON THE LAST GUIDES
estimate_parasitics -global_routing
global_route -start_incremental
split_far_loads 2
detailed_placement
end_incremental_route $::env(BUILD_DIR)/9_congestion.rpt 9_hold
check_placement -verbose
global_connect

# REPORT
estimate_parasitics -global_routing
set report $::env(BUILD_DIR)/9_global_route.rpt
set channel [open $report a]
foreach scene [get_scenes] {
  set line [format "after the pin buffers and setup repair: %s setup slack %.1f ps, hold slack %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  puts $line
  puts $channel $line
}
close $channel
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report

# JUDGEMENT
# The global-route stage's judgement of setup is made here, after this step,
# since its setup repair recovers most of what the shared stage reads.
set setup [sta::worst_slack -max]
if {$setup < -60} {
  save_stage 9_global_route_failed.odb
  error "setup slack after the tile's own step is $setup ps: read $report before detailed routing"
}
save_stage 9_global_route.odb
