# REBUFFERING ON THE ROUTED TILE
# Sourced by the tile's ECO stages inside an incremental global route, with
# the routed tile's SPEF loaded. Nets are judged by the placement of their
# pins, because the resizer has no parasitics of its own for a net once a
# SPEF is read (EST-0027). Clock nets are left alone, since their slews are
# the clock tree's.

namespace eval rebuffer {
  variable leaf_fanout 8
  variable leaf_span 60.0
  variable split_span 40.0
  variable reach 100.0
  variable tree_cell BUFx6f_ASAP7_75t_L
  variable split_cell BUFx4f_ASAP7_75t_L
  variable inserted {}
  variable removed {}
  variable resized {}
}

# The timer names a bus bit as row_index[15]; the database keeps it as
# row_index\[15\].
proc rebuffer::find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc rebuffer::find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "rebuffer: no instance $name in the database"
  }
  return $inst
}

proc rebuffer::is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc rebuffer::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc rebuffer::input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc rebuffer::loads {net} {
  if {$net eq "NULL"} {
    return {}
  }
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc rebuffer::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A point is {pin_name x y}, in database units.
proc rebuffer::points {iterms} {
  return [lmap iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    list [pin_name $iterm] $x $y
  }]
}

proc rebuffer::span {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [list [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
    [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]]
}

proc rebuffer::centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Halves a set along its longer side until each group has at most the
# fanout within the span.
proc rebuffer::groups {points fanout span_limit} {
  lassign [span $points] width height
  if {[llength $points] <= $fanout && max($width, $height) <= $span_limit} {
    return [list $points]
  }
  if {[llength $points] == 1} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [groups [lrange $sorted 0 [expr {$half - 1}]] $fanout $span_limit] \
    [groups [lrange $sorted $half end] $fanout $span_limit]]
}

proc rebuffer::sta_pins {names} {
  set pins {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "rebuffer: the pin $name is not found once"
    }
    lappend pins $pin
  }
  return $pins
}

# A new buffer on net_name that drives the pins named, which may be on other
# nets; returns the buffer's name and its output net's name.
proc rebuffer::insert {cell net_name names x y prefix} {
  variable inserted
  set inst [insert_buffer -buffer_cell $cell -net $net_name -load_pins [sta_pins $names] \
    -location [list [microns $x] [microns $y]] -buffer_name $prefix -net_name ${prefix}_net \
    -load_pins_on_diff_nets]
  set db_inst [find_inst [get_full_name $inst]]
  set name [$db_inst getName]
  lappend inserted $name
  return [list $name [[output_net $db_inst] getName]]
}

# As insert, with repeaters every REACH um on the way from the driver of
# net_name, so that no new wire is longer than that.
proc rebuffer::insert_toward {cell net_name names x y prefix} {
  variable reach
  set net [find_net $net_name]
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$driver eq ""} {
    return [insert $cell $net_name $names $x $y $prefix]
  }
  lassign [$driver getAvgXY] found from_x from_y
  set step [dbu $reach]
  while {[set distance [expr {hypot($x - $from_x, $y - $from_y)}]] > $step} {
    set from_x [expr {round($from_x + ($x - $from_x) * $step / $distance)}]
    set from_y [expr {round($from_y + ($y - $from_y) * $step / $distance)}]
    lassign [insert $cell $net_name $names $from_x $from_y ${prefix}_repeater] name net_name
  }
  return [insert $cell $net_name $names $x $y $prefix]
}

