# CLOCK BALANCE BY THRESHOLD VOLTAGE
# Sourced by the tile's ECO (flow/agg_tile/eco.tcl) on the routed database,
# with every sign-off mode's scenes and the extracted wires loaded.
#
# The tree stage balances on the placement's estimate, which reads the gated
# subtrees early, so once routed the spine's latest registers, behind clock
# gates, can lie past the specification's insertion bound and spread. Here the
# tree's own cells are moved one threshold voltage at a time: along the clock
# path of the latest register, a cell whose registers all lie late is made
# faster; along the earliest's, a cell whose registers all lie early, and
# that drives no register's clock pin itself, is made slower. The kit draws
# its threshold voltages on one footprint, so no pin moves and no wire
# changes. Cells that also clock a partition or a memory are left alone, so
# the partitions' balance against the spine's mean stands.
#
# A swap is kept where it moves its own registers by half a picosecond or
# more the right way, the clock's shortfall against the targets does not grow
# (the latest arrival over CLOCK_INSERTION_TARGET plus the spread over
# CLOCK_SPREAD_TARGET, at the slow corner in the functional mode), and no
# scene's worst setup slack falls below where it stood or the setup target,
# nor its worst hold slack below where it stood or the hold margin, nor its
# hold total negative slack.

proc clock_balance {mode corner insertion_target spread_target setup_target hold_margin} {
  set block [ord::get_db_block]
  set scene ${mode}_$corner

  # Macros and hardened blocks by their masters
  set macro_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend macro_masters [$master getName]
      }
    }
  }

  # Clock tree cells: buffers, inverters and clock gates, walked from a sink's
  # clock pin up to the port or to a cell of another kind (the test clock mux).
  proc tree_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} {
      return NULL
    }
    return $inst
  }
  proc tree_input {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        return [$iterm getNet]
      }
    }
    return NULL
  }
  proc ancestors {iterm} {
    set found {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set inst [tree_driver $net]
      if {$inst eq "NULL"} {
        break
      }
      lappend found [$inst getName]
      set net [tree_input $inst]
    }
    return $found
  }

  # Registers of the clock in this mode at this corner, with their arrivals
  set latencies [::clock_arrival::latencies $macro_masters]
  if {![dict exists $latencies clk_core]} {
    error "clock balance: no clk_core register"
  }
  set arrival [dict create]
  set leaf_drivers [dict create]
  set subtree [dict create]
  set path [dict create]
  dict for {pin scenes} [dict get $latencies clk_core] {
    if {![dict exists $scenes $scene]} {
      continue
    }
    set name [get_full_name $pin]
    dict set arrival $name [expr {[dict get $scenes $scene] * 1e12}]
    set cells [ancestors [sta::sta_to_db_pin $pin]]
    dict set path $name $cells
    if {[llength $cells]} {
      dict set leaf_drivers [lindex $cells 0] 1
    }
    foreach cell $cells {
      dict lappend subtree $cell $name
    }
  }
  if {![dict size $arrival]} {
    error "clock balance: no clk_core register in scene $scene"
  }

  # Cells that also clock a macro or a partition
  set shared [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      # Every input is walked: a data input's buffers clock nothing, so
      # marking them changes nothing.
      if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
        foreach cell [ancestors $iterm] {
          dict set shared $cell 1
        }
      }
    }
  }

  proc next_voltage {master direction} {
    set steps [expr {$direction eq "faster" ? {_R _L _L _SL} : {_SL _L _L _R}}]
    foreach {from to} $steps {
      if {[string match *$from $master]} {
        set name [string range $master 0 end-[string length $from]]$to
        if {[llength [get_lib_cells -quiet */$name]]} {
          return $name
        }
        return ""
      }
    }
    return ""
  }
  proc measure {pins scene} {
    sta::worst_slack_cmd max
    set found {}
    foreach name $pins {
      set pin [get_pins $name]
      set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core]
      lappend found $name [expr {[dict get $times $scene] * 1e12}]
    }
    return $found
  }
  proc extremes {arrival} {
    set latest ""
    set earliest ""
    dict for {name time} $arrival {
      if {$latest eq "" || $time > [dict get $arrival $latest]} {
        set latest $name
      }
      if {$earliest eq "" || $time < [dict get $arrival $earliest]} {
        set earliest $name
      }
    }
    return [list $latest [dict get $arrival $latest] $earliest [dict get $arrival $earliest]]
  }
  proc shortfall {arrival insertion_target spread_target} {
    lassign [extremes $arrival] - latest - earliest
    return [expr {max(0.0, $latest - $insertion_target) + max(0.0, $latest - $earliest - $spread_target)}]
  }
  proc guard {} {
    set found {}
    foreach scene [get_scenes] {
      lappend found [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene] \
        [sta::total_negative_slack -min -scene $scene]
    }
    return $found
  }
  proc guard_holds {before after setup_target hold_margin} {
    foreach {setup hold tns} $before {new_setup new_hold new_tns} $after {
      if {$new_setup < min($setup, $setup_target) - 0.05 || $new_hold < min($hold, $hold_margin) - 0.05
          || $new_tns < $tns - 0.05} {
        return 0
      }
    }
    return 1
  }

  lassign [extremes $arrival] latest_pin latest earliest_pin earliest
  set line [format "clock balance before: %d registers at %s, %.1f to %.1f ps, spread %.1f ps" \
    [dict size $arrival] $scene $earliest $latest [expr {$latest - $earliest}]]
  puts $line
  set lines [list $line]
  set tried [dict create]
  set blocked [dict create]
  set kept 0
  set trials 0
  set timing [guard]
  # Each trial times the whole tile, so their number is bounded.
  for {set step 0} {$step < 100 && $trials < 150} {incr step} {
    set before [shortfall $arrival $insertion_target $spread_target]
    if {$before <= 0} {
      break
    }
    lassign [extremes $arrival] latest_pin latest earliest_pin earliest
    # The late side first while the latest register is past the bound or
    # stands further from the mean than the earliest.
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]
    set sides [expr {$latest > $insertion_target || $latest - $mean >= $mean - $earliest
      ? {faster slower} : {slower faster}}]
    set done 0
    foreach direction $sides {
      set pin [expr {$direction eq "faster" ? $latest_pin : $earliest_pin}]
      # Root side first, so that one swap moves as many of the late (or early)
      # registers as it can.
      foreach cell [lreverse [dict get $path $pin]] {
        if {[dict exists $shared $cell] || [dict exists $tried $direction,$cell]
            || [dict exists $blocked $direction,$cell]} {
          continue
        }
        set pins [dict get $subtree $cell]
        set times [lmap name $pins {dict get $arrival $name}]
        # Every register below the cell lies on this side of the band.
        if {$direction eq "faster" && [tcl::mathfunc::min {*}$times] < $latest - $spread_target} {
          continue
        }
        if {$direction eq "slower" && [tcl::mathfunc::max {*}$times] > $earliest + $spread_target} {
          continue
        }
        # A slower cell that drives register clock pins would slow their
        # transition, which sign-off bounds at TT.
        if {$direction eq "slower" && [dict exists $leaf_drivers $cell]} {
          continue
        }
        dict set tried $direction,$cell 1
        set inst [get_cells $cell]
        set master [get_property $inst ref_name]
        set swap [next_voltage $master $direction]
        if {$swap eq ""} {
          continue
        }
        if {[incr trials] > 150} {
          break
        }
        replace_cell $inst [lindex [get_lib_cells */$swap] 0]
        set moved [measure $pins $scene]
        set trial [dict merge $arrival $moved]
        set after [shortfall $trial $insertion_target $spread_target]
        set new_times [dict values $moved]
        # Where several subtrees tie for the latest (or earliest) register, one
        # swap moves its own subtree without yet moving the shortfall.
        set gain [expr {$direction eq "faster"
          ? [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::max {*}$new_times]
          : [tcl::mathfunc::min {*}$new_times] - [tcl::mathfunc::min {*}$times]}]
        set new_timing [guard]
        set holds [guard_holds $timing $new_timing $setup_target $hold_margin]
        if {!$holds} {
          # A swap that costs slack is not tried again.
          dict set blocked $direction,$cell 1
        }
        if {$after <= $before + 0.05 && $gain >= 0.5 && $holds} {
          set arrival $trial
          set timing $new_timing
          incr kept
          # Cells tried before are tried again on the new clock.
          set tried [dict create]
          set line [format "clock balance: %s %s to %s, %d registers, shortfall %.1f to %.1f ps" \
            $cell $master $swap [llength $pins] $before $after]
          puts $line
          lappend lines $line
          set done 1
          break
        }
        puts [format "clock balance: %s %s to %s not kept (moved %.1f ps, shortfall %.1f to %.1f ps, slack %s)" \
          $cell $master $swap $gain $before $after [expr {$holds ? "kept" : "lost"}]]
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
      }
      if {$done} {
        break
      }
    }
    if {!$done} {
      break
    }
  }
  sta::worst_slack_cmd max
  set arrival [dict merge $arrival [measure [dict keys $arrival] $scene]]
  lassign [extremes $arrival] latest_pin latest earliest_pin earliest
  set line [format "clock balance after %d swaps in %d trials: %.1f to %.1f ps, spread %.1f ps (latest %s, earliest %s)" \
    $kept [expr {min($trials, 150)}] $earliest $latest [expr {$latest - $earliest}] $latest_pin $earliest_pin]
  puts $line
  lappend lines $line
  return $lines
}
