# Dump the die, the macros and the placed cells of a database as boxes in microns.
read_db $::env(ODB)
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(BOXES) w]

proc box_line {kind name rect unit} {
  return [format "%s %s %.3f %.3f %.3f %.3f" $kind $name \
    [expr {[$rect xMin] / double($unit)}] [expr {[$rect yMin] / double($unit)}] \
    [expr {[$rect xMax] / double($unit)}] [expr {[$rect yMax] / double($unit)}]]
}

puts $out [box_line die [$block getName] [$block getDieArea] $unit]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isCore]} {
    set kind cell
  } else {
    continue
  }
  puts $out [box_line $kind [$master getName] [$inst getBBox] $unit]
}
close $out
