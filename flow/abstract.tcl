source $::env(PROJECT_ROOT)/flow/open.tcl

# ONE CORNER
# Each timing view is written in a session of its own. With several corners
# loaded, the fast view takes the slow clock-to-output and hides hold misses
# at the tile.
set corner $::env(VIEW_CORNER)
set kit [dict get {slow WC typical TC fast BC} $corner]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
# A hardened block's library in ADDITIONAL_LIBS (build/BLOCK/BLOCK.lib) gives
# way to the block's own view of this corner (build/BLOCK/views/BLOCK_CORNER.lib).
set libs {}
foreach lib $::env(ADDITIONAL_LIBS) {
  set name [file rootname [file tail $lib]]
  set view [file join [file dirname $lib] views ${name}_$corner.lib]
  lappend libs [expr {[file exists $view] ? $view : $lib}]
}
foreach lib [concat $::env(${kit}_NLDM_LIB_FILES) $libs] {
  puts "view library: $lib"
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

# SHIFT MODEL
# The flow's own mode is not one that the chip times. At the tile it holds
# test_mode low, so scan_en reaches no register, and it makes the scan pins
# false paths for setup. So each corner also gets a model written in shift,
# which gives the views their scan pins. test_mode is left free there, not
# held high, because OpenSTA passes no rising edge through an ICG cell whose
# SE is held at 1, and every register behind a clock gate would go untimed.
# Free, it still passes scan_en through the shift gate, and the tile's test
# clock mux passes clk_core alone, since shift defines no clk_fabric.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "implement"}]
if {$mode ni {implement shift}} {
  error "views are written in implement or shift, not $mode"
}
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}
read_spef $::env(BUILD_DIR)/final.spef

# A partition's clock pin takes the transition that the tile gives it at
# this corner.
set clock_file $::env(PROJECT_ROOT)/flow/$::env(DESIGN_NAME)/view_clock.tcl
if {[file exists $clock_file]} {
  source $clock_file
  set_input_transition [dict get $view_clock_transition $corner] [get_ports clk_core]
}

# VIEWS
# Each mode's model goes to a folder of its own, and the view of the corner
# is merged from the two.
set views $::env(BUILD_DIR)/views
file mkdir $views/$mode
set model $views/$mode/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $model

source $::env(PROJECT_ROOT)/flow/view_limits.tcl
limit_input_transition $model
shift_input_checks $model [derate_shifts]

# The abstract and the pin order are written once, in the slow corner's
# session of the flow's own mode.
set abstract [expr {$corner eq "slow" && $mode eq "implement"}]
if {$abstract} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  full_obstructions $views/$::env(DESIGN_NAME).lef
}

# PIN ORDER
# One line a signal port, edge by edge, west to east on the south and north edges and
# south to north on the others, with the layer and the pin's centre in um.
if {$abstract} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [list [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north \
          [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
        set edge [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
        set along [expr {$edge in {south north} ? $x : $y}]
        lappend rows [list $edge $along [$bterm getName] [$bterm getIoType] \
          [[$box getTechLayer] getName] [microns $x] [microns $y]]
      }
    }
  }
  set channel [open $views/$::env(DESIGN_NAME).pins w]
  puts $channel "# edge port direction layer x_um y_um"
  foreach edge {south west north east} {
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
      lassign $row edge along name direction layer x y
      puts $channel [format "%-5s %-28s %-6s %-3s %10.3f %10.3f" $edge $name $direction $layer $x $y]
    }
  }
  close $channel
}
