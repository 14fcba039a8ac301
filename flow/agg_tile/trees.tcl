source $::env(PROJECT_ROOT)/flow/open.tcl
open_stage 7_place.odb
source $::env(PROJECT_ROOT)/flow/agg_tile/rebuffer.tcl

# TEST NETWORKS AS TREES
# Repair leaves scan_en, test_mode (the clock gates' test enable) and the
# scan flops' shift enable as chains of buffers across the spine, whose far
# loads come late and whose leaf nets break the slew limit once routed.
foreach port {scan_en test_mode} {
  rebuffer::network $port
}
rebuffer::network_below [rebuffer::find_net scan_shift] scan_shift
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
puts "test network buffers: [llength $rebuffer::inserted] added, [llength $rebuffer::removed] removed"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max

save_stage 7_place.odb
