# Clock arrival at each clock gate and at the registers behind it, at SS,
# from estimated wires or from the global route's guides: one line a gate.
#
# Run in the flow's environment of the tile, on a copy of its build folder:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/agg_tile/config.mk \
#     PROJECT_ROOT=$PWD WORK_HOME=DIR/orfs BUILD_DIR=DIR \
#     CORNERS='slow fast' SLOW_LIB_FILES='$(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)' \
#     run RUN_SCRIPT=$PWD/scripts/clock_gate_arrivals.tcl RUN_LOG_NAME_STEM=gates \
#     ODB=DIR/8_cts.odb GUIDES=0 OUT=DIR/gates_est.txt
# GUIDES=1 reads a global-route database's guides (estimate_parasitics
# -global_routing); GUIDES=0 estimates from placement as the tree stage does.
# Fields: gate, cell, registers behind it (n), buffer levels (depth), buffers,
# arrival at CLK and GCLK, min, mean and max register arrival, slew at CLK,
# the cell driving CLK and the fanout of its net.
source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
if {$::env(GUIDES) eq "1"} { estimate_parasitics -global_routing } else { estimate_parasitics -placement }
set block [ord::get_db_block]
set ps [sta::time_sta_ui 1e-12]
proc arr {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {[get_property $pin arrival_max_rise] / $::ps}]
}
proc slw {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {[get_property $pin slew_max_rise] / $::ps}]
}
set out [open $::env(OUT) w]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set queue [list [list [[$inst findITerm GCLK] getNet] 1]]
  set times {}; set depth 0; set bufs 0
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net d
    if {$net eq "NULL"} continue
    foreach it [$net getITerms] {
      if {![$it isInputSignal]} continue
      set m [[$it getInst] getMaster]
      if {[$m isSequential] && ![string match ICG* [$m getName]]} { lappend times [arr $it]; set depth [expr {max($depth,$d)}] } elseif {[string match BUF* [$m getName]] || [string match INV* [$m getName]]} { incr bufs; lappend queue [list [[[$it getInst] findITerm Y] getNet] [expr {$d+1}]] }
    }
  }
  if {![llength $times]} continue
  set c [$inst findITerm CLK]
  set g [arr $c]
  set gc [arr [$inst findITerm GCLK]]
  set drv [[[[$c getNet] getFirstOutput] getInst] getName]
  puts $out [format "%s %s n=%d depth=%d bufs=%d clk=%.1f gclk=%.1f min=%.1f mean=%.1f max=%.1f clkslew=%.1f feed=%s fanin=%d" [$inst getName] [[$inst getMaster] getName] [llength $times] $depth $bufs $g $gc [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times]/[llength $times]}] [tcl::mathfunc::max {*}$times] [slw $c] $drv [llength [[$c getNet] getITerms]]]
}
close $out
