source $::env(PROJECT_ROOT)/flow/open.tcl
open_stage 1_synth.odb

# CELL AREA AFTER SCAN
# Every DFFHQN flop becomes the SDFH flop of its drive and Vt, so the core is
# sized for the scan netlist rather than the synthesized one.
set cell_area 0.0
set macro_area 0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQN(x[0-9])(_ASAP7_75t_.*)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFH$drive$vt]
    set master $twin
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# OUTLINE
set site_width 0.054
set row_height 0.27
set margin $::env(CORE_MARGIN)
if {$::env(DESIGN_NAME) eq "agg_part"} {
  # The partition's core is frozen with the RTL, sized then at its target
  # utilization. A later RTL keeps the outline and reports its utilization.
  set core_width $::env(FROZEN_CORE_WIDTH)
  set core_height $::env(FROZEN_CORE_HEIGHT)
  puts [format "utilization %.1f%% of the frozen core (target %s%%)" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    $::env(CORE_UTILIZATION)]
} else {
  set part [[ord::get_db] findMaster agg_part]
  set part_width [microns [$part getWidth]]
  set part_height [microns [$part getHeight]]
  set needed_width [expr {4 * $part_width + 3 * $::env(CHANNEL) + 2 * $::env(EDGE_SPACE)}]
  set needed_height [expr {$part_height + $::env(SPINE_HEIGHT)}]
  set core_width [expr {max($::env(TILE_WIDTH) - 2 * $margin, $needed_width)}]
  set core_height [expr {max($::env(TILE_HEIGHT) - 2 * $margin, $needed_height)}]
  set core_width [expr {ceil($core_width / (4 * $site_width)) * 4 * $site_width}]
  set core_height [expr {ceil($core_height / (4 * $row_height)) * 4 * $row_height}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
source $::env(MAKE_TRACKS)

save_stage 2_floorplan.odb
