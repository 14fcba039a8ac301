source $::env(PROJECT_ROOT)/flow/open.tcl
open_stage 5_power.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SHIFT ENABLE
# The scan flops shift only with scan_en and test_mode both high (interface
# document, section Test mode), so their SE pins take scan_en AND test_mode
# from one gate, on the net scan_shift. With test_mode low a raised scan_en
# changes no state.
set scan_shift [odb::dbNet_create $block scan_shift]
set scan_gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] scan_shift_gate]
# The RTL reads scan_en nowhere in the partition, so its port may have no net yet.
foreach {pin port} {A scan_en B test_mode} {
  set bterm [$block findBTerm $port]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $port]
  }
  [$scan_gate findITerm $pin] connect [$bterm getNet]
}
[$scan_gate findITerm Y] connect $scan_shift
set scan_enable $scan_shift
# At the tile the partitions' scan_en pins take the same net, so that a
# partition sees scan_en only in test mode, as its own gate also ensures.
foreach partition [insts_of_master agg_part] {
  set pin [$partition findITerm scan_en]
  $pin disconnect
  $pin connect $scan_shift
}

# SCAN FLOPS
# ASAP7 has no scan twin of DFFHQx4, which synthesis never uses here. Each
# DFFHQN becomes the SDFH of its drive and Vt, whose QN and D keep their
# meaning. Flops with an asynchronous reset have no twin and stay off the chains.
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9])(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFH$drive$vt] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  lappend flops $flop
}
puts "[llength $flops] flops replaced by scan flops"
global_connect

# PLACEMENT FOR STITCHING
global_placement -density $::env(PLACE_DENSITY)

# CHAINS BY LOCATION
# The flops are cut into equal chains by x. Each chain walks its strip in
# columns, north then south, so that it starts and ends near the south edge.
proc center_x {inst} { return [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}] }
proc center_y {inst} { return [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}] }

# Flops behind the clock mux see their edge later than those fed from the
# clock pin alone, so they lead the chains. The one change of domain in a
# chain then runs from the later clock to the earlier, whose hold is safe.
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|ICG)} [[$driver getMaster] getName]]} {
      return behind_mux
    }
    set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return clock_pin
}

set ranked {}
foreach flop $flops {
  lappend ranked [list [center_x $flop] [center_y $flop] $flop [expr {[clock_root $flop] eq "clock_pin"}]]
}
set ranked [lsort -integer -index 3 [lsort -integer -index 0 $ranked]]

# A chain must not end on a synchronizer's first stage, whose only load must
# be its second stage.
proc first_stage {flop} {
  foreach pattern $::env(SYNC_FIRST_STAGES) {
    if {[string match $pattern [$flop getName]]} {
      return 1
    }
  }
  return 0
}

# PARTITION SEGMENTS
# At the tile, chain 4k + i runs through chain i of u_partk, whose length the
# partition fixes. Each such chain starts with a segment of spine flops near
# the partition's scan_in pin, sized so that every chain of the tile comes out
# the same length. Segments take only flops clocked from the clock pin, like
# the partition's own, and no synchronizer's first stage.
proc segment_order {strip pin_x columns_width} {
  set west [tcl::mathfunc::min {*}[lmap entry $strip {lindex $entry 0}]]
  set east [tcl::mathfunc::max {*}[lmap entry $strip {lindex $entry 0}]]
  set columns [expr {2 * round(([microns $east] - [microns $west]) / (2 * $columns_width)) + 1}]
  set slots {}
  for {set column 0} {$column < $columns} {incr column} {
    lappend slots $column
  }
  if {$pin_x - $west < $east - $pin_x} {
    set slots [lreverse $slots]
  }

  # An odd number of columns, walked so that the last runs north and lies
  # nearest the pin.
  set order {}
  set turn 0
  foreach column $slots {
    set members {}
    foreach entry $strip {
      set slot [expr {min($columns - 1, ($columns * ([lindex $entry 0] - $west)) / max(1, $east - $west + 1))}]
      if {$slot == $column} {
        lappend members $entry
      }
    }
    if {$turn % 2} {
      set members [lsort -integer -decreasing -index 1 $members]
    } else {
      set members [lsort -integer -index 1 $members]
    }
    foreach entry $members {
      lappend order [lindex $entry 2]
    }
    incr turn
  }
  return $order
}

