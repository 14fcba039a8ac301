source $::env(PROJECT_ROOT)/flow/open.tcl
set_thread_count $::env(NUM_CORES)

# HOLD ECO ON THE ROUTED DATABASE
# Repair at global route sees estimated wires, and a few hold paths come out
# short once extracted. They are repaired by threshold-voltage swaps of one
# footprint only, so that no pin moves and the level is routed once.

# CORNERS
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(BUILD_DIR)/10_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set block [ord::get_db_block]

# NAMES
# A net that shares its name with an instance (the tile's trunk buffers)
# takes the suffix _net before extraction, as at finish, because the SPEF's
# name map mixes the two and hold is misread.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
      error "cannot rename the net $name, which shares its name with an instance"
    }
  }
}
define_process_corner -ext_model_index 0 X
set spef $::env(BUILD_DIR)/10_eco_before.spef

# EXTRACTED WIRES
# Extraction rewrites every wire of the database and drops the router's
# patches, which the standing wires must keep, so the routed database is
# extracted in a session of its own and the ECO reads its SPEF.
if {$::env(ECO_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(SETUP_SLACK_MARGIN)
set before [format "before the ECO: setup slack at slow %.1f ps, hold slack at fast %.1f ps" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
puts $before

# SLOWER THRESHOLD VOLTAGES
# The kit draws its three threshold voltages on one footprint with the same
# pins, so a swap needs no new wire. A swap is kept where the endpoint gains
# and no pin of the cell loses setup below SETUP_SLACK_MARGIN or hold below
# the margin.
# replace_cell leaves the required times stale, so they are found again
# before every reading.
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

set swapped {}
set tried [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin]
  puts "threshold voltage round $round: [llength $ends] hold endpoints under $margin ps"
  if {![llength $ends]} {
    break
  }

  # Path objects go stale at the first swap, so names are taken first.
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
    set endpoint [get_pins $endpoint_name]
    foreach driver $drivers {
      set inst [get_cells -quiet -of_objects [get_pins $driver]]
      if {![llength $inst] || [dict exists $tried [get_full_name $inst]]} {
        continue
      }
      sta::find_requireds
      if {[get_property $endpoint slack_min] >= $margin} {
        break
      }
      dict set tried [get_full_name $inst] 1
      set master [get_property $inst ref_name]
      foreach cell [slower_cells $master] {
        set timing [pin_slacks $inst]
        sta::find_requireds
        set end_slack [get_property $endpoint slack_min]
        replace_cell $inst [lindex [get_lib_cells */$cell] 0]
        sta::find_requireds
        if {[get_property $endpoint slack_min] > $end_slack
            && [swap_keeps_timing $timing [pin_slacks $inst] $margin $setup_margin]} {
          set master $cell
          lappend swapped [get_full_name $inst]
        } else {
          replace_cell $inst [lindex [get_lib_cells */$master] 0]
          break
        }
      }
    }
  }
}
sta::find_requireds
puts [format "after %d threshold voltage swaps on %d cells: setup slack at slow %.1f ps, hold slack at fast %.1f ps" \
  [llength $swapped] [llength [lsort -unique $swapped]] \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# SAVE
set summary "ECO: [llength $swapped] threshold voltage swaps on [llength [lsort -unique $swapped]] cells"
puts $summary
save_stage 10_eco.odb

# REPORT
extract_parasitics -ext_model_file $::env(RCX_RULES)
set routed_spef $::env(BUILD_DIR)/10_eco_after.spef
write_spef $routed_spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $routed_spef
}
set after [format "after the ECO: setup slack at slow %.1f ps, hold slack at fast %.1f ps" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
puts $after
set report $::env(BUILD_DIR)/10_eco.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
set channel [open $report a]
puts $channel $before
puts $channel $summary
puts $channel $after
close $channel
file delete $spef $routed_spef
