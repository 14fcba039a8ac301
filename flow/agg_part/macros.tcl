source $::env(PROJECT_ROOT)/flow/open.tcl
open_stage 2_floorplan.odb

set core [[ord::get_db_block] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# CACHE SRAMS
# Both sit on the west edge, stacked from the north, mirrored so that their
# pins face the bank logic to the east. A gap of one halo parts them, because
# stacked flush the upper one's lowest pin lies over the lower one's
# obstruction and its wire breaks the M4 spacing rule.
set top $core_top
foreach macro [insts_of_master fakeram_256x64] {
  set height [microns [[$macro getMaster] getHeight]]
  set top [expr {$top - $height}]
  place_macro -macro_name [$macro getName] -location [list $core_left $top] -orientation MY
  set top [expr {$top - $::env(MACRO_HALO)}]
}

# PARTIAL-ROW SRAM
# It sits on the east edge with its pins facing west, toward the row-close logic.
foreach macro [insts_of_master fakeram_256x128] {
  set master [$macro getMaster]
  set left [expr {$core_right - [microns [$master getWidth]]}]
  set bottom [expr {$core_top - [microns [$master getHeight]]}]
  place_macro -macro_name [$macro getName] -location [list $left $bottom] -orientation R0
}

# ROWS AND TAPS
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

save_stage 3_macros.odb
