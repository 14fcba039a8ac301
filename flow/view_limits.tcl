# INPUT TRANSITION LIMIT
# write_timing_model gives each input one setup and hold value, taken at an
# ideal transition, and no transition limit, so the level above can drive a
# pin through a long wire at any slew and still time it as fast. Every input
# except a clock takes the slew limit that sign-off holds every other pin to,
# so that the level above repairs it.
proc limit_input_transition {lib_file {limit_ps 320}} {
  set clock_pins {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_pins [get_full_name $source]
    }
  }
  set channel [open $lib_file]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set limited 0
  set pin_name ""
  set channel [open $lib_file w]
  foreach line $lines {
    puts $channel $line
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name]} {
      continue
    }
    if {[regexp {^(\s*)direction : input;} $line -> indent] && $pin_name ni $clock_pins} {
      puts $channel "${indent}max_transition : $limit_ps;"
      incr limited
    }
  }
  close $channel
  puts "input pins with a transition limit: $limited"
}

# DERATES AT THE INPUTS
# write_timing_model leaves out set_timing_derate. The level above derates the
# model's own delay arcs, which covers the outputs, but not its setup and hold
# checks. So each input's checks are moved by what the derates take from that
# input's worst slack in this session.
proc input_slack {port path_delay} {
  set path [lindex [find_timing_paths -from $port -path_delay $path_delay -group_path_count 1] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

proc derate_shifts {} {
  set ports [get_ports -filter "direction == input"]
  foreach port $ports {
    set derated([get_full_name $port]) [list [input_slack $port max] [input_slack $port min]]
  }
  unset_timing_derate
  set shifts {}
  foreach port $ports {
    set name [get_full_name $port]
    lassign $derated($name) setup hold
    if {$setup eq "" || $hold eq ""} {
      continue
    }
    set setup_shift [expr {[input_slack $port max] - $setup}]
    set hold_shift [expr {[input_slack $port min] - $hold}]
    dict set shifts $name [list [expr {max(0.0, $setup_shift)}] [expr {max(0.0, $hold_shift)}]]
  }
  return $shifts
}

proc shift_input_checks {lib_file shifts} {
  set channel [open $lib_file]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set pin_name ""
  set type ""
  set moved 0
  set channel [open $lib_file w]
  foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name
    regexp {timing_type : (\w+);} $line -> type
    if {[dict exists $shifts $pin_name] && $type in {setup_rising hold_rising}
        && [regexp {^(\s*values\(")([-0-9.eE]+)("\);.*)$} $line -> head value tail]} {
      set shift [lindex [dict get $shifts $pin_name] [expr {$type eq "hold_rising"}]]
      set line [format "%s%.5f%s" $head [expr {$value + $shift}] $tail]
      incr moved
    }
    puts $channel $line
  }
  close $channel
  set worst [tcl::mathfunc::max 0 {*}[lmap {name pair} $shifts {lindex $pair 1}]]
  puts [format "input checks moved for derates: %d, largest hold shift %.1f ps" $moved $worst]
}

# OBSTRUCTIONS
# Every layer that the abstract obstructs is obstructed over the whole block.
# The abstracts of the placed and the routed partition are then equal, so the
# tile can be floorplanned and placed on the first while the partition routes.
proc full_obstructions {lef_file} {
  set channel [open $lef_file]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set size [lsearch -inline -regexp $lines {^\s*SIZE\s}]
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $size -> width height]} {
    error "$lef_file: no SIZE"
  }
  set inside 0
  set rects 0
  set channel [open $lef_file w]
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line "${indent}RECT 0 0 $width $height ;"
      incr rects
    }
    puts $channel $line
  }
  close $channel
  if {!$rects} {
    error "$lef_file: no obstruction"
  }
}
