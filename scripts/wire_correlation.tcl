set level $::env(WIRE_LEVEL)
set source $::env(WIRE_DIR)
set out $::env(WIRE_OUT)
set sample_size [expr {[info exists ::env(WIRE_SAMPLE)] ? $::env(WIRE_SAMPLE) : 0}]
set platform $::env(FLOW_HOME)/platforms/asap7
set root [file dirname [file dirname [file normalize [info script]]]]
file mkdir $out

# LIBRARIES
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach vt {L R SL} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
      OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group ${vt}VT $tag]
    }
  }
  if {$level eq "agg_tile"} {
    set views [expr {[info exists ::env(WIRE_PART_VIEWS)] ? $::env(WIRE_PART_VIEWS) : "$source/../agg_part/views"}]
    set macros [list fakeram_256x64.lib fakeram7_128x64.lib $views/agg_part_$corner.lib]
  } else {
    set macros {fakeram_256x64.lib fakeram_256x128.lib}
  }
  foreach lib $macros {
    read_liberty -corner $corner [file join $platform/lib/NLDM $lib]
  }
}

# DESIGN
read_db $source/final.odb
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $root/constraints/$level.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) [expr {$level eq "agg_tile" ? "M7" : "M6"}]
source $platform/fastroute.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# DRIVEN NETS
# Keyed by their database names, which the SPEF files also use
proc port_net {bterm} {
  sta::find_net [[$bterm getNet] getName]
}
proc db_name {net} {
  [sta::sta_to_db_net $net] getName
}
set nets {}
set drivers [get_pins -hierarchical * -filter "direction == output"]
set driven [lmap pin $drivers {expr {[$pin is_leaf] ? [get_nets -quiet -of_objects $pin] : [continue]}}]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
    lappend driven [port_net $bterm]
  }
}
foreach net $driven {
  if {$net ne "" && [llength [sta::net_load_pins $net]]} {
    dict set nets [db_name $net] $net
  }
}

# NET CLASSES
# Leaf clock nets reach a register or macro clock pin. The scan and test nets
# are the buffer trees from the scan_en and test_mode ports and from the
# clock gates' test enable (test_en_tree buffers at the tile).
set class {}
foreach pin [all_registers -clock_pins] {
  dict set class [db_name [get_nets -of_objects $pin]] clock_leaf
}
foreach db_net [sta::find_all_clk_nets] {
  if {![dict exists $class [$db_net getName]] && [dict exists $nets [$db_net getName]]} {
    dict set class [$db_net getName] clock_trunk
  }
}
proc is_repeater {cell} {
  string match {[BI][UN][FV]*} [get_property $cell ref_name]
}
set pending [lmap port {scan_en test_mode} {port_net [$block findBTerm $port]}]
foreach inst [get_cells -quiet *test_en_tree*] {
  lappend pending [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $class [db_name $net]]} {
    continue
  }
  dict set class [db_name $net] scan_test
  foreach pin [sta::net_load_pins $net] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[is_repeater $cell]} {
      lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
}

# Every other driven net is a signal net, and a sample of them is measured.
set signals [lmap name [dict keys $nets] {expr {[dict exists $class $name] ? [continue] : $name}}]
expr {srand(7)}
if {$sample_size && $sample_size < [llength $signals]} {
  set shuffled [lmap name $signals {list [expr {rand()}] $name}]
  set signals [lmap item [lrange [lsort -index 0 $shuffled] 0 [expr {$sample_size - 1}]] {lindex $item 1}]
}
foreach name $signals {
  dict set class $name signal
}
puts "nets measured: [dict size $class] ([llength $signals] signal nets)"