set partitions [insts_of_master agg_part]
set segments {}
if {[llength $partitions]} {
  set partition_db [odb::dbDatabase_create]
  odb::read_db $partition_db [file dirname $::env(BUILD_DIR)]/agg_part/7_place.odb
  set partition_flops 0
  foreach inst [[[$partition_db getChip] getBlock] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr partition_flops
    }
  }
  odb::dbDatabase_destroy $partition_db
  set inputs [lsearch -all -regexp [lmap mterm [[$db findMaster agg_part] getMTerms] {$mterm getName}] {^scan_in\[[0-9]+\]$}]
  set partition_chain [expr {int(ceil(double($partition_flops) / [llength $inputs]))}]

  # The partition cuts its flops into equal chains, so its longest chain
  # sets the length that every tile chain aims at.
  set through [expr {[llength $partitions] * [llength $inputs]}]
  set length [expr {round(double([llength $ranked] + $through * $partition_chain) / ($through + $::env(SCAN_CHAINS)))}]
  set segment [expr {max(0, $length - $partition_chain)}]
  puts "partition chains of $partition_chain flops, segments of $segment spine flops, chains of about $length"

  set claimed {}
  if {$segment == 0} {
    set partitions {}
  }
  foreach partition $partitions {
    set pins {}
    foreach iterm [$partition getITerms] {
      if {[regexp {^scan_in\[[0-9]+\]$} [[$iterm getMTerm] getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend pins [list $x $y $iterm]
      }
    }
    set pins [lsort -integer -index 0 $pins]
    set centre_x [expr {round(double([::tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]]) / [llength $pins])}]
    set centre_y [lindex $pins 0 1]

    # The flops nearest the partition's scan inputs, cut by x into one strip a pin
    set near {}
    foreach entry $ranked {
      lassign $entry x y flop direct
      if {$direct && ![first_stage $flop] && ![dict exists $claimed [$flop getName]]} {
        lappend near [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $entry]
      }
    }
    set near [lrange [lsort -integer -index 0 $near] 0 [expr {[llength $pins] * $segment - 1}]]
    if {[llength $near] < [llength $pins] * $segment} {
      error "[llength $near] flops left for the segments of [$partition getName]"
    }
    set group [lsort -integer -index 0 [lmap item $near {lindex $item 1}]]
    foreach pin $pins {
      set strip [lrange $group 0 $segment-1]
      set group [lrange $group $segment end]
      lassign $pin x y iterm
      set net [$iterm getNet]
      set ports {}
      if {$net ne "NULL"} {
        set ports [$net getBTerms]
      }
      if {[llength $ports] != 1 || ![regexp {^scan_in\[([0-9]+)\]$} [[lindex $ports 0] getName] -> port]} {
        error "[$partition getName]/[[$iterm getMTerm] getName] is not wired to a scan_in port"
      }
      dict set segments $port [list $iterm [segment_order $strip $x $::env(SCAN_COLUMN_WIDTH)]]
      foreach entry $strip {
        dict set claimed [[lindex $entry 2] getName] 1
      }
    }
  }
  set ranked [lmap entry $ranked {
    if {[dict exists $claimed [[lindex $entry 2] getName]]} {
      continue
    }
    set entry
  }]
}

# SPINE CHAINS
proc snake {strip columns_width} {
  set west [tcl::mathfunc::min {*}[lmap entry $strip {lindex $entry 0}]]
  set east [tcl::mathfunc::max {*}[lmap entry $strip {lindex $entry 0}]]
  set columns [expr {2 * max(1, round(([microns $east] - [microns $west]) / (2 * $columns_width)))}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach entry $strip {
      set slot [expr {min($columns - 1, ($columns * ([lindex $entry 0] - $west)) / max(1, $east - $west + 1))}]
      if {$slot == $column} {
        lappend members $entry
      }
    }
    if {$column % 2} {
      set members [lsort -integer -decreasing -index 1 $members]
    } else {
      set members [lsort -integer -index 1 $members]
    }
    foreach entry $members {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

set count $::env(SCAN_CHAINS)
set total [llength $ranked]
set chains {}
for {set chain 0} {$chain < $count} {incr chain} {
  set first [expr {$chain * $total / $count}]
  set last [expr {($chain + 1) * $total / $count - 1}]
  set order {}
  foreach domain {0 1} {
    set strip [lsearch -all -inline -index 3 -exact [lrange $ranked $first $last] $domain]
    if {[llength $strip]} {
      lappend order {*}[snake $strip $::env(SCAN_COLUMN_WIDTH)]
    }
  }
  lappend chains $order
}

# CHAIN ENDS
# A first stage at the end of a chain moves ahead of the nearest other flop.
set ended {}
foreach order $chains {
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [first_stage [lindex $order $end]]} {
    incr end -1
  }
  set order [concat [lrange $order 0 $end-1] [lrange $order $end+1 end] [list [lindex $order $end]]]
  lappend ended $order
}
set chains $ended

# A net left without a port or a load loses its driver, back to the tie
# cell, as long as each cell on the way drives nothing else.
proc drop_constant {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      return
    }
  }
  foreach iterm $drivers {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[string match BUF* $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      drop_constant $input
    } else {
      error "scan_out net [$net getName] is driven by $master, not by a constant"
    }
  }
  odb::dbNet_destroy $net
  puts "dropped constant net and its cells"
}

# STITCH
proc stitch {order previous} {
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }
  return $previous
}

# A segment takes the scan_in port's net and hands its last flop's output to
# the partition's pin.
foreach port [lsort -integer [dict keys $segments]] {
  lassign [dict get $segments $port] iterm order
  set input [$iterm getNet]
  $iterm disconnect
  $iterm connect [stitch $order $input]
  puts "chain $port: [llength $order] flops ahead of [[$iterm getInst] getName]/[[$iterm getMTerm] getName], [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

lassign $::env(MIN_BUF_CELL_AND_PORTS) buffer_cell buffer_in buffer_out
set offset $::env(SCAN_PORT_OFFSET)
set index 0
foreach order $chains {
  set port [expr {$offset + $index}]
  set previous [stitch $order [[$block findBTerm "scan_in\[$port\]"] getNet]]

  # The RTL ties the scan output low. The constant's cells (a buffer and its
  # tie cell) are dropped before the last flop drives the port through a
  # buffer, since the old net would keep the port's name and drive it twice.
  set output [$block findBTerm "scan_out\[$port\]"]
  set tied [$output getNet]
  $output disconnect
  drop_constant $tied
  set net [odb::dbNet_create $block "scan_out_$port"]
  $output connect $net
  set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] "scan_out_buffer_$port"]
  [$buffer findITerm $buffer_in] connect $previous
  [$buffer findITerm $buffer_out] connect $net
  puts "chain $port: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  incr index
}
global_connect

save_stage 6_scan.odb
