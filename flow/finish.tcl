source $::env(PROJECT_ROOT)/flow/open.tcl
set_thread_count $::env(NUM_CORES)

# CORNERS
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
# The routed database after the hold ECO (flow/eco.tcl).
read_db $::env(BUILD_DIR)/$::env(FINISH_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# NAMES
# Repair names a clone by its original's full name with a prefix, which
# leaves a slash that is no hierarchy and that SPEF readers take as a module
# instance. Every unescaped slash after the longest leading path of a module
# instance becomes an underscore, in instance and net names alike.
set hierarchy {}
foreach module_inst [$block getModInsts] {
  dict set hierarchy [$module_inst getHierarchicalName] 1
}
proc flat_name {name hierarchy} {
  set parts [regexp -all -inline {(?:[^/\\]|\\.)+} $name]
  set kept 0
  for {set count 1} {$count < [llength $parts]} {incr count} {
    if {[dict exists $hierarchy [join [lrange $parts 0 [expr {$count - 1}]] /]]} {
      set kept $count
    }
  }
  if {$kept == [llength $parts] - 1} {
    return $name
  }
  set head [join [lrange $parts 0 [expr {$kept - 1}]] /]
  set tail [join [lrange $parts $kept end] _]
  return [expr {$kept ? "$head/$tail" : $tail}]
}
set flattened 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string first / $name] < 0} {
    continue
  }
  set new_name [flat_name $name $hierarchy]
  if {$new_name eq $name} {
    continue
  }
  if {[$block findInst $new_name] ne "NULL" || [$block findNet $new_name] ne "NULL"} {
    error "cannot rename $name to $new_name, which is taken"
  }
  $object rename $new_name
  puts "renamed $name to $new_name"
  incr flattened
}
puts "names with a slash that is no hierarchy: $flattened"

# Verilog keeps nets and instances in one name space, so a net that shares
# its name with an instance (the trunk buffers of flow/agg_tile/cts.tcl)
# takes the suffix _net.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
      error "cannot rename the net $name, which shares its name with an instance"
    }
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# FILL
# Every gap in every row is filled, decaps first. The taps stay in place.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# FINAL DATABASE
# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage final.odb
write_def $::env(BUILD_DIR)/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] ||
        [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(BUILD_DIR)/final.v

# GDS
# The stream takes the platform's layer map from its KLayout technology,
# whose LEF paths count from the folder of the DEF. SRAMs stay empty cells,
# and a hardened block brings its own stream from its build folder.
set lyt $::env(BUILD_DIR)/final.lyt
set lefs [concat [list $::env(TECH_LEF) $::env(SC_LEF)] $::env(ADDITIONAL_LEFS)]
exec python3 $::env(UTILS_DIR)/generate_klayout_tech.py \
  --template $::env(KLAYOUT_TECH_FILE) --output $lyt \
  --lef-files {*}$lefs --reference-dir $::env(BUILD_DIR)
set streams $::env(GDS_FILES)
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set stream [file dirname $::env(BUILD_DIR)]/$name/final.gds
  if {[[$inst getMaster] isBlock] && [file exists $stream] && $stream ni $streams} {
    lappend streams $stream
  }
}
exec klayout -zz -rd design_name=$::env(DESIGN_NAME) \
  -rd in_def=$::env(BUILD_DIR)/final.def -rd in_files=$streams -rd seal_file= \
  -rd out_file=$::env(BUILD_DIR)/final.gds -rd tech_file=$lyt -rd layer_map= \
  -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr

# EXTRACTED TIMING
# Each corner reads the extracted parasitics itself, or the fast corner
# keeps estimated wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BUILD_DIR)/final.spef
}

# REPORT
set report $::env(BUILD_DIR)/final.rpt
set summary [format "setup slack at slow %.1f ps, hold slack at fast %.1f ps, setup tns %.1f ps" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary
report_design_area
report_cell_usage
report_checks -path_delay max -scenes slow -group_path_count 20 -unique_paths_to_endpoint \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_clock_skew -setup -scenes slow >> $report
report_clock_skew -hold -scenes fast >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
set channel [open $report a]
puts $channel $summary
close $channel
