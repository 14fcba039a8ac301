source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/pins.tcl
open_stage 3_macros.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set centre [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2}]

# SOUTH EDGE
# The router sits south: the AXI channels leave the middle of the south edge
# in its order, AW, W, B, AR then R, each bus least significant bit first.
# clk_core enters at the centre, in a gap between the two halves.
set axi [ports_matching {
  m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_awcache* m_axi_awprot* m_axi_awvalid m_axi_awready
  m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid m_axi_wready
  m_axi_bid* m_axi_bresp* m_axi_bvalid m_axi_bready
  m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arcache* m_axi_arprot* m_axi_arvalid m_axi_arready
  m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid m_axi_rready
}]
set step $::env(AXI_PIN_STEP)
set gap $::env(CLOCK_PIN_GAP)
set half [expr {[llength $axi] / 2}]
set west_half [lrange $axi 0 [expr {$half - 1}]]
set east_half [lrange $axi $half end]
set west_end [expr {$centre - $gap / 2}]
set east_start [expr {$centre + $gap / 2}]
place_row $west_half bottom M5 [expr {$west_end - [llength $west_half] * $step}] $west_end
place_row $east_half bottom M5 $east_start [expr {$east_start + [llength $east_half] * $step}]
place_row clk_core bottom M5 [expr {$centre - $step / 2}] [expr {$centre + $step / 2}]

# WEST EDGE
# AHB-Lite, the interrupt, the resets, clk_fabric and the test pins enter the
# spine from the west, below the first partition. rst_fabric_n stands between
# irq and ahb_hreadyout, which it forces low through one gate within 76 ps.
set west [ports_matching {
  scan_in* scan_out* scan_en test_mode rst_core_n clk_fabric irq rst_fabric_n ahb_hreadyout ahb_*
}]
set core [$block getCoreArea]
set spine_top [expr {[microns [$core yMax]] - [microns [[[ord::get_db] findMaster agg_part] getHeight]]}]
place_row $west left M4 [microns [$core yMin]] $spine_top

set placed [expr {[llength $axi] + 1 + [llength $west]}]
set all [llength [$block getBTerms]]
if {$placed != $all} {
  error "pins placed for $placed of $all ports"
}

save_stage 4_pins.odb
