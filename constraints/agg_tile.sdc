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

# CLOCKS
set core_period [expr {$mode eq "shift" ? 10000.0 : 1176.0}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# In shift the clock mux feeds the fabric domain from clk_core, so clk_fabric
# clocks nothing and is left out.
if {$mode ne "shift"} {
  create_clock -name clk_fabric -period 2000 [get_ports clk_fabric]
  set_clock_uncertainty -setup 60 [get_clocks clk_fabric]
  set_clock_uncertainty -hold 8 [get_clocks clk_fabric]
  set fabric_clock clk_fabric
} else {
  set fabric_clock clk_core
}

# CASE ANALYSIS
if {$mode eq "shift"} {
  # Shift and capture run with every clock gate open and clk_core on the fabric domain.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional and memory test operation never raise test_mode.
  set_case_analysis 0 [get_ports test_mode]
}
# scan_en needs no case analysis: the scan flops' shift enable is scan_en AND
# test_mode, so with test_mode held low here scan_en reaches no register.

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
set_load 4 [get_ports m_axi_* -filter "direction == output"]
set_load 8 [get_ports {ahb_* irq scan_out*} -filter "direction == output"]

source /opt/signoff/sdc.tcl

# PORT REFERENCE
# Port budgets count from the spine register nearest the mean clock arrival
# over the spine's registers. Sign-off reads the partitions as macros, so
# at_mean_arrival finds that register. A flat timing session also sees the
# partitions' registers, and defines spine_reference, which leaves them out.
proc port_reference {clock} {
  if {[info commands ::spine_reference] ne ""} {
    return [::spine_reference $clock]
  }
  return [at_mean_arrival $clock]
}

# CLK_CORE: AXI MANAGER
set core_reference [port_reference clk_core]
set axi_inputs [get_ports m_axi_* -filter "direction == input"]
set axi_outputs [get_ports m_axi_* -filter "direction == output"]
set_input_delay {*}$core_reference -max 530 $axi_inputs
set_input_delay {*}$core_reference -min 0 $axi_inputs
set_output_delay {*}$core_reference -max 530 $axi_outputs
set_output_delay {*}$core_reference -min 0 $axi_outputs

# CLK_CORE: SCAN
set scan_budget [expr {0.4 * $core_period}]
# In shift every scan input is timed against clk_core; the clock mux puts
# the fabric registers on it. Every scan input starts in spine flops: a
# segment ahead of each partition chain, or chains 16 to 19.
# Outside shift no scan input is ever selected, so the scan inputs are
# asynchronous there: they keep no input delay and only a bound, like the
# crossings below. Timed from the clk_core reference with a full false path
# to clk_fabric, the spine's four had no bound, which the early sign-off run
# on the placed tile failed; with a bound but an input delay at clk_core's
# mean arrival, the 1,176 ps left about 250 ps for the wire from the west
# edge, and the partitions' chains missed by 23 ps at global route (run
# agg_tile_route_2). The synthesized netlist has no scan flops yet, and so no
# such path into the spine.
# The flow's own mode keeps the shift timing for hold repair, without setup
# at the functional period.
if {$mode in {shift implement}} {
  set_input_delay {*}$core_reference -max $scan_budget [get_ports scan_in*]
  set_input_delay {*}$core_reference -min 0 [get_ports scan_in*]
  if {$mode eq "implement"} {
    set_false_path -setup -from [get_ports scan_in*]
  }
} else {
  set_max_delay 1176 -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
}

# The flow times scan_en from the clock edge, because shift runs at a tenth of
# the functional clock and only that period binds the flow.
set enable_budget [expr {$mode eq "implement" ? 0 : $scan_budget}]
set_input_delay {*}$core_reference -max $enable_budget [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]

# In the flow's own mode test_mode is held low, so scan_en reaches no
# register there; the global route's repair and sign-off time its tree into
# the spine and the four partitions in shift, where its setup takes about two
# functional periods of the ten that shift gives. The false path keeps the
# flow's own mode free of that setup should test_mode ever be freed in it.
if {$mode eq "implement"} {
  set_false_path -setup -from [get_ports scan_en]
}

# Outside shift a scan output shows the last flop of its chain, which then
# holds functional state that is never read there (interface document,
# section Test mode). So outside shift the scan outputs, like the scan inputs,
# keep only a bound and no share of the functional period.
if {$mode in {shift implement}} {
  set_output_delay {*}$core_reference -max $scan_budget [get_ports scan_out*]
  set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]
  if {$mode eq "implement"} {
    # The flow repairs hold on the scan outputs but not setup at the
    # functional period, which binds them only in shift.
    set_false_path -setup -to [get_ports scan_out*]
  }
} else {
  # The last flop of each chain reaches its pin within one functional period.
  set_max_delay 1176 -ignore_clock_latency -to [get_ports scan_out*]
  # A scan output read only in shift has no hold relation outside it.
  set_false_path -hold -to [get_ports scan_out*]
}

# CLK_FABRIC: AHB-LITE AND INTERRUPT
set fabric_reference [port_reference $fabric_clock]
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set fabric_outputs [get_ports {ahb_* irq} -filter "direction == output"]
set_input_delay {*}$fabric_reference -max 1100 $ahb_inputs
set_input_delay {*}$fabric_reference -min 0 $ahb_inputs
set_output_delay {*}$fabric_reference -max 1100 $fabric_outputs
set_output_delay {*}$fabric_reference -min 0 $fabric_outputs

# RESETS
set reset_pins [get_ports {rst_core_n rst_fabric_n}]
# Both resets assert asynchronously and are released through their synchronizers.
set_max_delay 1176 -ignore_clock_latency -from $reset_pins
# An asynchronous reset pin has no hold relation to either clock.
set_false_path -hold -from $reset_pins

# CROSSINGS
if {$mode ne "shift"} {
  foreach {from to} {clk_core clk_fabric clk_fabric clk_core} {
    # Each crossing enters a synchronizer or is held stable by a synchronized handshake.
    set_max_delay 1176 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # The clocks are asynchronous, so a crossing has no hold relation.
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}
