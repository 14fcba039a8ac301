# GLOBAL ROUTE
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PROJECT_ROOT)/flow/agg_tile/wire_rc.tcl
