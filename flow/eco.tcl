source $::env(PROJECT_ROOT)/flow/open.tcl
set_thread_count $::env(NUM_CORES)

# HOLD ECO ON THE ROUTED DATABASE
# Repair at global route sees estimated wires. Once routed and extracted,
# a few hold paths come out short: the partition's first routed database
# with this flow missed hold by 0.07 ps at FF into an SRAM write enable
# (run agg_part_route_5), and flat timing reads hold inside a block a few
# picoseconds worse than the block alone. This stage extracts the routed
# wires, repairs hold to ECO_HOLD_MARGIN at the fast corner without giving
# up setup, and routes the design again from its guides. Cells that were
# there before keep their places.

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

# EXTRACTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(BUILD_DIR)/10_eco_before.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set margin $::env(ECO_HOLD_MARGIN)
set before [format "before the ECO: setup slack at slow %.1f ps, hold slack at fast %.1f ps" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
puts $before

# WHAT STANDS BEFORE
# Each instance's master and place, and each net's pins.
proc snapshot {} {
  set insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}
lassign [snapshot] old_insts old_nets

# REPAIR
# The cells that stand are locked through legalization, so only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
repair_timing -hold -hold_margin $margin -verbose
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES TO REDO
# The detailed router takes the guides that the database keeps for every
# net and routes each net from them, over any wires that stand: run on a
# database with its wires, it broke the rules a million times (first try of
# this stage, run agg_part_route_5). So every signal wire goes, the guides
# stay, and the whole design is routed again from them; the nets whose pins
# changed get new guides from the incremental global route.
lassign [snapshot] new_insts new_nets
set changed_insts {}
dict for {name state} $new_insts {
  if {![dict exists $old_insts $name] || [dict get $old_insts $name] ne $state} {
    lappend changed_insts $name
  }
}
set changed_nets 0
dict for {name pins} $new_nets {
  if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne $pins} {
    incr changed_nets
  }
}
global_route -end_incremental
if {![llength $changed_insts]} {
  # Nothing was inserted or resized: the routed database stands as it is.
  puts "ECO: no hold path under $margin ps, nothing changed"
  set channel [open $::env(BUILD_DIR)/10_eco.rpt w]
  puts $channel $before
  puts $channel "ECO: no hold path under $margin ps, nothing changed"
  close $channel
  file delete $spef
  save_stage 10_eco.odb
  return
}
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "ECO: [llength $changed_insts] new or changed cells, $changed_nets nets with new pins, $cleared nets routed again"
global_connect

# DETAILED ROUTE
detailed_route -output_drc $::env(BUILD_DIR)/10_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $::env(BUILD_DIR)/10_eco_antenna.rpt]
puts "ECO detailed route: $violations violations, $antennas antenna nets"

# The database is saved before extraction: extracted in the same session
# first, the saved database came out with 13 router wires that the stream
# then lacked, which sign-off's lvs failed (run agg_part_route_5).
if {$violations || $antennas} {
  save_stage 10_eco_failed.odb
  error "the ECO's detailed route left $violations violations and $antennas antenna nets"
}
save_stage 10_eco.odb

# REPORT
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set after [format "after the ECO: setup slack at slow %.1f ps, hold slack at fast %.1f ps" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
puts $after
set report $::env(BUILD_DIR)/10_eco.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
set channel [open $report a]
puts $channel $before
puts $channel "ECO: [llength $changed_insts] new or changed cells, $changed_nets nets with new pins, $cleared nets routed again"
puts $channel "ECO detailed route: $violations violations, $antennas antenna nets"
puts $channel $after
close $channel
file delete $spef
