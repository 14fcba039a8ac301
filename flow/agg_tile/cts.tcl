source $::env(PROJECT_ROOT)/flow/open.tcl
set_thread_count $::env(NUM_CORES)

# CORNERS
# The partitions' views come one for each corner, so setup is repaired
# against the slow views and hold against the fast ones.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(BUILD_DIR)/7_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# CLOCK SINKS
# Only the registers stay on the port's net for now. Macros, partitions and
# the test clock mux are hung on the tree once it is built, because the tree
# builder balances them as sinks with their own insertion and overshot.
set clock_net [[$block findBTerm clk_core] getNet]
set registers {}
set gates {}
set srams {}
set partitions {}
set legs {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if {[string match fakeram* [$master getName]]} {
    lappend srams $iterm
  } elseif {[$master isBlock]} {
    lappend partitions $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $iterm
  } elseif {[$master isSequential]} {
    lappend registers $iterm
  } else {
    lappend legs $iterm
  }
}
puts "clk_core sinks: [llength $registers] registers, [llength $gates] clock gates,\
  [llength $srams] SRAMs, [llength $partitions] partitions, [llength $legs] mux legs"
if {![llength $legs]} {
  error "no clock mux leg on clk_core"
}
foreach iterm [concat $srams $partitions $legs] {
  $iterm disconnect
}

# PORT BUFFERS
buffer_ports -inputs -outputs
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# SPINE OUTLINE
set spine_top 1e9
foreach iterm $partitions {
  set spine_top [expr {min($spine_top, [microns [[[$iterm getInst] getBBox] yMin]])}]
}
set core [$block getCoreArea]
set spine_left [microns [$core xMin]]
set spine_width [expr {[microns [$core xMax]] - $spine_left}]
set spine_bottom [microns [$core yMin]]
set trunk_y [expr {($spine_bottom + $spine_top) / 2}]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

proc place_buffer {name cell x y input} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] ${name}_buffer]
  set output [odb::dbNet_create [ord::get_db_block] $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $output
}

# ROOT
set trunk_cell BUFx16f_ASAP7_75t_L
set root [place_buffer clk_core_root $trunk_cell $port_x [expr {$spine_bottom + 1}] $clock_net]

# SPINE H-TREE
# Three binary levels along the spine's middle line end in eight taps, one
# for each eighth of the spine's length, so that every tap is reached over
# the same wire length from the root.
set trunk_levels {}
set spine_net [place_buffer clk_core_spine $trunk_cell $port_x $trunk_y $root]
set level [list [list $spine_net \
  [expr {$spine_left + $spine_width / 2}]]]
foreach depth {1 2 3} {
  set step [expr {$spine_width / pow(2, $depth + 1)}]
  set next {}
  foreach branch $level {
    lassign $branch net x
    foreach child_x [list [expr {$x - $step}] [expr {$x + $step}]] {
      lappend next [list [place_buffer clk_core_spine_${depth}_[llength $next] $trunk_cell $child_x $trunk_y $net] $child_x]
    }
  }
  set level $next
  lappend trunk_levels [lmap branch $level {lindex $branch 0}]
}
set taps [lmap branch $level {lindex $branch 0}]
set tap_width [expr {$spine_width / [llength $taps]}]
proc tap_index {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [expr {min([llength $::taps] - 1, max(0, int(([microns $x] - $::spine_left) / $::tap_width)))}]
}
foreach iterm $registers {
  set tap [lindex $taps [tap_index $iterm]]
  $iterm disconnect
  $iterm connect $tap
}

