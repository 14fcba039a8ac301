source $::env(PROJECT_ROOT)/flow/open.tcl
open_stage 7_place.odb
set block [ord::get_db_block]
set faults {}

# CONSTRAINTS
# Every name in the SDC must match, and there must be no unconstrained
# endpoint, unclocked register or combinational loop.
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set warnings [sta::redirect_string_end]
foreach line [split $warnings "\n"] {
  if {[string match *WARNING* $line] || [string match *ERROR* $line]} {
    lappend faults "sdc: $line"
  }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set setup [string trim [sta::redirect_string_end]]
if {$setup ne ""} {
  lappend faults "check_setup: $setup"
}

# MACROS
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend faults "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro [$inst getName] leaves the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "grid $net: $message"
  }
}

# CELL PLACEMENT
if {[catch {check_placement -verbose} message]} {
  lappend faults "placement: $message"
}

foreach fault $faults {
  puts "FAULT $fault"
}
if {[llength $faults]} {
  error "[llength $faults] faults in the placed $::env(DESIGN_NAME)"
}
puts "flow checks passed"
