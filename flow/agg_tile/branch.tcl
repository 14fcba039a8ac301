source $::env(PROJECT_ROOT)/flow/open.tcl
set_thread_count $::env(NUM_CORES)

# PARTITION BRANCH ON M6 AND M7
# The tile's first global route, in two stages of its own ahead of the
# repairs of flow/route.tcl, which reads their database
# (GLOBAL_ROUTE_INPUT): BRANCH_STEP=route routes every net, and
# BRANCH_STEP=reroute, in a session of its own, routes the partition branch
# again.
#
# The branch of the tile's tree from the clock port to the partitions' clock
# buffers (the nets driven by the clk_core_partitions* cells of
# flow/agg_tile/cts.tcl) runs about 300 um on each side along the spine. The
# global route gives clock nets that drive only tree cells M4 to M7, and took
# the branch on M4 and M5 with detours; the detailed router then took it down
# to M2 and back at each M5 power strap's via stack, and the partitions were
# clocked late. The router has no layer range for one net, and with the clock
# layers from M5 for every such net it overflowed M6 in the spine. So only
# the branch's nets are routed again, with the clock layers from M6, by two
# incremental routes: the router routes again only a net whose pins changed,
# so the first runs with one load of each branch net disconnected and the
# second with it connected again. The layers of FASTROUTE_TCL are set again
# afterwards. In the session of the first route itself the rerouted branch
# took M2 to M7 (run agg_tile_route_13); read from the database in a session
# of its own, it took M6 and M7. The step stops the stage if an incremental
# route leaves overflow, or if a branch net keeps a guide below M6 that meets
# none of its pins.
if {$::env(BRANCH_STEP) eq "route"} {
  open_stage 8_cts.odb
  pin_access
  global_route -congestion_iterations 30 -congestion_report_file $::env(BUILD_DIR)/9_congestion.rpt -verbose
  save_stage 9_first_route.odb
  exit
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(BUILD_DIR)/9_first_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set branch_block [ord::get_db_block]
set branch_tech [ord::get_db_tech]
set branch_lowest [$branch_tech findLayer M6]
set branch_highest [$branch_tech findLayer $::env(MAX_ROUTING_LAYER)]

set branch_cells [lmap inst [$branch_block getInsts] {expr {[string match clk_core_partitions* [$inst getName]] ? $inst : [continue]}}]
set branch_nets {}
foreach inst [lsort -command compare_names $branch_cells] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [lsearch -exact $branch_nets [$iterm getNet]] < 0} {
      lappend branch_nets [$iterm getNet]
    }
  }
}
if {[llength $branch_nets] < 5} {
  error "partition branch: [llength $branch_nets] nets found, 5 or more expected"
}

# Guide length of a net on each layer, and the number of its guide boxes below
# M6 that meet none of its pins.
proc branch_guides {net} {
  set lengths {}
  set stray 0
  set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [$guide getLayer]
    dict incr lengths [$layer getName] [expr {max([$box dx], [$box dy])}]
    if {[$layer getRoutingLevel] < [$::branch_lowest getRoutingLevel]} {
      set held 0
      foreach pin $pins {
        if {[$pin xMin] <= [$box xMax] && [$pin xMax] >= [$box xMin] &&
            [$pin yMin] <= [$box yMax] && [$pin yMax] >= [$box yMin]} {
          set held 1
        }
      }
      if {!$held} {
        incr stray
      }
    }
  }
  set text [join [lmap {name length} [lsort -stride 2 $lengths] {format "%s %.1f" $name [microns $length]}] ", "]
  return [list $text $stray]
}

# The clock's arrival at each partition's clock pin at SS, on the global
# route's estimate.
proc branch_report {tag} {
  estimate_parasitics -global_routing
  foreach net $::branch_nets {
    lassign [branch_guides $net] text stray
    set rule [$net getNonDefaultRule]
    set rule [expr {$rule eq "NULL" ? "no rule" : "rule [$rule getName]"}]
    puts "branch $tag: [$net getName] ($rule): guides (um) $text; $stray below M6 away from its pins"
  }
  sta::worst_slack_cmd max
  set blocks [lmap inst [$::branch_block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  foreach inst [lsort -command compare_names $blocks] {
    set iterm [$inst findITerm clk_core]
    if {$iterm eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/clk_core]
    set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core]
    set corner [lsearch -inline -exact [dict keys $times] slow]
    if {$corner eq ""} {
      error "no arrival of clk_core at SS at [get_full_name $pin]"
    }
    puts [format "branch %s: clk_core at %s, %s: %.1f ps" $tag [get_full_name $pin] $corner \
      [expr {1e12 * [dict get $times $corner]}]]
  }
}

proc branch_reroute {phase} {
  global_route -start_incremental
  set_routing_layers -clock [$::branch_lowest getName]-[$::branch_highest getName]
  if {$phase eq "open"} {
    set ::branch_opened {}
    foreach net $::branch_nets {
      set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      lappend ::branch_opened $load $net
      $load disconnect
    }
  } else {
    foreach {load net} $::branch_opened {
      $load connect $net
    }
  }
  if {[catch {global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/9_branch_congestion.rpt} message]} {
    save_stage 9_branch_failed.odb
    error "incremental route of the partition branch ($phase): $message"
  }
}

branch_report before
branch_reroute open
branch_reroute close
source $::env(FASTROUTE_TCL)
branch_report after
set branch_stray 0
foreach net $branch_nets {
  incr branch_stray [lindex [branch_guides $net] 1]
}
if {$branch_stray} {
  save_stage 9_branch_failed.odb
  error "partition branch: $branch_stray guide boxes below M6 meet none of their nets' pins"
}
save_stage 9_branch.odb
