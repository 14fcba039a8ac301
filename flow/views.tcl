source $::env(PROJECT_ROOT)/flow/open.tcl
open_stage 7_place.odb

# CLOCK TREE FOR THE VIEWS
# The placed partition has no clock tree yet, and its bare clock net gives the
# timing model a clock latency of nanoseconds and a clock pin of picofarads. A
# quick tree, never saved, gives the tile views of the right order.
set_wire_rc -clock -layer M5
clock_tree_synthesis -sink_clustering_enable \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ABSTRACT AND TIMING MODEL
# The wires are estimated, which is enough to plan and place the tile. The
# routed partition's views replace these.
write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/agg_part.lef
write_timing_model -library_name agg_part -cell_name agg_part $::env(BUILD_DIR)/agg_part.lib
source $::env(PROJECT_ROOT)/flow/view_limits.tcl
limit_input_transition $::env(BUILD_DIR)/agg_part.lib
full_obstructions $::env(BUILD_DIR)/agg_part.lef
