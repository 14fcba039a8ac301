export DESIGN_NAME = agg_tile
export PLATFORM = asap7

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
  agg_pkg.sv \
  agg_tile.sv \
  agg_row_sched.sv \
  agg_edge_list.sv \
  agg_gather_queue.sv \
  agg_tag_array.sv \
  agg_xbar.sv \
  agg_partial_switch.sv \
  agg_axi_manager.sv \
  agg_writeback.sv \
  agg_ahb_regs.sv \
  agg_core_ctrl.sv \
  agg_mbist.sv \
  agg_sync.sv \
  agg_reset_sync.sv \
  agg_clock_gate.sv \
  agg_clock_mux.sv \
  agg_sram_256x64.sv \
  agg_sram_128x64.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/agg_tile.sdc

# MACROS
# The partition is a black box here, read through the views of its own flow.
# Synthesis and placement time it by the view of its placement. The layout
# is made with the abstract of the placed partition, which equals the routed
# partition's (the Makefile compares the two before the tile's finish).
export SYNTH_BLACKBOXES = agg_part
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
  $(PROJECT_ROOT)/build/agg_part/agg_part.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
  $(PROJECT_ROOT)/build/agg_part/agg_part.lib

# From the clock tree on, the routed partition's views of each corner.
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export SLOW_MACRO_LIBS = $(SRAM_LIBS) $(PROJECT_ROOT)/build/agg_part/views/agg_part_slow.lib
export FAST_MACRO_LIBS = $(SRAM_LIBS) $(PROJECT_ROOT)/build/agg_part/views/agg_part_fast.lib

# WIRE MODEL
# Every stage sources FASTROUTE_TCL after the kit's wire values, and the
# tile's own file adds values fitted to the tile's extraction.
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/agg_tile/fastroute.tcl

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
export TILE_WIDTH = 486
export TILE_HEIGHT = 167
export SPINE_HEIGHT = 72
export CHANNEL = 10
export EDGE_SPACE = 4
export CORE_MARGIN = 1.08
export MACRO_HALO = 2.16
export SRAM_CHANNEL = 10
export AXI_PIN_STEP = 0.144
export CLOCK_PIN_GAP = 4
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SCAN
export SCAN_CHAINS = 4
export SCAN_PORT_OFFSET = 16
export SCAN_COLUMN_WIDTH = 20
export SYNC_FIRST_STAGES = *stage1* *sync\[0\]*

# PLACEMENT
export PLACE_DENSITY = 0.62
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# CLOCK TREE
# The partitions' mean register insertion at SS, and the largest half
# perimeter of a leaf clock net.
export PARTITION_INSERTION = 278
export LEAF_SPAN = 30

# GLOBAL ROUTE
# The tile's own mode takes its two clocks as asynchronous, where in shift
# both run on the scan clock, so its global route repairs hold in each
# sign-off mode and at the typical corner too. Shift, with one clock, comes
# first. Memory BIST has the functional mode's constraints, so func stands
# for both.
export REPAIR_MODES = shift func
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) \
  $(PROJECT_ROOT)/build/agg_part/views/agg_part_typical.lib
