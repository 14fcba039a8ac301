# CLOCK TREE, ROUTING AND FINISH
# From the clock tree on, setup is repaired at the slow corner and hold at the
# fast one. The margins cover the step from estimated to extracted wires.
# The clock tree repairs hold to 10 ps only, because at 20 ps nearly every
# scan hop of the partition needs a buffer and repair runs out of them.
# A level with hardened blocks names their views for each corner in
# SLOW_MACRO_LIBS and FAST_MACRO_LIBS.
backend = CORNERS='slow fast' \
  SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(or $$(SLOW_MACRO_LIBS),$$(ADDITIONAL_LIBS))' \
  FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(or $$(FAST_MACRO_LIBS),$$(ADDITIONAL_LIBS))' \
  SETUP_SLACK_MARGIN=15 \
  HOLD_SLACK_MARGIN=10 \
  GDS_ALLOW_EMPTY='fakeram.*'

build/%/8_cts.odb: build/%/7_place.odb $(call settings,%) $(call sum,flow/backend.mk flow/cts.tcl)
	$(call stage,$*,flow/cts.tcl,8_cts) $(backend) NUM_CORES=$(BACKEND_CORES)

# Global routing stops the run, before detailed routing, on any overflow or
# on setup far from met. It repairs hold to 16 ps, the largest step of a
# near-failing hold endpoint from the global route's estimate to extraction
# in the partition, so that the ECO after detailed routing needs only swaps.
# It then splits each net with a load at 130 ps or more at FF on the last
# guides (flow/far_loads.tcl): the partition's widest scan-enable net read
# 167.5 ps there and about 381 ps at sign-off, 2.3 times as much, so 130 ps
# keeps such a net under the 320 ps limit.
build/%/9_global_route.odb: build/%/8_cts.odb $(call settings,%) $(call sum,flow/backend.mk flow/route.tcl flow/reroute.tcl flow/far_loads.tcl)
	$(call stage,$*,flow/route.tcl,9_global_route) $(backend) NUM_CORES=$(BACKEND_CORES) HOLD_SLACK_MARGIN=16 ROUTE_STEP=global FAR_LOAD_SLEW=130

build/%/10_route.odb: build/%/9_global_route.odb $(call settings,%) $(call sum,flow/backend.mk flow/route.tcl)
	$(call stage,$*,flow/route.tcl,10_route) $(backend) NUM_CORES=$(BACKEND_CORES) ROUTE_STEP=detailed

# A hold ECO on the routed database, by threshold-voltage swaps only. Its
# margin covers the few picoseconds by which flat timing reads a block's hold
# worse than the block alone. The routed wires are extracted in a session of
# their own first.
build/%/10_eco.odb: build/%/10_route.odb $(call settings,%) $(call sum,flow/backend.mk flow/eco.tcl)
	$(call stage,$*,flow/eco.tcl,10_eco_extract) $(backend) NUM_CORES=$(BACKEND_CORES) ECO_STEP=extract
	$(call stage,$*,flow/eco.tcl,10_eco) $(backend) NUM_CORES=$(BACKEND_CORES) ECO_STEP=repair ECO_HOLD_MARGIN=10

build/%/final.odb build/%/final.gds: build/%/10_eco.odb $(call settings,%) $(call sum,flow/backend.mk flow/finish.tcl)
	$(call stage,$*,flow/finish.tcl,11_finish) $(backend) NUM_CORES=$(BACKEND_CORES) FINISH_INPUT=10_eco.odb

# The tile's stream holds the partition's own, and its tree and repairs
# from the clock tree on time the routed partition's views.
build/agg_tile/final.gds: build/agg_part/final.gds
build/agg_tile/8_cts.odb: $(foreach corner,slow fast,build/agg_part/views/agg_part_$(corner).lib)

.PHONY: $(foreach level,$(LEVELS),$(level)-route $(level)-gds)
$(foreach level,$(LEVELS),$(eval $(level)-route: build/$(level)/10_route.odb))
$(foreach level,$(LEVELS),$(eval $(level)-gds: build/$(level)/final.gds))
