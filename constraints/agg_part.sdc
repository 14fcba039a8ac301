# MODE
# The flow runs with no mode set, so that the scan data paths get their hold
# repair at the functional clock.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode implement
}
if {$mode ni {func shift bist implement}} {
  error "unknown mode $mode"
}

# CLK_CORE
set period [expr {$mode eq "shift" ? 10000.0 : 1176.0}]
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# CASE ANALYSIS
if {$mode eq "shift"} {
  # Shift and capture run with every clock gate open.
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode in {func bist}} {
  # Functional and memory test operation never raise test_mode.
  set_case_analysis 0 [get_ports test_mode]
}
# scan_en needs no case analysis: the scan flops' shift enable is scan_en AND
# test_mode, so with test_mode low scan_en reaches no register. The flow's own
# mode leaves test_mode free, so that the shift enable's tree from scan_en gets
# its hold repair at the functional clock.

# The BIST select is a register. A constant on its output would leave the
# select's own path untimed in every mode, so func and bist both time the two
# legs of each BIST mux at the core clock.

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate.
set typical_only [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk_core]
set outside [expr {0.65 * $period}]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {test_mode scan_en}} {
    lappend data_inputs $port
  }
}

set_input_delay {*}$reference -max $outside $data_inputs
set_input_delay {*}$reference -min 0 $data_inputs
set_output_delay {*}$reference -max $outside [all_outputs]
set_output_delay {*}$reference -min 0 [all_outputs]

# The flow times scan_en from the clock edge, because shift runs at a tenth of
# the functional clock and only that period binds the flow.
set scan_budget [expr {$mode eq "implement" ? 0 : $outside}]
set_input_delay {*}$reference -max $scan_budget [get_ports scan_en]
set_input_delay {*}$reference -min 0 [get_ports scan_en]

# In the flow's own mode test_mode is free, and it is timed from the clock
# edge like scan_en, so that the clock gates' test enables are constrained.
if {$mode eq "implement"} {
  set_input_delay {*}$reference -max 0 [get_ports test_mode]
  set_input_delay {*}$reference -min 0 [get_ports test_mode]
}
