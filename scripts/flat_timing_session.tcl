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
# The tile's SPEF must be read first. Read after the partitions', it replaces
# the joined networks of the boundary nets, and their loads inside the
# partitions lose their parasitics.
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
set unannotated [lsort -unique $unannotated]
set channel [open $out/unannotated.txt w]
puts $channel [join $unannotated \n]
close $channel
puts "flat_timing: [llength $unannotated] driven nets lack parasitics, $loadless drivers have no load"
if {[llength $unannotated]} {
  problem "[llength $unannotated] driven nets lack parasitics: [limited $unannotated]"
}
step "annotation checked"

# PORT REFERENCE
# The tile's port budgets count from the spine register nearest the mean
# clock arrival over the spine's registers, the register that sign-off takes,
# since it reads the partitions as macros. The SDC calls this in place of
# at_mean_arrival, which here would count the partitions' registers too. The
# mean over every register is kept to show the difference.
set memories [lsort -unique [lmap cell [get_lib_cells */fakeram*] { get_name $cell }]]
set references {}

proc in_partition {pin} {
  set name [get_full_name $pin]
  foreach partition $::partitions {
    if {[string match $partition/* $name]} {
      return 1
    }
  }
  return 0
}

proc average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc spine_reference {clock} {
  foreach other [all_clocks] {
    if {![$other is_virtual] && ![$other is_propagated]} {
      set_propagated_clock $other
    }
  }
  set name [get_name [get_clocks $clock]]
  set latencies [::clock_arrival::latencies $::memories]
  if {![dict exists $latencies $name]} {
    error "spine_reference: $name reaches no register"
  }

  # Latency of each register's active edge, one corner a session
  set spine {}
  set every {}
  dict for {pin corners} [dict get $latencies $name] {
    if {[dict size $corners] != 1} {
      error "spine_reference: [get_full_name $pin] has [dict size $corners] corners, not one"
    }
    set latency [lindex [dict values $corners] 0]
    lappend every $latency
    if {![in_partition $pin]} {
      dict set spine $pin $latency
    }
  }
  if {![dict size $spine]} {
    error "spine_reference: $name reaches no spine register"
  }
  set spine_mean [average [dict values $spine]]
  set every_mean [average $every]

  # The register nearest the mean whose clock arrives upright, as sign-off ranks them
  set ranked {}
  dict for {pin latency} [dict get $latencies $name] {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set rise [lindex [dict values [dict get $rising $name]] 0]
    set spine_offset [expr {[dict exists $spine $pin] ? abs($rise - $spine_mean) : 1.0}]
    lappend ranked [list $spine_offset [expr {abs($rise - $every_mean)}] [get_full_name $pin] $pin $rise]
  }
  set ranked [lsort -index 2 $ranked]
  lassign [lindex [lsort -real -index 0 $ranked] 0] offset - label pin rise
  if {$offset >= 1.0} {
    error "spine_reference: $name reaches every spine register inverted"
  }
  lassign [lindex [lsort -real -index 1 $ranked] 0] - - every_label - every_rise
  dict set ::references $name [list register $label latency [expr {$rise * 1e12}] \
    spine_mean [expr {$spine_mean * 1e12}] spine_count [dict size $spine] \
    every_register $every_label every_latency [expr {$every_rise * 1e12}] \
    every_mean [expr {$every_mean * 1e12}] every_count [llength $every]]
  return [list -clock $name -reference_pin $pin]
}

# CONSTRAINTS
# The SDC times the design to find the mean clock arrival, so the parasitics
# and every setting that changes the timing graph come first, and that timing
# run stays valid afterwards.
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
dict for {clock reference} $references {
  dict with reference {
    puts [format "flat_timing: port budgets of %s count from %s at %.1f ps, spine mean %.1f ps over %d registers, mean over all %d registers %.1f ps" \
      $clock $register $latency $spine_mean $spine_count $every_count $every_mean]
  }
}
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock register
  problem "the port budgets of $clock count from $register, chosen by at_mean_arrival over every register"
}
if {![dict size $references]} {
  problem "the SDC took no port reference from spine_reference"
}
step "constraints read"

set text [captured {check_setup -verbose -no_clock -loops -generated_clocks}]
if {[warnings $text]} {
  problem "check_setup: [string trim [lindex [split [string trim $text] \n] 0]]"
}

# SLACK
set result [list mode $mode corner $corner unannotated [llength $unannotated] references $references]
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

# PARTITION PORT BUDGETS
# Each port's worst path is split at the partition pin, against the mean
# clock arrival at that instance's own registers. For an input the outside
# runs to the first load inside, for an output the inside runs to the driver
# inside, so the partition's short port nets count as outside.
if {$::env(FLAT_BUDGET_GROUPS) ne ""} {
  set channel [open $::env(FLAT_BUDGET_GROUPS)]
  set group_lines [split [string trim [read $channel]] \n]
  close $channel
  set group_of {}
  set budget_keys {}
  foreach line $group_lines {
    lassign [split $line \t] group direction share transition patterns
    lappend budget_keys [list $group $direction]
    dict set budget_share [list $group $direction] $share
    dict set budget_transition [list $group $direction] $transition
    foreach pattern $patterns {
      dict set group_of [string map {{[*]} {}} $pattern] $group
    }
  }
  if {![llength $budget_keys]} {
    problem "the budget list $::env(FLAT_BUDGET_GROUPS) is empty"
  }

  # Required times off the endpoints are only kept once asked for.
  sta::find_requireds
  set latencies [::clock_arrival::latencies $memories]
  set period [get_property [get_clocks clk_core] period]
  set budget_rows {}
  set budget_misses {}
  foreach name $partitions {
    set instance [sta::find_instance $name]
    if {$instance eq "NULL"} continue
    set sum 0.0
    set count 0
    if {[dict exists $latencies clk_core]} {
      dict for {pin corners} [dict get $latencies clk_core] {
        if {[string match $name/* [get_full_name $pin]]} {
          set sum [expr {$sum + [lindex $corners 1]}]
          incr count
        }
      }
    }
    if {!$count} {
      problem "no register of $name has a clk_core latency"
      continue
    }
    set reference [expr {$sum / $count * 1e12}]

    # worst paths through each group
    set worst {}
    foreach pin [all_of [$instance pin_iterator]] {
      set direction [sta::pin_direction $pin]
      set port [regsub {\[\d+\]$} [string range [get_full_name $pin] [string length $name/] end] {}]
      if {![dict exists $group_of $port]} continue
      set key [list [dict get $group_of $port] $direction]
      if {![dict exists $budget_share $key]} continue
      set net [$pin net]
      if {$net eq "NULL"} continue
      foreach other [all_of [$net connected_pin_iterator]] {
        if {![$other is_leaf] || ![string match $name/* [get_full_name $other]]} continue
        if {$direction eq "input" && ![$other is_load] || $direction eq "output" && ![$other is_driver]} continue
        if {$direction eq "input"} {
          set slew [get_property $other slew_max]
          if {![dict exists $worst $key slew] || $slew > [dict get $worst $key slew]} {
            dict set worst $key slew $slew
            dict set worst $key slew_pin [get_full_name $pin]
          }
        }
        foreach vertex [$other vertices] {
          foreach edge {rise fall} {
            foreach side {max min} {
              set paths [$vertex path_iterator $edge $side]
              while {[$paths has_next]} {
                set path [$paths next]
                # Only data launched by clk_core counts. Inputs under a bare bound,
                # such as the scan inputs outside shift, have no budget.
                set tag [$path tag]
                if {[lindex $tag 3] ne "clk_core" || [string match "*(clock*" $tag]} continue
                set required [$path required]
                if {abs($required) > 1e-3} continue
                set slack [expr {($required - [$path arrival]) * ($side eq "max" ? 1 : -1)}]
                if {![dict exists $worst $key $side] || $slack < [lindex [dict get $worst $key $side] 0]} {
                  dict set worst $key $side [list $slack [expr {[$path arrival] * 1e12}] \
                    [expr {$required * 1e12}] [get_full_name $pin]]
                }
              }
              $paths finish
            }
          }
        }
      }
    }

    # An output whose worst path ends at a tile port under a bare bound, as
    # the scan outputs do outside shift, has no budget in that mode. The pins
    # of a group end alike, so the worst path stands for the group.
    dict for {key sides} $worst {
      if {[lindex $key 1] ne "output" || ![dict exists $sides max]} continue
      set through [get_pins [lindex [dict get $sides max] 3]]
      # The search warns of the two clocks' lack of a common period each time.
      sta::redirect_string_begin
      set failed [catch {sta::find_timing_paths -through $through -path_delay max -group_path_count 1 -endpoint_path_count 1} ends]
      sta::redirect_string_end
      if {$failed} {
        error $ends
      }
      foreach end $ends {
        if {[$end is_path_delay]} {
          dict unset worst $key
        }
      }
    }

    foreach key $budget_keys {
      lassign $key group direction
      # The scan outputs carry no budget outside shift.
      if {![dict exists $worst $key max] && ![dict exists $worst $key min]} {
        lappend budget_rows [list $group $direction $name [format %.1f $reference] - - - - - - - - - untimed]
        continue
      }
      set boundary [expr {$reference + [dict get $budget_share $key] * $period}]
      if {$direction eq "output"} {
        set boundary [expr {$reference + (1 - [dict get $budget_share $key]) * $period}]
      }
      set row [list $group $direction $name [format %.1f $reference]]
      set held 1
      foreach side {max min} {
        if {![dict exists $worst $key $side]} {
          lappend row - - - -
          continue
        }
        lassign [dict get $worst $key $side] slack arrival required
        # The minimum delays are 0 both ways, so hold splits at the reference itself.
        set split [expr {$side eq "max" ? $boundary : $reference}]
        if {$side eq "max"} {
          set early [expr {$split - $arrival}]
          set late [expr {$required - $split}]
        } else {
          set early [expr {$arrival - $split}]
          set late [expr {$split - $required}]
        }
        lassign [expr {$direction eq "input" ? [list $early $late] : [list $late $early]}] outside inside
        lappend row [format %.1f [expr {$slack * 1e12}]] [format %.1f $outside] [format %.1f $inside]
        if {$outside < 0 || $inside < 0} {
          set held 0
        }
        lappend row [lindex [dict get $worst $key $side] 3]
      }
      set limit [dict get $budget_transition $key]
      if {[dict exists $worst $key slew]} {
        set slew [dict get $worst $key slew]
        lappend row [format %.1f $slew]
        if {$limit ne "-" && $slew > $limit} {
          set held 0
        }
      } else {
        lappend row -
      }
      lappend row [expr {$held ? "held" : "missed"}]
      lappend budget_rows $row
      if {!$held} {
        lappend budget_misses "$name [string map {" " _} $group] $direction"
      }
    }
  }

  set columns "%-36s %-6s %-7s %9s %8s %8s %8s %8s %8s %8s %7s %s"
  set lines [list "Partition port budgets in flat timing, $mode at $corner, in ps" ""]
  lappend lines [format $columns group dir instance reference setup outside inside hold outside inside slew budget]
  foreach row $budget_rows {
    lassign $row group direction name reference setup setup_outside setup_inside setup_pin \
      hold hold_outside hold_inside hold_pin slew held
    lappend lines [format $columns $group $direction $name $reference $setup $setup_outside \
      $setup_inside $hold $hold_outside $hold_inside $slew $held]
  }
  lappend lines "" "Worst pins, setup then hold:"
  foreach row $budget_rows {
    lappend lines "[lindex $row 2] [lindex $row 0] [lindex $row 1]: [lindex $row 7], [lindex $row 11]"
  }
  set channel [open $out/budgets.txt w]
  puts $channel [join $lines \n]
  close $channel
  set timed [lsearch -all -inline -not -index end $budget_rows untimed]
  lappend result budget_groups [llength $timed] budget_misses $budget_misses
  step "budgets reported"
}

lappend result problems $::problems seconds [expr {([clock milliseconds] - $::started) / 1000}]
set channel [open $out/result.tcl w]
puts $channel $result
close $channel