# GATE DRIVERS
# The clock gates of each tap hang on a buffer and a tree of their own,
# beside the tree that the builder makes for the tap's registers. A gate and
# the tree behind it take two to three stages more than a leaf buffer, so the
# gates must not sit at the leaves of the tap's tree.
set gate_nets {}
foreach iterm $gates {
  dict set gate_tap $iterm [tap_index $iterm]
  dict lappend tap_gates [tap_index $iterm] $iterm
}
dict for {index members} $tap_gates {
  set xs [lmap iterm $members {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $members {lindex [$iterm getAvgXY] 2}]
  set x [microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
  set y [microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set net [place_buffer clk_core_gates_$index $trunk_cell $x $y [lindex $taps $index]]
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $net
  }
  dict set gate_nets $index $net
}

# PARTITION TRUNK
# The branch runs along a line just above the spine's macros, where the
# global router finds free upper-layer tracks, and rises to a buffer beside
# each partition clock pin. The strip under the partitions' south edges is
# full of signals to their pins, and the router takes a clock net there
# round it, down to M2. Each stage drives at most about 150 um, SLVT buffers
# because the branch is wire-bound and sets how early the partitions can be
# clocked. The net into each partition pin is a leaf, which the router takes
# on signal layers, so it is kept a few microns long.
set partition_cell BUFx16f_ASAP7_75t_SL
set pins [lsort -real -index 0 [lmap iterm $partitions {
  lassign [$iterm getAvgXY] found x y
  list [microns $x] $iterm
}]]
set macro_top $spine_bottom
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [microns [[$inst getBBox] yMax]] < $spine_top} {
    set macro_top [expr {max($macro_top, [microns [[$inst getBBox] yMax]])}]
  }
}
set branch_y [expr {$macro_top + 4}]
set pin_y [expr {$spine_top - 3}]
set centre [expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2}]
set partition_net [place_buffer clk_core_partitions $partition_cell $centre $branch_y $root]
set branch_nets [list $partition_net]
foreach {west east} $pins side {west east} {
  set x [expr {([lindex $west 0] + [lindex $east 0]) / 2}]
  set repeat_net [place_buffer clk_core_partitions_${side}_repeat $partition_cell \
    [expr {($centre + $x) / 2}] $branch_y $partition_net]
  set side_net [place_buffer clk_core_partitions_$side $partition_cell $x $branch_y $repeat_net]
  lappend branch_nets $repeat_net $side_net
  foreach pin [list $west $east] {
    lassign $pin pin_x iterm
    set name [[$iterm getInst] getName]
    set pin_net [place_buffer clk_core_$name $partition_cell $pin_x $pin_y $side_net]
    $iterm connect $pin_net
  }
}
detailed_placement

