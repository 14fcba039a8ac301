source $::env(PROJECT_ROOT)/flow/open.tcl
open_stage 2_floorplan.odb
set block [ord::get_db_block]

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# PARTITIONS
# Four copies in one orientation along the north edge, west to east by name,
# centred with equal channels between them.
set parts [insts_of_master agg_part]
set part [[lindex $parts 0] getMaster]
set part_width [microns [$part getWidth]]
set part_height [microns [$part getHeight]]
set row_width [expr {4 * $part_width + 3 * $::env(CHANNEL)}]
set left [expr {$core_left + round(($core_right - $core_left - $row_width) / 2 / 0.054) * 0.054}]
set bottom [expr {$core_top - $part_height}]
foreach instance $parts {
  place_macro -macro_name [$instance getName] -location [list $left $bottom] -orientation R0
  set left [expr {$left + $part_width + $::env(CHANNEL)}]
}

# The band of the partitions holds no standard cells, so its rows go, and
# the channels stay free for the nets that drop into the spine.
set band [dbu [expr {$bottom - $::env(MACRO_HALO)}]]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $band} {
    odb::dbRow_destroy $row
  }
}

# SPINE SRAMS
# The edge-list and tag SRAMs stand in columns at the west end with the row
# scheduler and list readers, pins facing east. The write-back SRAM stands
# at the east end, pins facing west. The centre stays free for the nets
# that cross the spine.
set gap $::env(SRAM_CHANNEL)
set west {}
set east {}
foreach macro [insts_of_master fakeram_256x64] {
  if {[string match *writeback* [$macro getName]]} {
    lappend east $macro
  } else {
    lappend west $macro
  }
}
set left $core_left
foreach macro $west {
  place_macro -macro_name [$macro getName] -location [list $left $core_bottom] -orientation MY
  set left [expr {$left + [microns [[$macro getMaster] getWidth]] + $gap}]
}
set bottom $core_bottom
# The tag SRAMs stack with a halo between them, because stacked flush a pin
# of the upper one lies over the lower one's obstruction and its wire breaks
# the M4 spacing rule.
foreach macro [insts_of_master fakeram7_128x64] {
  place_macro -macro_name [$macro getName] -location [list $left $bottom] -orientation MY
  set bottom [expr {$bottom + [microns [[$macro getMaster] getHeight]] + $::env(MACRO_HALO)}]
}
foreach macro $east {
  set width [microns [[$macro getMaster] getWidth]]
  place_macro -macro_name [$macro getName] -location [list [expr {$core_right - $width}] $core_bottom] -orientation R0
}

# ROWS AND TAPS
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

save_stage 3_macros.odb
