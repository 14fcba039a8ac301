# CLOCK TREE, ROUTING AND FINISH
# From the clock tree on, setup is repaired at the slow corner and hold at the
# fast one. The margins cover the step from estimated to extracted wires.
backend = CORNERS='slow fast' \
  SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
  FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
  SETUP_SLACK_MARGIN=15 \
  HOLD_SLACK_MARGIN=10 \
  GDS_ALLOW_EMPTY='fakeram.*'

build/%/8_cts.odb: build/%/7_place.odb flow/cts.tcl
	$(call stage,$*,flow/cts.tcl,8_cts) $(backend)

# Global routing stops the run, before detailed routing, on any overflow or
# on setup far from met.
build/%/9_global_route.odb: build/%/8_cts.odb flow/route.tcl
	$(call stage,$*,flow/route.tcl,9_global_route) $(backend) ROUTE_STEP=global

build/%/10_route.odb: build/%/9_global_route.odb flow/route.tcl
	$(call stage,$*,flow/route.tcl,10_route) $(backend) ROUTE_STEP=detailed

build/%/final.odb build/%/final.gds: build/%/10_route.odb flow/finish.tcl
	$(call stage,$*,flow/finish.tcl,11_finish) $(backend)

# The tile's stream holds the partition's own.
build/agg_tile/final.gds: build/agg_part/final.gds

.PHONY: $(foreach level,$(LEVELS),$(level)-route $(level)-gds)
$(foreach level,$(LEVELS),$(eval $(level)-route: build/$(level)/10_route.odb))
$(foreach level,$(LEVELS),$(eval $(level)-gds: build/$(level)/final.gds))
