# Written by scripts/part_budget from the port list of rtl/agg_part.sv.
# Change the generator and run it again rather than editing this file.

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_core_n}]
set_max_transition 320 [get_ports {rst_core_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in[*]}]
set_max_transition 320 [get_ports {scan_en scan_in[*]}]
set_load 4 [get_ports {scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {cmd_valid cmd_read cmd_index[*] cmd_word[*] cmd_dest[*] cmd_weight[*] cmd_slot[*] cmd_ctx cmd_close}]
set_max_transition 320 [get_ports {cmd_valid cmd_read cmd_index[*] cmd_word[*] cmd_dest[*] cmd_weight[*] cmd_slot[*] cmd_ctx cmd_close}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {fill_valid fill_index[*] fill_half fill_data[*]}]
set_max_transition 320 [get_ports {fill_valid fill_index[*] fill_half fill_data[*]}]
set_load 4 [get_ports {xbar_out_valid xbar_out_read xbar_out_data[*] xbar_out_dest[*] xbar_out_weight[*] xbar_out_slot[*] xbar_out_ctx xbar_out_close xbar_out_word[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {xbar_in_valid xbar_in_read xbar_in_data[*] xbar_in_bank[*] xbar_in_weight[*] xbar_in_slot[*] xbar_in_ctx xbar_in_close xbar_in_word[*]}]
set_max_transition 320 [get_ports {xbar_in_valid xbar_in_read xbar_in_data[*] xbar_in_bank[*] xbar_in_weight[*] xbar_in_slot[*] xbar_in_ctx xbar_in_close xbar_in_word[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {row_valid row_slot[*] row_chunk[*] row_home row_home_part[*] row_home_slot[*] row_mode[*] row_degree[*] row_index[*]}]
set_max_transition 320 [get_ports {row_valid row_slot[*] row_chunk[*] row_home row_home_part[*] row_home_slot[*] row_mode[*] row_degree[*] row_index[*]}]
set_load 4 [get_ports {row_ctx_free[*] row_ctx_free_id[*] row_free_valid row_free_part[*] row_free_slot[*]}]
set_load 4 [get_ports {part_out_valid part_out_beat[*] part_out_data[*] part_out_home[*] part_out_home_slot[*] part_out_chunk[*] part_out_src_slot[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {part_out_credit}]
set_max_transition 320 [get_ports {part_out_credit}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {part_in_valid part_in_beat[*] part_in_data[*] part_in_src[*] part_in_src_slot[*] part_in_home_slot[*] part_in_chunk[*]}]
set_max_transition 320 [get_ports {part_in_valid part_in_beat[*] part_in_data[*] part_in_src[*] part_in_src_slot[*] part_in_home_slot[*] part_in_chunk[*]}]
set_load 4 [get_ports {res_valid res_beat[*] res_data[*] res_row[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {res_credit}]
set_max_transition 320 [get_ports {res_credit}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {bist_active bist_sel[*] bist_we bist_re bist_addr[*] bist_data bist_clear}]
set_max_transition 320 [get_ports {bist_active bist_sel[*] bist_we bist_re bist_addr[*] bist_data bist_clear}]
set_load 4 [get_ports {bist_fail}]

# REFERENCE
# Every delay counts from the mean clock arrival at the partition's registers,
# so the loads above must be set first.
source /opt/signoff/sdc.tcl
set budget_reference [at_mean_arrival clk_core]
set budget_outside [expr {0.65 * [get_property [get_clocks clk_core] period]}]

# RESET (INPUTS)
set_input_delay {*}$budget_reference -max $budget_outside [get_ports {rst_core_n}]
set_input_delay {*}$budget_reference -min 0 [get_ports {rst_core_n}]

# SCAN (INPUTS)
set_input_delay {*}$budget_reference -max $budget_outside [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$budget_reference -min 0 [get_ports {scan_en scan_in[*]}]

# SCAN (OUTPUTS)
set_output_delay {*}$budget_reference -max $budget_outside [get_ports {scan_out[*]}]
set_output_delay {*}$budget_reference -min 0 [get_ports {scan_out[*]}]

# CACHE BANK COMMAND (INPUTS)
set_input_delay {*}$budget_reference -max $budget_outside [get_ports {cmd_valid cmd_read cmd_index[*] cmd_word[*] cmd_dest[*] cmd_weight[*] cmd_slot[*] cmd_ctx cmd_close}]
set_input_delay {*}$budget_reference -min 0 [get_ports {cmd_valid cmd_read cmd_index[*] cmd_word[*] cmd_dest[*] cmd_weight[*] cmd_slot[*] cmd_ctx cmd_close}]

# LINE FILL (INPUTS)
set_input_delay {*}$budget_reference -max $budget_outside [get_ports {fill_valid fill_index[*] fill_half fill_data[*]}]
set_input_delay {*}$budget_reference -min 0 [get_ports {fill_valid fill_index[*] fill_half fill_data[*]}]

# WORD TO THE CROSSBAR (OUTPUTS)
set_output_delay {*}$budget_reference -max $budget_outside [get_ports {xbar_out_valid xbar_out_read xbar_out_data[*] xbar_out_dest[*] xbar_out_weight[*] xbar_out_slot[*] xbar_out_ctx xbar_out_close xbar_out_word[*]}]
set_output_delay {*}$budget_reference -min 0 [get_ports {xbar_out_valid xbar_out_read xbar_out_data[*] xbar_out_dest[*] xbar_out_weight[*] xbar_out_slot[*] xbar_out_ctx xbar_out_close xbar_out_word[*]}]

# WORD FROM THE CROSSBAR (INPUTS)
set_input_delay {*}$budget_reference -max $budget_outside [get_ports {xbar_in_valid xbar_in_read xbar_in_data[*] xbar_in_bank[*] xbar_in_weight[*] xbar_in_slot[*] xbar_in_ctx xbar_in_close xbar_in_word[*]}]
set_input_delay {*}$budget_reference -min 0 [get_ports {xbar_in_valid xbar_in_read xbar_in_data[*] xbar_in_bank[*] xbar_in_weight[*] xbar_in_slot[*] xbar_in_ctx xbar_in_close xbar_in_word[*]}]

# CHUNK DESCRIPTOR (INPUTS)
set_input_delay {*}$budget_reference -max $budget_outside [get_ports {row_valid row_slot[*] row_chunk[*] row_home row_home_part[*] row_home_slot[*] row_mode[*] row_degree[*] row_index[*]}]
set_input_delay {*}$budget_reference -min 0 [get_ports {row_valid row_slot[*] row_chunk[*] row_home row_home_part[*] row_home_slot[*] row_mode[*] row_degree[*] row_index[*]}]

# CONTEXT AND SLOT RELEASE (OUTPUTS)
set_output_delay {*}$budget_reference -max $budget_outside [get_ports {row_ctx_free[*] row_ctx_free_id[*] row_free_valid row_free_part[*] row_free_slot[*]}]
set_output_delay {*}$budget_reference -min 0 [get_ports {row_ctx_free[*] row_ctx_free_id[*] row_free_valid row_free_part[*] row_free_slot[*]}]

# CHUNK PARTIAL TO THE HOME PARTITION (OUTPUTS)
set_output_delay {*}$budget_reference -max $budget_outside [get_ports {part_out_valid part_out_beat[*] part_out_data[*] part_out_home[*] part_out_home_slot[*] part_out_chunk[*] part_out_src_slot[*]}]
set_output_delay {*}$budget_reference -min 0 [get_ports {part_out_valid part_out_beat[*] part_out_data[*] part_out_home[*] part_out_home_slot[*] part_out_chunk[*] part_out_src_slot[*]}]

# CHUNK PARTIAL TO THE HOME PARTITION (INPUTS)
set_input_delay {*}$budget_reference -max $budget_outside [get_ports {part_out_credit}]
set_input_delay {*}$budget_reference -min 0 [get_ports {part_out_credit}]

# CHUNK PARTIAL FOR A ROW HOMED HERE (INPUTS)
set_input_delay {*}$budget_reference -max $budget_outside [get_ports {part_in_valid part_in_beat[*] part_in_data[*] part_in_src[*] part_in_src_slot[*] part_in_home_slot[*] part_in_chunk[*]}]
set_input_delay {*}$budget_reference -min 0 [get_ports {part_in_valid part_in_beat[*] part_in_data[*] part_in_src[*] part_in_src_slot[*] part_in_home_slot[*] part_in_chunk[*]}]

# FINISHED ROW (OUTPUTS)
set_output_delay {*}$budget_reference -max $budget_outside [get_ports {res_valid res_beat[*] res_data[*] res_row[*]}]
set_output_delay {*}$budget_reference -min 0 [get_ports {res_valid res_beat[*] res_data[*] res_row[*]}]

# FINISHED ROW (INPUTS)
set_input_delay {*}$budget_reference -max $budget_outside [get_ports {res_credit}]
set_input_delay {*}$budget_reference -min 0 [get_ports {res_credit}]

# MEMORY BIST (INPUTS)
set_input_delay {*}$budget_reference -max $budget_outside [get_ports {bist_active bist_sel[*] bist_we bist_re bist_addr[*] bist_data bist_clear}]
set_input_delay {*}$budget_reference -min 0 [get_ports {bist_active bist_sel[*] bist_we bist_re bist_addr[*] bist_data bist_clear}]

# MEMORY BIST (OUTPUTS)
set_output_delay {*}$budget_reference -max $budget_outside [get_ports {bist_fail}]
set_output_delay {*}$budget_reference -min 0 [get_ports {bist_fail}]
