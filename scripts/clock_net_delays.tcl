# Wire delay and slew of every clock net at SS, from estimated wires or from
# the global route's guides: one line a net, with whether it drives a
# register, clock-gate, macro or partition clock pin (leaf), its loads, its
# half-perimeter in um, the worst driver-to-load arrival difference (wire) and
# the worst slew at its loads, in ps.
#
# Run as scripts/clock_gate_arrivals.tcl is run, with RUN_SCRIPT naming this
# script and ODB, GUIDES and OUT set the same way.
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
proc pinof {iterm} { return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
set out [open $::env(OUT) w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set drv [$net getFirstOutput]
  if {$drv eq "NULL"} continue
  set dp [pinof $drv]
  set da [get_property $dp arrival_max_rise]
  if {$da eq "" } continue
  set leaf 0; set maxw 0; set maxs 0; set n 0
  set xs {}; set ys {}
  lassign [$drv getAvgXY] f x y; if {$f} {lappend xs $x; lappend ys $y}
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    incr n
    lassign [$it getAvgXY] f x y; if {$f} {lappend xs $x; lappend ys $y}
    set m [[$it getInst] getMaster]
    if {[$m isSequential] || [$m isBlock] || [string match ICG* [$m getName]] || [string match fakeram* [$m getName]]} { set leaf 1 }
    set p [pinof $it]
    set a [get_property $p arrival_max_rise]
    if {$a eq ""} continue
    if {[catch {set w [expr {($a - $da)/$ps}]; set s [expr {[get_property $p slew_max_rise]/$ps}]}]} continue
    catch {set maxw [expr {max($maxw,$w)}]; set maxs [expr {max($maxs,$s)}]}
  }
  set hp 0
  catch {set hp [expr {([tcl::mathfunc::max {*}$xs]-[tcl::mathfunc::min {*}$xs]+[tcl::mathfunc::max {*}$ys]-[tcl::mathfunc::min {*}$ys])/1000.0}]}
  if {[catch {puts $out [format "%s leaf=%d n=%d hpwl=%.1f wire=%.2f slew=%.1f drv=%s" [$net getName] $leaf $n $hp $maxw $maxs [[[$drv getInst] getMaster] getName]]} err]} { puts "skip [$net getName] $err $hp $maxw $maxs" }
}
close $out
