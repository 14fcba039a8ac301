# INPUT TRANSITION LIMIT
# write_timing_model gives each input one setup and hold value, taken at an
# ideal transition, and no transition limit, so the level above could drive a
# pin through a long wire at any slew and time it as fast (2.76 ns at
# test_mode, run flat_timing_1). Every input except a clock takes the slew
# limit that sign-off holds every other pin to, so that the level above
# repairs it.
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
