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
set db [ord::get_db]

# MACROS OFF THE CLOCK NET
# The tree builder balances a partition's clock pin against the registers
# with the insertion delay of its view, and overshot by 100 to 200 ps (run
# agg_tile_cts_trial_2). The SRAMs and partitions leave the clock net here;
# the SRAMs are hung on the register tree and the partitions get a trunk of
# their own, whose delay is then set to the registers' mean arrival.
set clock_net [[$block findBTerm clk_core] getNet]
set srams [insts_of_master fakeram*]
foreach sram $srams {
  [$sram findITerm clk] disconnect
}
set partitions [insts_of_master agg_part]
foreach partition $partitions {
  [$partition findITerm clk_core] disconnect
}
set free_flops {}
foreach iterm [$clock_net getITerms] {
  if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    lappend free_flops [$iterm getInst]
  }
}

# PORT BUFFERS
buffer_ports -inputs -outputs
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# REGISTER TREE
set_wire_rc -clock -layer M5
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set_propagated_clock [all_clocks]

# SRAM CLOCKS
# Each SRAM takes a buffer of the leaf type, fed from the net that feeds the
# leaf buffer of the nearest free-running flop.
proc distance {inst x y} {
  set box [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}
foreach sram $srams {
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest [lindex [lsort -integer -index 0 [lmap flop $free_flops {list [distance $flop $x $y] $flop}]] 0 1]
  set leaf_driver [[[[$nearest findITerm CLK] getNet] getFirstOutput] getInst]
  set feed [[$leaf_driver findITerm A] getNet]
  $pin connect $feed
  set name [string map {/ _ \\ {} \[ _ \] _} [$sram getName]]
  insert_buffer -buffer_cell [[$leaf_driver getMaster] getName] -net [$feed getName] \
    -load_pins [list [get_pins [$sram getName]/clk]] -location [list [microns $x] [microns $y]] \
    -buffer_name ${name}_clock_buffer -net_name ${name}_clock
}

# PARTITION TRUNK
# A root buffer beside the clock port feeds one buffer for each pair of
# partitions, midway between their clock pins and just below the band.
set trunk_cell BUFx12_ASAP7_75t_L
proc place_buffer {name x y input output} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::trunk_cell] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_x [microns [$port_box xMin]]
set pins {}
foreach partition $partitions {
  lassign [[$partition findITerm clk_core] getAvgXY] found x y
  lappend pins [list [microns $x] [microns $y] $partition]
}
set pins [lsort -real -index 0 $pins]
set trunk_y [expr {[lindex $pins 0 1] - 12.0}]
set root_net [clock_net clk_core_trunk]
place_buffer clk_core_trunk_root $port_x 4.0 $clock_net $root_net
foreach {left right} $pins side {west east} {
  set net [clock_net clk_core_trunk_$side]
  set x [expr {([lindex $left 0] + [lindex $right 0]) / 2}]
  place_buffer clk_core_trunk_$side $x $trunk_y $root_net $net
  foreach pin [list $left $right] {
    [[lindex $pin 2] findITerm clk_core] connect $net
  }
}
detailed_placement
estimate_parasitics -placement

# TRUNK DELAY
# The partitions' registers should be clocked at the mean arrival of the
# spine's registers. Their own mean insertion is the midpoint of the
# clock-tree paths in each corner's view. Delay buffers go ahead of the
# trunk while that brings the two closer at the worse corner, or ahead of the
# register tree when the partitions come late.
proc view_insertion {corner} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *agg_part_* [file tail $lib]]} {
      set channel [open $lib]
      set text [read $channel]
      close $channel
      set found {}
      foreach kind {min max} {
        set pattern "timing_type : ${kind}_clock_tree_path;"
        append pattern {\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)}
        if {![regexp $pattern $text -> value]} {
          error "no ${kind}_clock_tree_path in $lib"
        }
        lappend found $value
      }
      return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
    }
  }
  error "no partition view among the $corner libraries"
}
set insertion {}
foreach corner $::env(CORNERS) {
  dict set insertion $corner [view_insertion $corner]
}
proc pin_latency {name corner} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  return [expr {1e12 * [dict get [::clock_arrival::at_vertex $vertex rise] clk_core $corner]}]
}
proc spine_mean {corner} {
  set total 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies {agg_part fakeram_256x64 fakeram7_128x64}] clk_core] {
    set total [expr {$total + [dict get $corners $corner]}]
    incr count
  }
  return [expr {1e12 * $total / $count}]
}
proc imbalance {} {
  sta::worst_slack_cmd max
  set worst 0.0
  set report {}
  foreach corner $::env(CORNERS) {
    set partition 0.0
    foreach instance $::partitions {
      set partition [expr {$partition + [pin_latency [$instance getName]/clk_core $corner]}]
    }
    set partition [expr {$partition / [llength $::partitions] + [dict get $::insertion $corner]}]
    set difference [expr {$partition - [spine_mean $corner]}]
    lappend report [format "%s %+.1f ps" $corner $difference]
    if {abs($difference) > abs($worst)} {
      set worst $difference
    }
  }
  puts "partition registers against spine registers: [join $report {, }]"
  return $worst
}
# The spine's side is every load of the clock port's net but the trunk: the
# register tree's root and the root of the tree that the builder made for the
# clock gates. A delay buffer on one root alone (the gates' tree, in the
# first tree of run agg_tile_route_2) clocked the gated registers 183 ps
# after the others and spread the spine's registers over 245 ps at SS.
set spine_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clk_core_trunk_root"} {
    lappend spine_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
if {![llength $spine_loads]} {
  error "no spine tree on the clock port's net"
}
puts "spine clock roots: $spine_loads"
set heads [dict create trunk [list clk_core_trunk_root/A] registers $spine_loads]
set worst [imbalance]
for {set step 0} {$step < 20} {incr step} {
  set side [expr {$worst < 0 ? "trunk" : "registers"}]
  set loads [dict get $heads $side]
  insert_buffer -buffer_cell $trunk_cell -net clk_core -load_pins [get_pins $loads] \
    -location [list $port_x 6.0] -buffer_name clk_core_delay_$step
  set first [lindex [split [lindex $loads 0] /] 0]
  set inst [[[[$block findInst $first] findITerm [lindex [split [lindex $loads 0] /] end]] getNet] getFirstOutput]
  if {$inst eq "NULL" || [[set inst [$inst getInst]] getName] eq $first} {
    error "no delay buffer ahead of $loads"
  }
  estimate_parasitics -placement
  set next [imbalance]
  if {abs($next) >= abs($worst)} {
    # The last buffer made it no better, so it comes out again.
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    set worst [imbalance]
    break
  }
  dict set heads $side [list [$inst getName]/A]
  set worst $next
}
detailed_placement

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
imbalance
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
