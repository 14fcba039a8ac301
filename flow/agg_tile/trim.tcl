source $::env(PROJECT_ROOT)/flow/open.tcl

# CLOCK CELLS THAT CLOCK NOTHING
# The tree builder clones a buffer of large fanout, and the tree stage joins
# a clone's open input to its original's net (flow/agg_tile/cts.tcl). A clone
# of a gates' buffer can keep no load: its output net reaches no pin, while
# its input lies on a leaf net of the spine's tree, far from that net's
# driver, so the pin reads hundreds of ps of slew and clocks nothing. Here,
# on the global route's database, each cell whose output is a clock net with
# no load and no port is removed with that net, again until none is left, so
# that the tree buffers that fed only such a clone go too. The builder's
# dummy loads have no output net and stay; cells of the netlist, whose nets
# are signals, are not touched. The global route's guides of the nets that
# lose a load still cover the wires that remain.
read_db $::env(BUILD_DIR)/9_global_route.odb
set block [ord::get_db_block]

proc idle_clock_cells {block} {
  set idle {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCore]} {
      continue
    }
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $outputs] != 1} {
      continue
    }
    set net [[lindex $outputs 0] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads]} {
      lappend idle $inst
    }
  }
  return $idle
}

set removed {}
while {[llength [set idle [idle_clock_cells $block]]]} {
  foreach inst $idle {
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    set input_nets [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : [continue]}}]
    puts "removed [$inst getName] ([[$inst getMaster] getName]), output [$net getName], input [join $input_nets {, }]"
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
puts "clock cells that clock nothing: [llength $removed] removed"
save_stage 9_trim.odb
