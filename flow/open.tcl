proc open_stage {odb} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(BUILD_DIR)/$odb
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[[ord::get_db_block] getDieArea] ne "NULL" && [llength [[ord::get_db_block] getRows]]} {
    source $::env(FASTROUTE_TCL)
  }
  set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {odb} {
  write_db $::env(BUILD_DIR)/$odb
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}
