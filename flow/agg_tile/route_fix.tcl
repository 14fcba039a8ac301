source $::env(PROJECT_ROOT)/flow/open.tcl
set_thread_count $::env(NUM_CORES)

# ROUTING FIX
# Outside the build: it was made for the route of run agg_tile_route_11 and
# runs in the Makefile of commit d4506e0 as stage 10_fix, after the ECO.
# The detailed route left one M4 patch of net25302 6 nm below a VDD via pad
# of the power grid at (563.12, 62.92) um, which the router's own check
# passed and drt::check_drc reports as a spacing and an end-of-line keep-out
# violation. The net's jog from its M4 track at y 62.940 um to the one at
# 62.796 um is moved 15 M3 tracks west, clear of the pad, and the two patches
# at the old via go with it. Each edit must match the route exactly once, so
# the fix stops on any other route than the one it was made for.
read_db $::env(BUILD_DIR)/10_eco.odb
set block [ord::get_db_block]
set name net25302
set edits {
  {NEW M4 ( 560313 62940 ) ( 563049 * )} {NEW M4 ( 560313 62940 ) ( 562509 * )}
  {NEW M3 ( 563049 62796 ) ( * 62940 )} {NEW M3 ( 562509 62796 ) ( * 62940 )}
  {NEW M4 ( 563049 62796 ) ( 565425 * )} {NEW M4 ( 562509 62796 ) ( 565425 * )}
  {NEW M3 ( 563049 62940 ) VIA34} {NEW M3 ( 562509 62940 ) VIA34}
  {NEW M3 ( 563049 62796 ) VIA34} {NEW M3 ( 562509 62796 ) VIA34}
  {NEW M4 ( 563049 62940 ) RECT ( 20 -12 53 12 )} {}
  {NEW M4 ( 563049 62940 ) RECT ( 53 -12 72 12 )} {}
}
set box {558000 61000 568000 64500}

# The net's route as DEF
set before $::env(BUILD_DIR)/10_fix_before.def
write_def $before
set file [open $before]
set text [read $file]
close $file
set start [string first "\n    - $name " $text]
if {$start < 0} {
  error "routing fix: no net $name in the routed database"
}
set end [string first ";" $text $start]
set statement [regsub -all {\s+} [string range $text $start $end] " "]
set routed [string first "+ ROUTED" $statement]
if {$routed < 0} {
  error "routing fix: $name is not routed"
}
set route " [string range $statement $routed end]"

foreach {old new} $edits {
  set count [llength [regexp -all -inline -indices [string map {( \\( ) \\) * \\*} $old] $route]]
  if {$count != 1} {
    error "routing fix: '$old' is in the route of $name $count times"
  }
  set route [string map [list " $old " [expr {$new eq "" ? " " : " $new "}]] $route]
}

set fixed $::env(BUILD_DIR)/10_fix_net.def
set file [open $fixed w]
puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN [$block getName] ;"
puts $file "UNITS DISTANCE MICRONS [$block getDefUnits] ;\nNETS 1 ;\n- $name$route\nEND NETS\nEND DESIGN"
close $file

# New route and check
# Reading a DEF into the floorplan sets the core area from the rows, which
# lie in the spine alone, so the floorplan's core area is put back.
proc outline {block} {
  set core [$block getCoreArea]
  set die [$block getDieArea]
  return [list [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getRows]] \
    [$core xMin] [$core yMin] [$core xMax] [$core yMax] [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}
set before [outline $block]
set core [$block getCoreArea]
odb::dbWire_destroy [[$block findNet $name] getWire]
read_def -floorplan_initialize $fixed
if {[[$block findNet $name] getWire] eq "NULL"} {
  error "routing fix: $name has no route after reading $fixed"
}
$block setCoreArea $core
if {[outline $block] ne $before} {
  error "routing fix: counts, core and die went from ($before) to ([outline $block])"
}
drt::check_drc -box $box -output_file $::env(BUILD_DIR)/10_fix_drc.rpt -marker_name route_fix
set markers [[$block findMarkerCategory route_fix] getMarkerCount]
puts "routing fix: $name routed again, $markers violations in ($box) nm"
if {$markers} {
  save_stage 10_fix_failed.odb
  error "routing fix: $markers violations"
}
odb::dbMarkerCategory_destroy [$block findMarkerCategory route_fix]
save_stage 10_fix.odb
