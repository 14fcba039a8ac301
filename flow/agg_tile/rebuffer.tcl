# TEST NETWORKS AS TREES
# Sourced by the tile's placement (flow/agg_tile/trees.tcl).

namespace eval rebuffer {
  variable leaf_fanout 8
  variable leaf_span 60.0
  variable reach 100.0
  variable tree_cell BUFx6f_ASAP7_75t_L
  variable inserted {}
  variable removed {}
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
  if {$driver ne ""} {
    lassign [$driver getAvgXY] found from_x from_y
  } elseif {[llength [$net getBTerms]]} {
    # A port drives the net, so the repeaters start at its pin.
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set from_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set from_y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    return [insert $cell $net_name $names $x $y $prefix]
  }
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
