source $::env(PROJECT_ROOT)/flow/open.tcl
set_thread_count $::env(NUM_CORES)

# TILE ECO ON THE ROUTED DATABASE
# Unlike the shared stage (flow/eco.tcl), every sign-off mode named in
# REPAIR_MODES is timed and repaired, as at the tile's global route. Only
# threshold-voltage swaps of the same footprint are made, so no pin moves
# and the routed wires stand.
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "10_route.odb"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "10_eco.odb"}]
set stem [file rootname $output]

# CORNERS AND MODES
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corners $::env(CORNERS)
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
}
set spef $::env(BUILD_DIR)/${stem}_before.spef
foreach mode $::env(REPAIR_MODES) {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
  }
}
read_db $::env(BUILD_DIR)/$input
set block [ord::get_db_block]

# NAMES
# Both sessions rename as finish does, so that the SPEF's names are the
# database's. A slash in a clone's name that is no hierarchy would otherwise
# leave the clone's nets without parasitics.
set hierarchy {}
foreach module_inst [$block getModInsts] {
  dict set hierarchy [$module_inst getHierarchicalName] 1
}
proc flat_name {name hierarchy} {
  set parts [regexp -all -inline {(?:[^/\\]|\\.)+} $name]
  set kept 0
  for {set count 1} {$count < [llength $parts]} {incr count} {
    if {[dict exists $hierarchy [join [lrange $parts 0 [expr {$count - 1}]] /]]} {
      set kept $count
    }
  }
  if {$kept == [llength $parts] - 1} {
    return $name
  }
  set head [join [lrange $parts 0 [expr {$kept - 1}]] /]
  set tail [join [lrange $parts $kept end] _]
  return [expr {$kept ? "$head/$tail" : $tail}]
}
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string first / $name] < 0} {
    continue
  }
  set new_name [flat_name $name $hierarchy]
  if {$new_name eq $name} {
    continue
  }
  if {[$block findInst $new_name] ne "NULL" || [$block findNet $new_name] ne "NULL"} {
    error "cannot rename $name to $new_name, which is taken"
  }
  $object rename $new_name
  puts "renamed $name to $new_name"
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
      error "cannot rename the net $name, which shares its name with an instance"
    }
  }
}

# EXTRACTED WIRES
# Extraction runs in a session of its own (ECO_STEP=extract), whose SPEF the
# repair session reads, because it rewrites every wire and drops the router's
# patches.
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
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

