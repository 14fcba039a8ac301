export DESIGN_NAME = agg_part
export PLATFORM = asap7

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
  agg_pkg.sv \
  agg_part.sv \
  agg_bank.sv \
  agg_lane.sv \
  agg_fma_bf16.sv \
  agg_row_close.sv \
  agg_partial_buffer.sv \
  agg_fp32_addmax.sv \
  agg_fp32_mul.sv \
  agg_fp32_recip.sv \
  agg_sram_256x64.sv \
  agg_sram_256x128.sv \
  agg_clock_gate.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/agg_part.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_canonicalize.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1176

# FLOORPLAN
export CORE_UTILIZATION = 52
# The core frozen at RTL freeze: 52% of the scan netlist of commit 67799ee,
# a die of 136.728 x 137.160 um within the die-area goal of 18,760 um2.
export FROZEN_CORE_WIDTH = 134.568
export FROZEN_CORE_HEIGHT = 135.0
export CORE_MARGIN = 1.08
export MACRO_HALO = 2.16
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# SCAN
export SCAN_CHAINS = 4
export SCAN_PORT_OFFSET = 0
export SCAN_COLUMN_WIDTH = 12
export SYNC_FIRST_STAGES = *stage1*

# PLACEMENT
export PLACE_DENSITY = 0.62
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