# TRUNK ROUTING RULE
# Double spacing on the root, the H-tree and the partition branch, at the
# layers' own width. At double width the detailed router was still left,
# after eight iterations, with about 110 shapes of those nets on M4 and M5
# that were not rectangles, where the kit allows rectangles only.
create_ndr -name clock_trunk -width {M4:M7 *1} -spacing {M4:M7 *2}
foreach net [concat $root $spine_net {*}$trunk_levels $branch_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
# REGION TREES
# The tree builder builds each tap's tree, and the trees behind every clock
# gate and the test clock mux, but nothing above the taps.
set leg_nets {}
set leg_outputs {}
foreach iterm $legs {
  set net [[lindex [lmap pin [[$iterm getInst] getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getNet]
  while {[llength [set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]]] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] isSequential]} {
      break
    }
    set net [[lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getNet]
  }
  puts "mux leg [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reaches [$net getName]"
  lappend leg_outputs [[$net getFirstOutput] getInst]
  lappend leg_nets $net
}
set gated_nets [lmap iterm $gates {[[$iterm getInst] findITerm GCLK] getNet}]
set tree_nets [lmap net [concat $taps [dict values $gate_nets] $gated_nets $leg_nets] {$net getName}]
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -clk_nets [join $tree_nets " "] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# The builder clones a cell of large fanout in a tree (the gate buffer of the
# eighth with the fill gate of the gather queue) and left the clone's input
# unconnected, so that 128 registers had no clock. Each clone's open inputs
# take the original's nets.
foreach inst [$block getInsts] {
  if {![regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> name] || [set original [$block findInst $name]] eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set twin [$original findITerm [[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [$twin getNet] ne "NULL"} {
      $iterm connect [$twin getNet]
      puts "[$inst getName]/[[$iterm getMTerm] getName] joined to [[$twin getNet] getName]"
    }
  }
  # A cloned gate can lie 200 um from its original, whose clock net then
  # reaches it with several hundred ps of slew. It takes the clock net of the
  # nearest gate of the eighth where it lies, and is balanced with that
  # eighth.
  set clock_pin [$original findITerm CLK]
  if {$clock_pin ne "NULL" && [dict exists $gate_tap $clock_pin]} {
    set clone_pin [$inst findITerm CLK]
    set index [tap_index $clone_pin]
    lassign [$clone_pin getAvgXY] found x y
    set neighbour ""
    set best 1e18
    foreach iterm [dict get $tap_gates $index] {
      lassign [$iterm getAvgXY] found gate_x gate_y
      set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
      if {$iterm ne $clone_pin && [$iterm getNet] ne "NULL" && $distance < $best} {
        set neighbour $iterm
        set best $distance
      }
    }
    if {$neighbour ne ""} {
      $clone_pin disconnect
      $clone_pin connect [$neighbour getNet]
      puts "[$inst getName]/CLK joined to [[$neighbour getNet] getName], of eighth $index"
    }
    lappend gates $clone_pin
    dict set gate_tap $clone_pin $index
    dict lappend tap_gates $index $clone_pin
  }
}

# The builder clones a clock gate of large fanout after it has chosen its
# nets, and leaves the clone's registers unbuffered (128 on one net). A
# second call of the builder stops with CTS-0065, so such a net is split
# here into leaf buffers of at most 16 registers each, grouped by place,
# behind one buffer beside the gate. The gate is a weak cell (ICGx1), too
# weak for leaves of 32 on its own output or for a buffer far away at the
# registers' centre.
proc centroid {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
    [microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
}
proc centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}
# Registers halved by place, along the longer side, until each group has at
# most 16 within LEAF_SPAN of half perimeter.
proc halves {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
  set height [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {[llength $points] == 1 || ([llength $points] <= 16 && $width + $height <= $::env(LEAF_SPAN))} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halves [lrange $sorted 0 [expr {$half - 1}]]] [halves [lrange $sorted $half end]]]
}
foreach inst [insts_of_master ICG*] {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] <= 33} {
    continue
  }
  set loads [lsort -integer -index 0 [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm
  }]]
  puts "[$inst getName]: [llength $loads] registers split over leaf buffers"
  set name [string map {/ _ \\ {} \[ _ \] _} [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }
  lassign [$inst getLocation] gate_x gate_y
  set trunk [place_buffer ${name}_trunk $trunk_cell [microns $gate_x] [microns $gate_y] $net]
  set groups [halves $loads]
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    set leaf [place_buffer ${name}_leaf_$index BUFx8_ASAP7_75t_L {*}[centroid $group] $trunk]
    foreach load $group {
      [lindex $load 2] connect $leaf
    }
  }
}
# LEAF SPLITS
# The router takes a leaf clock net (one that drives register clock pins) on
# M2 and M3, so a leaf whose registers spread over more than
# LEAF_SPAN um of half perimeter reads too much slew and delay once routed.
# Such a leaf's loads are halved by place, along the longer side, until each
# group lies within LEAF_SPAN. The first group keeps the buffer, moved to its
# centre; each other group takes a twin of the buffer at its centre, fed from
# the same net, so that every load keeps its level. The nets into the twins
# drive buffers only and go on the clock layers.
proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
proc span_groups {items} {
  set points [lmap item $items {lindex $item 0}]
  if {[llength $items] == 1 || [span $points] <= $::env(LEAF_SPAN)} {
    return [list $items]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] [lmap item $items {
    list {*}[lindex $item 0] [lindex $item 1]
  }]]
  set items [lmap item $sorted {list [lrange $item 0 1] [lindex $item 2]}]
  set half [expr {[llength $items] / 2}]
  return [concat [span_groups [lrange $items 0 [expr {$half - 1}]]] \
    [span_groups [lrange $items $half end]]]
}
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    continue
  }
  # The builder's dummy loads (clkload*) go with the registers.
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set others [lmap iterm $loads {
    set master [[$iterm getInst] getMaster]
    expr {([$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]])
      || [string match clkload* [[$iterm getInst] getName]] ? [continue] : $iterm}
  }]
  if {![llength $loads] || [llength $others]} {
    continue
  }
  if {[span [lmap iterm [concat $driver $loads] {centre $iterm}]] > $::env(LEAF_SPAN)} {
    lappend leaves $net $loads
  }
}
set twins 0
foreach {net loads} $leaves {
  set groups [span_groups [lmap iterm $loads {list [centre $iterm] $iterm}]]
  set inst [[$net getFirstOutput] getInst]
  set name [string map {/ _ \\ {} \[ _ \] _} [$net getName]]
  lassign [centroid [lmap item [lindex $groups 0] {lindex $item 0}]] x y
  $inst setLocation [dbu $x] [dbu $y]
  set index 0
  foreach group [lrange $groups 1 end] {
    set twin [place_buffer ${name}_split_[incr index] [[$inst getMaster] getName] \
      {*}[centroid [lmap item $group {lindex $item 0}]] [[$inst findITerm A] getNet]]
    foreach item $group {
      set iterm [lindex $item 1]
      $iterm disconnect
      $iterm connect $twin
    }
    incr twins
  }
}
puts "leaf clock nets split: [expr {[llength $leaves] / 2}], with $twins twin buffers"
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE
# Every branch that the builder left apart is hung on the tree level whose
# arrival, plus the branch's own delay, comes closest to the mean of the
# free-running registers. Arrivals are read at the slow corner, which binds
# the insertion limit.
proc arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk_core slow]} {
    error "no clk_core arrival at [get_full_name $pin]"
  }
  return [expr {1e12 * [dict get $times clk_core slow]}]
}
proc driver_arrival {net} {
  return [arrival [$net getFirstOutput]]
}
proc register_arrivals {clock} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies {agg_part fakeram_256x64 fakeram7_128x64}] $clock] {
    dict set found [sta::sta_to_db_pin $pin] [expr {1e12 * [dict get $corners slow]}]
  }
  return $found
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The nets from a clock pin's net up to, not including, the first stop net,
# nearest first.
proc ancestors {net stops} {
  set found {}
  while {$net ne "NULL" && $net ni $stops} {
    lappend found $net
    set inst [[$net getFirstOutput] getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set net [$input getNet]
  }
  return $found
}

# The clock gate that a register's clock passes, or none.
set gate_of_net {}
proc gate_of {net} {
  global gate_of_net
  set path {}
  set gate ""
  while {$net ne "NULL" && $net ne $::clock_net} {
    if {[dict exists $gate_of_net $net]} {
      set gate [dict get $gate_of_net $net]
      break
    }
    lappend path $net
    set inst [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate $inst
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  foreach net $path {
    dict set gate_of_net $net $gate
  }
  return $gate
}

proc nearest {iterm places} {
  lassign [centre $iterm] x y
  set best ""
  set best_distance 1e18
  foreach {cx cy candidate} $places {
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# The net among the candidates whose driver's arrival plus the branch delay
# comes closest to the target.
proc best_feed {candidates delay target} {
  set best ""
  set best_error 1e18
  foreach net $candidates {
    set error [expr {abs([driver_arrival $net] + $delay - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return $best
}

proc classify {} {
  global free gated target
  set free {}
  set gated {}
  dict for {iterm time} [register_arrivals clk_core] {
    set gate [gate_of [$iterm getNet]]
    if {$gate eq ""} {
      dict set free $iterm $time
    } else {
      dict lappend gated $gate $time
    }
  }
  set target [mean [dict values $free]]
}
proc feed_net {net} {
  return [[[[$net getFirstOutput] getInst] findITerm A] getNet]
}

# TAP DELAYS
# The builder's trees differ by a stage between eighths with few and many
# registers. An eighth whose free registers come more than 20 ps before the
# mean gets a delay buffer ahead of its tap.
proc delay_early_taps {rounds} {
  global free target taps trunk_cell gate_of_net
  set added 0
  foreach round $rounds {
    set gate_of_net {}
    classify
    set times {}
    dict for {iterm time} $free {
      dict lappend times [tap_index $iterm] $time
    }
    set early {}
    dict for {index values} $times {
      set offset [expr {[mean $values] - $target}]
      puts [format "tap %d: %d free registers, %+.1f ps from their mean %.1f ps" $index [llength $values] $offset $target]
      if {$offset < -20} {
        lappend early $index
      }
    }
    if {![llength $early]} {
      break
    }
    incr added [llength $early]
    foreach index $early {
      set tap_buffer [[[lindex $taps $index] getFirstOutput] getInst]
      set input [$tap_buffer findITerm A]
      lassign [centre $input] x y
      set delayed [place_buffer clk_core_spine_delay_${index}_$round $trunk_cell [microns $x] [microns $y] [$input getNet]]
      $input disconnect
      $input connect $delayed
    }
    estimate_parasitics -placement
  }
  return $added
}

# CLOCK GATES
# A gated register comes two or three stages after a free one of the same
# eighth (the gate buffer's tree, the gate and the tree behind it), so each
# eighth's gate buffer moves up the spine's H-tree as a group, to the net
# whose arrival plus the group's own delay comes closest to the free
# registers' mean. Gates moved one by one load a tree net too much. The
# H-tree's levels lie 45 to 80 ps apart at SS, so a group takes delay buffers behind
# the level that makes it early, and an early group takes one more.
proc group_times {index} {
  global gated tap_gates
  set times {}
  foreach iterm [dict get $tap_gates $index] {
    if {[dict exists $gated [$iterm getInst]]} {
      lappend times {*}[dict get $gated [$iterm getInst]]
    }
  }
  return $times
}
proc move_gate_groups {round} {
  global gate_nets clock_net root target trunk_cell
  set moved 0
  dict for {index net} $gate_nets {
    set times [group_times $index]
    if {![llength $times]} {
      continue
    }
    set input [[[$net getFirstOutput] getInst] findITerm A]
    set delay [expr {[mean $times] - [arrival $input]}]
    set offset [expr {[mean $times] - $target}]
    puts [format "gate group %d: %d registers, %+.1f ps from the mean, fed from %s" \
      $index [llength $times] $offset [[$input getNet] getName]]

    # A late group moves to the latest net up the H-tree that makes it early,
    # and takes back the difference in delay buffers of about 20 ps each.
    if {$offset > 15} {
      set feed ""
      foreach net [ancestors [$input getNet] [list $clock_net $root]] {
        set early [expr {[driver_arrival $net] + $delay - $target}]
        if {$early <= 0} {
          set feed $net
          break
        }
      }
      if {$feed eq ""} {
        continue
      }
      set count [expr {min(4, int(round(-$early / 20.0)))}]
      $input disconnect
      lassign [centre $input] x y
      for {set step 1} {$step <= $count} {incr step} {
        set feed [place_buffer clk_core_gates_delay_${index}_${round}_$step $trunk_cell [microns $x] [microns $y] $feed]
      }
      $input connect $feed
      puts [format "gate group %d: fed %+.1f ps early, with %d delay buffers" $index $early $count]
      incr moved
    } elseif {$offset < -20} {
      lassign [centre $input] x y
      set delayed [place_buffer clk_core_gates_delay_${index}_$round $trunk_cell [microns $x] [microns $y] [$input getNet]]
      $input disconnect
      $input connect $delayed
      incr moved
    }
  }
  puts "gate groups moved in round $round: $moved"
  return $moved
}

# A gate whose own registers are still late by more than 20 ps is fed
# earlier. The late gates on one net share a feeder buffer beside them, hung
# on the net up the tree whose arrival, plus the feeder's and the gates' own
# delay, comes closest to the free registers' mean, so that one load is
# added to the tree in place of several.
set feeder_delay 25.0
proc move_late_gates {round} {
  global gates gated target clock_net root feeder_delay
  set late {}
  foreach iterm $gates {
    set gate [$iterm getInst]
    if {![dict exists $gated $gate]} {
      continue
    }
    set delay [expr {[mean [dict get $gated $gate]] - [arrival $iterm]}]
    if {[driver_arrival [$iterm getNet]] + $delay - $target > 20} {
      dict lappend late [$iterm getNet] [list $iterm $delay]
    }
  }
  set moved 0
  dict for {net members} $late {
    set iterms [lmap member $members {lindex $member 0}]
    set delay [mean [lmap member $members {lindex $member 1}]]
    set candidates [lrange [ancestors $net [list $clock_net $root]] 1 end]
    set feed [best_feed $candidates [expr {$delay + $feeder_delay}] $target]
    if {$feed eq ""} {
      continue
    }
    lassign [centroid [lmap iterm $iterms {centre $iterm}]] x y
    set feeder [place_buffer clk_core_gates_feed_${round}_$moved BUFx8_ASAP7_75t_L $x $y $feed]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $feeder
    }
    incr moved [llength $iterms]
  }
  puts "clock gates moved in round $round: $moved"
  return $moved
}

# BALANCING PASSES
# Each move loads or unloads the H-tree's nets and so shifts the free
# registers' mean, so the three steps repeat until a pass moves nothing.
proc balance {passes} {
  global gate_of_net target
  foreach pass $passes {
    set moved [delay_early_taps $pass]
    set gate_of_net {}
    classify
    incr moved [move_gate_groups $pass]
    estimate_parasitics -placement
    set gate_of_net {}
    classify
    incr moved [move_late_gates $pass]
    estimate_parasitics -placement
    set gate_of_net {}
    classify
    puts [format "balancing pass %d: %d moves, free registers' mean %.1f ps at SS" $pass $moved $target]
    if {!$moved} {
      break
    }
  }
}
balance {1 2 3 4}
set free_places [concat {*}[lmap iterm [dict keys $free] {list {*}[centre $iterm] $iterm}]]

# SRAM CLOCKS
# Each SRAM takes a buffer of its own beside its clock pin, so that its
# 25 fF pin loads no tree net.
set sram_buffer BUFx8_ASAP7_75t_L
set sram_delay 30.0
set sram_feeds {}
set gate_stops [concat $clock_net $root {*}$trunk_levels]
foreach iterm $srams {
  set reference [nearest $iterm $free_places]
  lappend sram_feeds $iterm [best_feed [ancestors [$reference getNet] $gate_stops] $sram_delay $target]
}
foreach {iterm feed} $sram_feeds {
  set name [string map {/ _ \\ {} \[ _ \] _} [[$iterm getInst] getName]]
  lassign [centre $iterm] x y
  $iterm connect [place_buffer ${name}_clock $sram_buffer [microns $x] [microns $y] $feed]
}
estimate_parasitics -placement

# The buffer and the SRAM's pin take more than the 30 ps assumed above, so
# each SRAM's feed is chosen again from its measured delay.
foreach iterm $srams {
  set input [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
  set delay [expr {[arrival $iterm] - [arrival $input]}]
  set feed [best_feed [ancestors [[nearest $iterm $free_places] getNet] $gate_stops] $delay $target]
  if {$feed ne [$input getNet]} {
    $input disconnect
    $input connect $feed
  }
  puts [format "%s: %.1f ps behind its buffer, fed from %s" [[$iterm getInst] getName] $delay [$feed getName]]
}
estimate_parasitics -placement

# TEST CLOCK MUX
# In shift the fabric registers take clk_core through the mux. The leg gets
# a buffer beside the mux, which is timed with test_mode raised, first from
# the nearest free register's leaf net, to find the leg's own delay.
set fabric_registers [dict keys [register_arrivals clk_fabric]]
set_case_analysis 1 [get_ports test_mode]
foreach iterm $legs output $leg_outputs {
  # The placer left the leg's gate beside the test pins, far from the mux
  # output, and the clock then ran over that wire unbuffered. The gate moves
  # to the mux output, so that only the static test_mode crosses the distance.
  if {$output ne [$iterm getInst]} {
    [$iterm getInst] setLocation {*}[$output getLocation]
  }
  set reference [nearest $iterm $free_places]
  lassign [centre $iterm] x y
  set leg_net [place_buffer clk_core_test_leg $sram_buffer [microns $x] [microns $y] [$reference getNet]]
  $iterm connect $leg_net
  set leg_input [[$block findInst clk_core_test_leg_buffer] findITerm A]
  estimate_parasitics -placement
  set shift [register_arrivals clk_core]
  set delay [expr {[mean [lmap pin $fabric_registers {dict get $shift $pin}]] - [arrival $leg_input]}]
  set feed [best_feed [ancestors [$reference getNet] [concat $clock_net $root [lindex $trunk_levels 0]]] $delay $target]
  $leg_input disconnect
  $leg_input connect $feed
  puts [format "mux leg: %.1f ps behind its buffer, fed from %s" $delay [$feed getName]]
}
set_case_analysis 0 [get_ports test_mode]

# Buffers left without loads by the moves above
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {([string match clkbuf* [$inst getName]] || [string match clk_core_gates_delay_* [$inst getName]]
        || [string match clk_core_gates_feed_* [$inst getName]])
        && $output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] == 1} {
      set net [$output getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      incr found
    }
  }
}
puts "clock buffers without loads removed: $removed"
detailed_placement
estimate_parasitics -placement

# TREE SUMMARY
proc tree_summary {} {
  set arrivals [register_arrivals clk_core]
  set free {}
  set gated {}
  dict for {iterm time} $arrivals {
    if {[gate_of [$iterm getNet]] eq ""} {
      lappend free $time
    } else {
      lappend gated $time
    }
  }
  set all [dict values $arrivals]
  set spine [mean $all]
  puts [format "spine registers at SS: free %.1f to %.1f, gated %.1f to %.1f, mean %.1f ps" \
    [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free] \
    [tcl::mathfunc::min {*}$gated] [tcl::mathfunc::max {*}$gated] $spine]
  foreach iterm [concat $::srams $::partitions] {
    puts [format "%s at SS: %.1f ps" [[$iterm getInst] getName] [arrival $iterm]]
  }
}

# PARTITION BALANCE
# A partition's registers come PARTITION_INSERTION after its clock pin. Delay
# buffers ahead of the branch bring early partitions to the spine registers'
# mean, and delay buffers ahead of the spine's H-tree bring the spine to late
# ones, since the branch from the clock port to the partitions' pins is
# already as short as the floorplan allows.
proc partition_offset {} {
  set spine [mean [dict values [register_arrivals clk_core]]]
  set pins [mean [lmap iterm $::partitions {arrival $iterm}]]
  return [expr {$pins + $::env(PARTITION_INSERTION) - $spine}]
}
proc delay_input {input name} {
  lassign [centre $input] x y
  set delayed [place_buffer $name BUFx4_ASAP7_75t_SL [microns $x] [microns $y] [$input getNet]]
  assign_ndr -ndr clock_trunk -net [$delayed getName]
  $input disconnect
  $input connect $delayed
  detailed_placement
  estimate_parasitics -placement
}
proc balance_partitions {} {
  global block
  for {set step 1} {$step <= 8} {incr step} {
    set offset [partition_offset]
    puts [format "partition registers %+.1f ps from the spine's mean" $offset]
    if {$offset < -10} {
      delay_input [[$block findInst clk_core_partitions_buffer] findITerm A] clk_core_partitions_delay_$step
    } elseif {$offset > 10} {
      delay_input [[$block findInst clk_core_spine_buffer] findITerm A] clk_core_spine_delay_$step
    } else {
      break
    }
  }
}
balance_partitions

set gate_of_net {}
tree_summary

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -scenes slow
puts [format "setup slack at slow %.1f ps, hold slack at fast %.1f ps" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
report_tns -max

# REPAIR
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect

# REPORT
estimate_parasitics -placement
set report $::env(BUILD_DIR)/8_cts.rpt
set summary [format "setup slack at slow %.1f ps, hold slack at fast %.1f ps, setup tns %.1f ps" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary
set gate_of_net {}
tree_summary
report_design_area
report_clock_skew -setup -scenes slow > $report
report_clock_skew -hold -scenes fast >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
set channel [open $report a]
puts $channel $summary
close $channel
report_design_area >> $report

save_stage 8_cts.odb
