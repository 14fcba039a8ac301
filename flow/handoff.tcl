source $::env(PROJECT_ROOT)/flow/open.tcl
set_thread_count $::env(NUM_CORES)
set views $::env(BUILD_DIR)/views
set name $::env(DESIGN_NAME)
file mkdir $views
set mode $::env(HANDOFF_MODE)

# NETLIST AND PARASITICS
# ASAP7 ships one extraction rule set, so the three corners' SPEF files hold
# the same parasitics and the corners differ in their Liberty only.
if {$mode eq ""} {
  read_db $::env(BUILD_DIR)/final.odb
  set block [ord::get_db_block]
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -include_pwr_gnd -remove_cells $physical $views/${name}_supply.v

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach corner {slow typical fast} {
    write_spef $views/${name}_$corner.spef
  }
  exit
}

# CONSTRAINTS OF ONE MODE
# The committed SDC computes its port budgets from the mean clock arrival of
# this layout, so each mode is read on the final database with its
# parasitics and written out as plain SDC with the reference pins resolved.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(BUILD_DIR)/final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BUILD_DIR)/final.spef
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/${name}_$mode.sdc