set picoseconds [sta::time_sta_ui 1e-12]
proc slacks {label} {
  set lines {}
  foreach scene [get_scenes] {
    lappend lines [format "%s: %s setup slack %.1f ps, hold slack %.1f ps" $label $scene \
      [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
  puts [join $lines \n]
  return $lines
}
proc slew_count {} {
  return [sta::max_slew_violation_count]
}
set margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(SETUP_SLACK_MARGIN)
set report_lines [slacks "before the ECO"]
lappend report_lines "slew violations over all scenes before the ECO: [slew_count]"

# FASTER THRESHOLD VOLTAGES
# Along each setup path under ECO_SETUP_TARGET, every driver is tried at the
# next faster voltage of the same footprint (RVT to LVT to SLVT), and a swap
# is kept where the endpoint gains and no pin of the cell loses hold below the
# hold margin, or setup below the target, from where it stood. Setup is
# repaired first and by swaps, because routed wires read it well below the
# global route's estimate and only a swap keeps the wires.
proc faster_cells {name} {
  set found {}
  foreach {from to} {_R {_L _SL} _L {_SL}} {
    if {[string match *$from $name]} {
      set base [string range $name 0 end-[string length $from]]
      foreach suffix $to {
        if {[llength [get_lib_cells -quiet */$base$suffix]]} {
          lappend found $base$suffix
        }
      }
      break
    }
  }
  return $found
}

proc pin_slacks {inst} {
  sta::find_requireds
  set slacks {}
  foreach pin [get_pins -of_objects $inst] {
    lappend slacks [get_property $pin slack_max] [get_property $pin slack_min]
  }
  return $slacks
}

proc swap_keeps_timing {before after hold_margin setup_margin} {
  foreach {setup hold} $before {new_setup new_hold} $after {
    if {$setup ne "" && $new_setup < min($setup, $setup_margin)} {
      return 0
    }
    if {$hold ne "" && $new_hold < min($hold, $hold_margin)} {
      return 0
    }
  }
  return 1
}

# One pass of swaps along the paths under a target. Path objects go stale at
# the first swap, so names are taken first. A swap is also undone where it
# adds a pin over the slew limit, since a slower cell drives its net more
# weakly and nothing after detailed route repairs slew.
proc swap_pass {check target choices hold_margin setup_margin tried_name swapped_name} {
  upvar $tried_name tried $swapped_name swapped
  set slews [slew_count]
  set slack [expr {$check eq "max" ? "slack_max" : "slack_min"}]
  set ends [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $target]
  set work {}
  foreach end $ends {
    set drivers {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend drivers [get_full_name $pin]
      }
    }
    lappend work [get_full_name [get_property $end endpoint]] $drivers
  }
  foreach {endpoint_name drivers} $work {
    set endpoint [get_pins -quiet $endpoint_name]
    if {![llength $endpoint]} {
      continue
    }
    foreach driver [expr {$check eq "max" ? [lreverse $drivers] : $drivers}] {
      set inst [get_cells -quiet -of_objects [get_pins $driver]]
      if {![llength $inst] || [dict exists $tried [get_full_name $inst]]} {
        continue
      }
      sta::find_requireds
      if {[get_property $endpoint $slack] >= $target} {
        break
      }
      dict set tried [get_full_name $inst] 1
      set master [get_property $inst ref_name]
      foreach cell [$choices $master] {
        set timing [pin_slacks $inst]
        sta::find_requireds
        set end_slack [get_property $endpoint $slack]
        replace_cell $inst [lindex [get_lib_cells */$cell] 0]
        sta::find_requireds
        if {[get_property $endpoint $slack] > $end_slack
            && [swap_keeps_timing $timing [pin_slacks $inst] $hold_margin $setup_margin]
            && [slew_count] <= $slews} {
          set master $cell
          set slews [slew_count]
          lappend swapped [get_full_name $inst]
        } else {
          replace_cell $inst [lindex [get_lib_cells */$master] 0]
          break
        }
      }
    }
  }
  return [llength $ends]
}

# CLOCK BALANCE
# The tree's own cells take threshold-voltage swaps first, until the spine's
# registers meet the insertion and spread targets at the slow corner in the
# functional mode (flow/agg_tile/clock_balance.tcl), since every later swap
# is judged against the clock it leaves.
source $::env(PROJECT_ROOT)/flow/agg_tile/clock_balance.tcl
lappend report_lines {*}[clock_balance func [lindex $corners 0] $::env(CLOCK_INSERTION_TARGET) \
  $::env(CLOCK_SPREAD_TARGET) $::env(ECO_SETUP_TARGET) $margin]
lappend report_lines {*}[slacks "after the clock balance"]

set setup_target $::env(ECO_SETUP_TARGET)
set sped {}
set tried [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set count [swap_pass max $setup_target faster_cells $margin $setup_target tried sped]
  puts "faster threshold voltage round $round: $count setup endpoints under $setup_target ps"
  if {!$count} {
    break
  }
}
sta::find_requireds
lappend report_lines {*}[slacks "after [llength $sped] faster threshold voltage swaps"]

# SLOWER THRESHOLD VOLTAGES
# As in the shared stage: along each hold path under the margin, every driver
# is tried at the next slower voltage of the same footprint, and a swap is kept
# where the endpoint gains and no pin of the cell loses setup below the setup
# margin or hold below the hold margin. Swaps move no pin and need no wire.
proc slower_cells {name} {
  set found {}
  foreach {from to} {_SL {_L _R} _L {_R}} {
    if {[string match *$from $name]} {
      set base [string range $name 0 end-[string length $from]]
      foreach suffix $to {
        if {[llength [get_lib_cells -quiet */$base$suffix]]} {
          lappend found $base$suffix
        }
      }
      break
    }
  }
  return $found
}

set swapped {}
set tried [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set count [swap_pass min $margin slower_cells $margin $setup_margin tried swapped]
  puts "threshold voltage round $round: $count hold endpoints under $margin ps"
  if {!$count} {
    break
  }
}
sta::find_requireds
lappend report_lines {*}[slacks "after [llength $swapped] slower threshold voltage swaps"]

# SAVE
lappend report_lines "slew violations over all scenes after the swaps: [slew_count]"
save_stage $output
set report $::env(BUILD_DIR)/${stem}.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
set channel [open $report a]
puts $channel [join $report_lines \n]
close $channel
file delete $spef