# PORT NETWORKS AS TREES
# The tree: every group of the halving gets a buffer on its parent's net.
proc rebuffer::tree {net_name points prefix depth} {
  variable leaf_fanout
  variable leaf_span
  variable tree_cell
  lassign [span $points] width height
  if {$depth > 0 && ([llength $points] == 1
      || ([llength $points] <= $leaf_fanout && max($width, $height) <= $leaf_span))} {
    return
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  set parts [expr {[llength $sorted] == 1 ? [list $sorted] \
    : [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]}]
  foreach part $parts {
    lassign [centroid $part] x y
    lassign [insert_toward $tree_cell $net_name [lmap point $part {lindex $point 0}] $x $y $prefix] name out
    tree $out $part $prefix [expr {$depth + 1}]
  }
}

# Placement buffers scan_en, test_mode and the clock gates' test enable as
# chains, so the far loads are reached late and the leaf nets break the slew
# limit. The buffers that drive loads keep them, a tree of new buffers drives
# their inputs, and buffers left without a load are removed. Returns the
# number of buffers that keep loads.
proc rebuffer::network {port} {
  return [network_below [[[ord::get_db_block] findBTerm $port] getNet] $port]
}

proc rebuffer::network_below {net label} {
  variable removed
  set block [ord::get_db_block]
  if {$net eq "NULL"} {
    error "rebuffer: no net for $label"
  }
  # The single-load chain from the port (its hold buffers and input buffer)
  # stays; the tree hangs on the first net with more than one load.
  while {[llength [set loads [loads $net]]] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set net [output_net [[lindex $loads 0] getInst]]
  }
  set root [$net getName]
  set buffers {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [loads $current] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend buffers $inst
        lappend queue [output_net $inst]
      }
    }
  }
  set sinks {}
  set idle {}
  foreach inst $buffers {
    set terminal [llength [[output_net $inst] getBTerms]]
    foreach iterm [loads [output_net $inst]] {
      if {![is_buffer [$iterm getInst]]} {
        incr terminal
      }
    }
    if {$terminal} {
      lappend sinks [input_iterm $inst]
    } else {
      lappend idle [$inst getName]
    }
  }
  puts "rebuffer: $label network below [$net getName]: [llength $buffers] buffers,\
    [llength $sinks] with loads, [llength $idle] without"
  if {![llength $sinks]} {
    return 0
  }
  tree $root [points $sinks] ${label}_tree 0
  # Buffers that drove only other buffers now drive nothing, once the idle
  # buffers that they drive are gone.
  set pending $idle
  while {[llength $pending]} {
    set left {}
    foreach name $pending {
      set inst [$block findInst $name]
      set out [output_net $inst]
      if {[llength [loads $out]]} {
        lappend left $name
        continue
      }
      set out_name [$out getName]
      delete_instance [get_cells $name]
      if {[set net [$block findNet $out_name]] ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        delete_net [get_nets $out_name]
      }
      lappend removed $name
    }
    if {[llength $left] == [llength $pending]} {
      error "rebuffer: [llength $left] buffers of the $label network still drive pins, first [lindex $left 0]"
    }
    set pending $left
  }
  return [llength $sinks]
}

# NETS OVER THE SLEW LIMIT
# The next larger cell of the same function and threshold voltage, two sizes
# up where there is one, else one; empty if there is none.
proc rebuffer::larger_cell {master} {
  foreach {pattern sizes} {
    INV {x1 x2 x3 x4 x5 x6 x8 x11 x13}
    BUF {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f}
    AO21 {x1 x2}
    AND2 {x2 x4 x6}
    OR2 {x2 x4 x6}
    NAND2 {x1 x2}
    NOR2 {x1 x2}
  } {
    if {![regexp "^${pattern}(x\[0-9\]+f?)_ASAP7_75t_(\[A-Z\]+)\$" $master -> size flavor]} {
      continue
    }
    set index [lsearch -exact $sizes $size]
    if {$index < 0} {
      return ""
    }
    foreach step {2 1} {
      set candidate [lindex $sizes [expr {$index + $step}]]
      if {$candidate ne "" && [llength [get_lib_cells -quiet */${pattern}${candidate}_ASAP7_75t_$flavor]]} {
        return ${pattern}${candidate}_ASAP7_75t_$flavor
      }
    }
    return ""
  }
  return ""
}

