source $::env(PROJECT_ROOT)/flow/open.tcl
open_stage 5_power.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# ASAP7 has no scan twin of DFFHQx4, which synthesis never uses here. Each
# DFFHQN becomes the SDFH of its drive and Vt, whose QN and D keep their
# meaning. Flops with an asynchronous reset have no twin and stay off the chains.
set scan_enable [[$block findBTerm scan_en] getNet]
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
# A chain must not end on a synchronizer's first stage, whose only load must
# be its second stage. Such a flop moves ahead of the nearest other flop.
proc first_stage {flop} {
  foreach pattern $::env(SYNC_FIRST_STAGES) {
    if {[string match $pattern [$flop getName]]} {
      return 1
    }
  }
  return 0
}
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
lassign $::env(MIN_BUF_CELL_AND_PORTS) buffer_cell buffer_in buffer_out
set offset $::env(SCAN_PORT_OFFSET)
set index 0
foreach order $chains {
  set port [expr {$offset + $index}]
  set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The scan output was tied low in the RTL: drop the constant's cells, a
  # buffer and its tie cell in the synthesized netlist, and drive the port
  # from the last flop through a buffer. Left in place, the old net kept the
  # port's name and the netlist showed two drivers on it (run agg_part_route_2).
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
