source $::env(PROJECT_ROOT)/flow/open.tcl
set_thread_count $::env(NUM_CORES)

# TRIM ECO ON THE ROUTED TILE
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set stem [file rootname $output]

# CORNERS AND MODES
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corners $::env(CORNERS)
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
}
# The SPEF is written beforehand by eco.tcl in a session of its own
# (ECO_STEP=extract, ECO_OUTPUT=10_trim.odb), because extraction here would
# drop the router's patches from the wires that stand.
set spef $::env(BUILD_DIR)/${stem}_before.spef
if {![file exists $spef]} {
  error "trim: no SPEF $spef; run eco.tcl with ECO_STEP=extract first"
}
foreach mode $::env(REPAIR_MODES) {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
  }
}
read_db $::env(BUILD_DIR)/$input
set block [ord::get_db_block]

# NAMES
# The input was saved by eco.tcl after its renaming, so its names are the
# SPEF's. A name that the renaming would change means another input.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "trim: the net [$net getName] shares its name with an instance; the input was not renamed"
  }
}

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
foreach scene [get_scenes] {
  read_spef -corner $scene $spef
}

proc slacks {label} {
  set lines {}
  foreach scene [get_scenes] {
    lappend lines [format "%s: %s setup slack %.1f ps, hold slack %.1f ps" $label $scene \
      [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
  puts [join $lines \n]
  return $lines
}
set margin $::env(ECO_HOLD_MARGIN)
set setup_target $::env(ECO_SETUP_TARGET)
set report_lines [slacks "before the trim"]
set count_before [llength [$block getInsts]]

# LOCKED CELLS
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

# 1. SETUP
# No gate cloning, since a SPEF reader splits the clones' names at the slash
# that they carry.
repair_timing -setup -setup_margin $setup_target -skip_gate_cloning -verbose
detailed_placement
lappend report_lines {*}[slacks "after setup repair"]

# 2. SLEW
# The nets with a pin over 85% of the limit are mended. A clone or split
# buffer loads the net that it is hung on, so each such net is judged again
# and mended in turn when crowded, for two more rounds at most.
source $::env(PROJECT_ROOT)/flow/agg_tile/rebuffer.tcl
set slews_before [sta::max_slew_violation_count]
set slow_nets [rebuffer::slow_nets [expr {0.85 * 320}] 320 $::env(REPAIR_MODES) [lindex $corners 0]]

# The net that a mend hangs new cells on: the driver's input net for a
# cloned buffer, else the net itself.
proc hung_net {net_name} {
  set net [rebuffer::find_net $net_name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[rebuffer::is_buffer $inst]} {
        set input [[rebuffer::input_iterm $inst] getNet]
        return [expr {$input eq "NULL" ? "" : [$input getName]}]
      }
      return [$net getName]
    }
  }
  return ""
}

# Crowded: more loads than the leaf fanout, or loads over more than twice the
# split span. Judged by placement, since a new net has no extracted wire.
proc crowded {net_name} {
  set net [rebuffer::find_net $net_name]
  if {$net eq "NULL"} {
    return 0
  }
  set loads [rebuffer::loads $net]
  if {[llength $loads] > $rebuffer::leaf_fanout} {
    return 1
  }
  set pins [rebuffer::points [$net getITerms]]
  if {[llength $pins] < 3} {
    return 0
  }
  lassign [rebuffer::span $pins] width height
  return [expr {$width + $height > 2 * $rebuffer::split_span}]
}

set mended 0
set work $slow_nets
for {set round 1} {$round <= 3 && [llength $work]} {incr round} {
  set hung {}
  foreach net_name $work {
    set target [hung_net $net_name]
    set result [rebuffer::mend $net_name]
    puts "trim: round $round: $net_name: $result"
    incr mended
    if {$target ne "" && ([string match {cloned*} $result] || [string match {split*} $result])} {
      dict set hung $target 1
    }
  }
  set work {}
  if {$round < 3} {
    foreach net_name [dict keys $hung] {
      if {[crowded $net_name]} {
        lappend work $net_name
      }
    }
    puts "trim: round $round: [dict size $hung] nets with new cells hung on them, [llength $work] crowded"
  }
}
foreach name $rebuffer::resized {
  [rebuffer::find_inst $name] setPlacementStatus PLACED
}
set slews_after [sta::max_slew_violation_count]
lappend report_lines "rebuffering: $mended mends, [llength $rebuffer::inserted] buffers added,\
  [llength $rebuffer::resized] drivers enlarged; pins over the slew limit, new nets without wires: $slews_before before, $slews_after after"
puts [lindex $report_lines end]

# 3. HOLD
repair_timing -hold -hold_margin $margin -verbose
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose
lappend report_lines {*}[slacks "after repair"]
global_route -end_incremental
global_connect

# 4. ROUTE
# Every signal wire goes and the tile is routed again from its guides, as in
# eco.tcl, where an incremental route is no cheaper.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
set summary "trim: [expr {[llength [$block getInsts]] - $count_before}] cells more than before, $cleared nets routed again"
puts $summary
lappend report_lines $summary
detailed_route -output_drc $::env(BUILD_DIR)/${stem}_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $::env(BUILD_DIR)/${stem}_antenna.rpt]
lappend report_lines "trim detailed route: $violations violations, $antennas antenna nets"
puts [lindex $report_lines end]
if {$violations || $antennas} {
  save_stage ${stem}_failed.odb
  error "the trim's detailed route left $violations violations and $antennas antenna nets"
}
save_stage $output

# REPORT
catch {define_process_corner -ext_model_index 0 X}
extract_parasitics -ext_model_file $::env(RCX_RULES)
set routed_spef $::env(BUILD_DIR)/${stem}_after.spef
write_spef $routed_spef
foreach scene [get_scenes] {
  read_spef -corner $scene $routed_spef
}
lappend report_lines {*}[slacks "after the trim"]
lappend report_lines "slew violations over all scenes after the trim: [sta::max_slew_violation_count]"
set report $::env(BUILD_DIR)/${stem}.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
set channel [open $report a]
puts $channel [join $report_lines \n]
close $channel
file delete $spef $routed_spef
exit
