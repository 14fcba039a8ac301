set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_DIR)
set problems {}
set started [clock milliseconds]

proc problem {text} {
  lappend ::problems $text
  puts "flat_timing: $text"
}

proc step {name} {
  puts [format "flat_timing: %s at %.0f s" $name [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# The timer's messages are kept, so that their warnings can be counted.
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  return $text
}

proc warnings {text} {
  return [regexp -all -line {^Warning} $text]
}

proc limited {names} {
  set shown [lrange $names 0 9]
  if {[llength $names] > 10} {
    lappend shown "and [expr {[llength $names] - 10}] more"
  }
  return [join $shown ", "]
}

proc all_of {iterator} {
  set found {}
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

proc picoseconds {seconds} {
  if {abs($seconds) > 1e-3} {
    return ""
  }
  return [format %.1f [expr {$seconds * 1e12}]]
}

sta::set_thread_count $::env(FLAT_THREADS)

# LIBERTY
# Some ASAP7 cells have timing groups that start at an output pin, which the
# timer skips with a warning for each. The platform silences the same message.
sta::suppress_msg 1212
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
step "Liberty read"

# NETLISTS
set text [captured {
  read_verilog $::env(FLAT_TILE_NETLIST)
  read_verilog $::env(FLAT_PART_NETLIST)
  link_design agg_tile
}]
if {[warnings $text]} {
  problem "reading and linking the netlists gave [warnings $text] warnings"
}
step "netlists linked"

set partitions {u_part0 u_part1 u_part2 u_part3}
foreach name $partitions {
  set instance [sta::find_instance $name]
  if {$instance eq "NULL"} {
    problem "$name is missing from the tile netlist"
  } elseif {[$instance is_leaf] || [[$instance cell] name] ne "agg_part"} {
    problem "$name is not linked to the partition netlist (cell [[$instance cell] name])"
  }
}

set unlinked {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ([[$instance cell] name])"
  }
}
if {[llength $unlinked]} {
  problem "[llength $unlinked] instances have no Liberty cell: [limited $unlinked]"
}

# PARTITION PORTS
# Each port must meet a driver on one side of the boundary and a load on the other.
set unconnected {}
foreach name $partitions {
  set instance [sta::find_instance $name]
  if {$instance eq "NULL"} continue
  foreach pin [all_of [$instance pin_iterator]] {
    set direction [sta::pin_direction $pin]
    set net [$pin net]
    set inside_driver 0
    set outside_driver 0
    set inside_load 0
    set outside_load 0
    if {$net ne "NULL"} {
      foreach other [all_of [$net connected_pin_iterator]] {
        set inside [string match $name/* [get_full_name $other]]
        if {[$other is_top_level_port]} {
          if {[sta::pin_direction $other] eq "input"} {
            incr outside_driver
          } else {
            incr outside_load
          }
        } elseif {[$other is_leaf]} {
          if {[$other is_driver]} {
            incr [expr {$inside ? "inside_driver" : "outside_driver"}]
          }
          if {[$other is_load]} {
            incr [expr {$inside ? "inside_load" : "outside_load"}]
          }
        }
      }
    }
    if {$direction eq "input" && !($outside_driver && $inside_load) ||
        $direction eq "output" && !($inside_driver && $outside_load)} {
      lappend unconnected [get_full_name $pin]
    }
  }
}
if {[llength $unconnected]} {
  problem "[llength $unconnected] partition ports are not connected across the boundary: [limited $unconnected]"
}
step "connections checked"

# PARASITICS
# The tile's extraction ends at the partition pins, and each partition's
# continues from its ports, so the timer joins the two at every boundary net.
set spef_warnings 0
set text [captured {read_spef $::env(FLAT_TILE_SPEF)}]
incr spef_warnings [warnings $text]
foreach name $partitions {
  set text [captured [list read_spef -path $name $::env(FLAT_PART_SPEF)]]
  incr spef_warnings [warnings $text]
}
if {$spef_warnings} {
  problem "read_spef gave $spef_warnings warnings"
}
step "parasitics read"

# Drivers without any load, such as clock-tree dummy loads and unused inputs,
# have no extracted net and are left out.
sta::redirect_file_begin $out/annotation.rpt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set channel [open $out/annotation.rpt]
set text [read $channel]
close $channel
set unannotated {}
set loadless 0
foreach line [split $text \n] {
  if {![regexp {^ (\S.*)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port ne ""} {
      set pin [sta::get_port_pin $port]
    }
  }
  if {$pin eq ""} {
    problem "report_parasitic_annotation names $name, which is not found"
    continue
  }
  set loads 0
  foreach vertex [$pin vertices] {
    foreach edge [all_of [$vertex out_edge_iterator]] {
      if {[$edge role] eq "wire"} {
        incr loads
      }
    }
  }
  if {$loads} {
    lappend unannotated $name
  } else {
    incr loadless
  }
}
# A few nets without parasitics are listed and pass. A SPEF written for
# another netlist leaves thousands, which the limit catches.
set unannotated [lsort -unique $unannotated]
set channel [open $out/unannotated.txt w]
puts $channel [join $unannotated \n]
close $channel
puts "flat_timing: [llength $unannotated] driven nets lack parasitics, $loadless drivers have no load"
if {[llength $unannotated] > $::env(FLAT_UNANNOTATED_LIMIT)} {
  problem "[llength $unannotated] driven nets lack parasitics (limit $::env(FLAT_UNANNOTATED_LIMIT)): [limited $unannotated]"
}
step "annotation checked"

# CONSTRAINTS
# The SDC times the design to find the mean clock arrival, so the parasitics
# and every setting that changes the timing graph come first, and that timing
# run stays valid afterwards. Note that the mean here takes in the partitions'
# registers as well, where the tile's own sign-off counts the spine's alone, so
# the port budgets may start from a different register.
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set text [captured [list source $::env(FLAT_SDC)]]
if {[warnings $text]} {
  problem "the SDC gave [warnings $text] warnings"
}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    set_propagated_clock $clock
  }
}
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock register
  puts "flat_timing: port budgets of $clock count from $register"
}
step "constraints read"

set text [captured {check_setup -verbose -no_clock -loops -generated_clocks}]
if {[warnings $text]} {
  problem "check_setup: [string trim [lindex [split [string trim $text] \n] 0]]"
}

# SLACK
set result [list mode $mode corner $corner unannotated [llength $unannotated]]
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set violators [sta::endpoint_violation_count $side]
  if {[picoseconds $worst] eq ""} {
    problem "no $check check is constrained"
  } elseif {$worst < 0} {
    problem "$check slack [picoseconds $worst] ps at $violators endpoints"
  }
  set endpoint ""
  set least ""
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {$least eq "" || [$end slack] < $least} {
      set least [$end slack]
      set endpoint [get_full_name [$end pin]]
    }
  }
  lappend result ${check}_wns [picoseconds $worst] ${check}_tns [picoseconds $total] \
    ${check}_violators $violators ${check}_endpoint $endpoint
  report_checks -path_delay $side -group_path_count $::env(FLAT_PATHS) -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/$check.rpt
}
step "timed"

lappend result problems $::problems seconds [expr {([clock milliseconds] - $::started) / 1000}]
set channel [open $out/result.tcl w]
puts $channel $result
close $channel