# WIRE BY LAYER
# Routed length is read from the detailed wires. A guide box counts from the
# centre of its first gcell to the centre of its last.
proc lookup {lengths layer} {
  expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] / double($::dbu) : 0}
}
set decoder [odb::dbWireDecoder]
proc routed_lengths {db_net} {
  set lengths {}
  set wire [$db_net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder $::decoder
  $decoder begin $wire
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths [[$decoder getLayer] getName] $length
      }
      set last $point
    }
  }
  return $lengths
}
proc guide_lengths {db_net} {
  set lengths {}
  foreach guide [$db_net getGuides] {
    set box [$guide getBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    dict incr lengths [[$guide getLayer] getName] [expr {abs($width - $height)}]
  }
  return $lengths
}
set layers {M1 M2 M3 M4 M5 M6 M7}
set channel [open $out/nets.txt w]
puts $channel "net class fanout driver routed_[join $layers { routed_}] guide_[join $layers { guide_}]"
foreach {name net_class} $class {
  set net [dict get $nets $name]
  set db_net [sta::sta_to_db_net $net]
  set driver [lindex [sta::net_driver_pins $net] 0]
  set cell [expr {$driver eq "" || [$driver is_top_level_port] ? "port" : [get_property [get_cells -of_objects $driver] ref_name]}]
  if {$net_class eq "signal" && $driver ne "" && $cell ne "port" && [is_repeater [get_cells -of_objects $driver]]} {
    set net_class [expr {[string match hold* [get_name [get_cells -of_objects $driver]]] ? "hold" : "repeater"}]
  }
  set routed [routed_lengths $db_net]
  set guides [guide_lengths $db_net]
  set figures [lmap layer $layers {format %.3f [lookup $routed $layer]}]
  lappend figures {*}[lmap layer $layers {format %.3f [lookup $guides $layer]}]
  puts $channel "[$db_net getName] $net_class [llength [sta::net_load_pins $net]] $cell [join $figures]"
}
close $channel

# MEASUREMENT
# For each parasitic source: setup at SS and hold at FF of every endpoint in
# func, the clock arrival at every register and macro clock pin, then the
# worst load slew and driver-to-load wire delay of each measured net. The
# nets are timed with scan_en and test_mode free, so that their trees have
# slews. Arrivals and slews are the worse of the two corners, which is SS.
proc measure {name} {
  set ps [sta::time_sta_ui 1e-12]
  set channel [open $::out/worst_$name.txt w]
  foreach scene {slow fast} {
    puts $channel [format "%s setup %.2f hold %.2f" $scene \
      [expr {[sta::worst_slack -max -scene [get_scenes $scene]] / $ps}] \
      [expr {[sta::worst_slack -min -scene [get_scenes $scene]] / $ps}]]
  }
  close $channel
  report_checks -path_delay max -scenes [get_scenes slow] -group_path_count 100000 -endpoint_path_count 1 \
    -format end -digits 2 > $::out/setup_$name.txt
  report_checks -path_delay min -scenes [get_scenes fast] -group_path_count 100000 -endpoint_path_count 1 \
    -format end -digits 2 > $::out/hold_$name.txt

  set channel [open $::out/clocks_$name.txt w]
  foreach pin [all_registers -clock_pins] {
    puts $channel [format "%s %s %s" [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] \
      [get_property $pin arrival_max_rise]]
  }
  close $channel

  unset_case_analysis [get_ports {scan_en test_mode}]
  set channel [open $::out/timing_$name.txt w]
  foreach {net_name net_class} $::class {
    set net [dict get $::nets $net_name]
    set driver [lindex [sta::net_driver_pins $net] 0]
    set slew 0
    set delay 0
    foreach pin [sta::net_load_pins $net] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
      foreach edge {rise fall} {
        set load [get_property $pin arrival_max_$edge]
        set start [get_property $driver arrival_max_$edge]
        if {[string is double -strict $load] && [string is double -strict $start] && abs($load) < 1e6 && abs($start) < 1e6} {
          set delay [expr {max($delay, $load - $start)}]
        }
      }
    }
    puts $channel [format "%s %.2f %.2f" $net_name $slew $delay]
  }
  close $channel
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Placement's wires, the clock's on M5 as the clock-tree stage sets them,
# or a file of set_wire_rc and set_layer_rc lines on trial
set_wire_rc -clock -layer M5
if {[info exists ::env(WIRE_RC)]} {
  source $::env(WIRE_RC)
}
estimate_parasitics -placement -spef_file $out/placement.spef
measure placement

estimate_parasitics -global_routing -spef_file $out/global_routing.spef
measure global_routing

read_spef $source/final.spef
measure extracted