# One net over the slew limit.
proc rebuffer::mend {net_name} {
  variable leaf_fanout
  variable split_span
  variable split_cell
  variable resized
  set block [ord::get_db_block]
  set net [find_net $net_name]
  if {$net eq "NULL"} {
    return "gone"
  }
  if {[$net getSigType] ne "SIGNAL"} {
    return "left alone: [$net getSigType] net"
  }
  set net_name [$net getName]
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set loads [loads $net]
  if {$driver eq "" || ![llength $loads]} {
    return "left alone: no driving pin or no load"
  }
  set driver_inst [$driver getInst]
  set master [[$driver_inst getMaster] getName]
  lassign [$driver getAvgXY] found dx dy
  set points [points $loads]
  set groups [groups $points $leaf_fanout $split_span]
  if {[llength $groups] > 1} {
    if {[is_buffer $driver_inst]} {
      # The group nearest the driver stays on it; each other group gets a
      # clone of the driver on the driver's input net, so that no stage is
      # added.
      set nearest ""
      set best 1e99
      foreach group $groups {
        lassign [centroid $group] x y
        set distance [expr {hypot($x - $dx, $y - $dy)}]
        if {$distance < $best} {
          set best $distance
          set nearest $group
        }
      }
      set input_net [[input_iterm $driver_inst] getNet]
      foreach group $groups {
        if {$group eq $nearest} {
          continue
        }
        lassign [centroid $group] x y
        insert_toward $master [$input_net getName] [lmap point $group {lindex $point 0}] $x $y rebuffer_clone
      }
      return "cloned [$driver_inst getName] for [expr {[llength $groups] - 1}] of [llength $groups] groups"
    }
    foreach group $groups {
      lassign [centroid $group] x y
      insert_toward $split_cell $net_name [lmap point $group {lindex $point 0}] $x $y rebuffer_split
    }
    return "split into [llength $groups] groups"
  }
  # Few loads: a long way gets repeaters, a short one a larger driver.
  lassign [centroid $points] x y
  if {[microns [expr {hypot($x - $dx, $y - $dy)}]] > $split_span} {
    insert_toward $split_cell $net_name [lmap point $points {lindex $point 0}] $x $y rebuffer_repeat
    return "buffered toward its loads"
  }
  set larger [larger_cell $master]
  if {$larger ne "" && ![[$driver_inst getMaster] isSequential]} {
    replace_cell [get_cells [$driver_inst getName]] [lindex [get_lib_cells */$larger] 0]
    lappend resized [$driver_inst getName]
    return "resized [$driver_inst getName] from $master to $larger"
  }
  insert $split_cell $net_name [lmap point $points {lindex $point 0}] \
    [expr {($x + $dx) / 2}] [expr {($y + $dy) / 2}] rebuffer_repeat
  return "buffer halfway"
}

# The nets with a pin over the threshold in any of the modes named, read from
# the timer's report; each mode's limit is put back to the specification's
# after.
proc rebuffer::slow_nets {threshold_ps limit_ps modes corner} {
  set report [file join $::env(BUILD_DIR) 10_eco_slews.rpt]
  foreach mode $modes {
    sta::set_cmd_scene [sta::find_scene ${mode}_$corner]
    set_max_transition $threshold_ps [current_design]
  }
  set count [sta::max_slew_violation_count]
  report_check_types -max_slew -violators > $report
  foreach mode $modes {
    sta::set_cmd_scene [sta::find_scene ${mode}_$corner]
    set_max_transition $limit_ps [current_design]
  }
  set nets [dict create]
  set pins [dict create]
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $pin_name]
    }
    if {![llength $pin]} {
      error "rebuffer: the report names $pin_name, which is no pin or port"
    }
    dict set pins $pin_name 1
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      dict set nets [get_full_name $net] 1
    }
  }
  close $channel
  if {$count && ![dict size $pins]} {
    error "rebuffer: $count pins over $threshold_ps ps, and none read from $report"
  }
  puts "rebuffer: [dict size $pins] pins over $threshold_ps ps on [dict size $nets] nets"
  return [dict keys $nets]
}
