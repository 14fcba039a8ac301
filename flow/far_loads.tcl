# SLEW AT FAR LOADS
# repair_design judges a net's slew at its driver, and the global route's
# estimate reads a wide net's far loads light. In the partition, 85 scan
# enable pins behind one BUFx10 read 167.5 ps at FF on the estimate and
# about 381 ps after routing and extraction, over the 320 ps limit, where the
# wire sets the slew, so that FF reads worse than SS. A net with a load at
# FAR_LOAD_SLEW or more at the fast corner is split by location into groups
# of at most 24 loads, each behind a buffer at the group's centre. A group of
# fewer than four loads has its buffer halfway from the driver instead, to
# halve a long wire.
#
# Used by the partition's global route (flow/route.tcl) in its own mode,
# where no case analysis holds a net constant. The tile's global route has
# its own copy of this step in flow/agg_tile/hold.tcl, with its modes.

proc far_split_loads {loads} {
  if {[llength $loads] <= 24} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [far_split_loads [lrange $sorted 0 [expr {$half - 1}]]] \
    [far_split_loads [lrange $sorted $half end]]]
}

proc far_pin_name {iterm} {
  return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Signal nets with an input pin at limit ps or more at the corner's scene.
# The limit is applied for the report alone, and the kit's 320 ps is set
# back after it.
proc far_load_nets {limit corner} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes [get_scenes $corner]
  set report [sta::redirect_string_end]
  set_max_transition 320 [current_design]
  set nets {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  return $nets
}

proc split_far_loads {limit corner pass} {
  set split 0
  set nets [far_load_nets $limit $corner]
  puts "far-load nets at $limit ps or more at $corner, pass $pass: [llength $nets]"
  foreach net $nets {
    set loads {}
    set driver {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {[$iterm isInputSignal]} {
        lappend loads [list [far_pin_name $iterm] $x $y]
      } elseif {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      }
    }
    set groups [far_split_loads $loads]
    puts "[$net getName]: [llength $loads] loads in [llength $groups] groups"
    foreach group $groups {
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
      if {[llength $group] < 4 && [llength $driver]} {
        set x [expr {($x + [lindex $driver 0]) / 2}]
        set y [expr {($y + [lindex $driver 1]) / 2}]
      }
      set tag far_load_${pass}_[incr split]
      insert_buffer -load_pins [get_pins [lmap load $group {lindex $load 0}]] -buffer_cell BUFx4_ASAP7_75t_R \
        -location [list [microns $x] [microns $y]] -buffer_name ${tag}_buffer -net_name ${tag}_net
    }
  }
  puts "buffers on far loads, pass $pass: $split"
}
