NUM_CORES ?= 8
# The back-end stages of both levels (clock tree to finish) take
# BACKEND_CORES threads. Under make -j2 the tile's earlier stages overlap
# only the start of the partition's back end, and the tile's back end runs
# after the partition's, so each back end may take the cores that the two
# levels share before.
BACKEND_CORES ?= $(NUM_CORES)
MUTANTS ?= 0
LEVELS := agg_part agg_tile
RTL := $(wildcard rtl/*.sv)
rtl_of = $(shell python3 -c "import json; print(*json.load(open('designs/$(1).json'))['files'])")

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  PROJECT_ROOT=$(CURDIR) \
  WORK_HOME=$(CURDIR)/build/$(1)/orfs \
  BUILD_DIR=$(CURDIR)/build/$(1) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)'

stage = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3)

results = build/$(1)/orfs/results/asap7/$(1)/base

.PHONY: all synth place views ci bench model signoff clean picture pin-order \
  $(foreach level,$(LEVELS),$(level)-synth $(level)-place $(level)-early)

all: place

# Every stage database is kept, so that a run restarts from the stage that changed.
# Under .SECONDARY, GNU make 4.4 remade the tile's clock tree on the way to its
# final GDS with every prerequisite older, so no target is intermediate here.
ifeq ($(filter 4.4% 4.5% 4.6% 4.7% 4.8% 4.9% 5.%,$(MAKE_VERSION)),)
$(error GNU make 4.4 or later is needed for .NOTINTERMEDIATE, found $(MAKE_VERSION))
endif
.NOTINTERMEDIATE:

# CONTENT STAMPS
# A stage depends on the checksums of its scripts and settings, not on their
# dates, so a file that is touched or checked out again, unchanged, reruns
# nothing. A new stamp takes its file's date.
sum = $(patsubst %,build/.sums/%.md5,$(1))
build/.sums/%.md5: FORCE
	@mkdir -p $(@D)
	@if [ ! -f $@ ]; then md5sum $* > $@ && touch -r $* $@; \
	elif ! md5sum $* | cmp -s - $@; then md5sum $* > $@; fi
.PHONY: FORCE
FORCE:

settings = $(call sum,flow/open.tcl flow/$(1)/config.mk $(wildcard flow/$(1)/fastroute.tcl flow/$(1)/wire_rc.tcl))

# SYNTHESIS
# The flow's own synthesis follows only the dates of the RTL and libraries, so
# its results go whenever the marker rule runs (a stamp changed). A netlist
# equal to the last one is not copied, so its date and the stages after it
# stand; the marker records that synthesis ran on the present stamps.
build/agg_part/.synth.done: $(call sum,$(call rtl_of,agg_part))
build/agg_tile/.synth.done: $(call sum,$(call rtl_of,agg_tile))
build/%/.synth.done: $(call sum,flow/%/config.mk flow/synth_canonicalize.tcl)
	mkdir -p build/$*
	rm -f $(call results,$*)/1_1_yosys_canonicalize.rtlil $(call results,$*)/1_2_yosys.v
	$(call orfs,$*) $(CURDIR)/$(call results,$*)/1_2_yosys.v
	cmp -s $(call results,$*)/1_2_yosys.v build/$*/1_synth.v || cp -p $(call results,$*)/1_2_yosys.v build/$*/1_synth.v
	touch $@

build/%/1_synth.v: build/%/.synth.done
	test -f $@

build/%/1_synth.odb: build/%/1_synth.v
	rm -f $(call results,$*)/1_synth.odb
	$(call orfs,$*) synth
	cp $(call results,$*)/1_synth.odb $@

# The tile's synthesis reads the partition's timing view from placement, and
# its database links the placed partition's abstract, by content, so that the
# tile is floorplanned and placed while the partition routes (make -j2). The
# routed abstract must equal it, which the tile's finish checks.
build/agg_tile/.synth.done: build/agg_part/agg_part.lib
build/.sums/build/agg_part/agg_part.lef.md5: build/agg_part/agg_part.lef
build/agg_tile/1_synth.odb: $(call sum,build/agg_part/agg_part.lef)

# OWN STAGES
build/%/2_floorplan.odb: build/%/1_synth.odb $(call settings,%) $(call sum,flow/floorplan.tcl)
	$(call stage,$*,flow/floorplan.tcl,2_floorplan)

build/%/3_macros.odb: build/%/2_floorplan.odb $(call settings,%) $(call sum,flow/%/macros.tcl)
	$(call stage,$*,flow/$*/macros.tcl,3_macros)

build/%/4_pins.odb: build/%/3_macros.odb $(call settings,%) $(call sum,flow/pins.tcl flow/%/pins.tcl)
	$(call stage,$*,flow/$*/pins.tcl,4_pins)

build/agg_part/4_pins.odb: $(call sum,flow/agg_part/pin_order_south.txt)
build/agg_tile/4_pins.odb: $(call sum,flow/agg_tile/pin_order_south.txt flow/agg_tile/pin_order_west.txt)

build/%/5_power.odb: build/%/4_pins.odb $(call settings,%) $(call sum,flow/power.tcl)
	$(call stage,$*,flow/power.tcl,5_power)

build/%/6_scan.odb: build/%/5_power.odb $(call settings,%) $(call sum,flow/scan.tcl)
	$(call stage,$*,flow/scan.tcl,6_scan)

build/%/7_place.odb: build/%/6_scan.odb $(call settings,%) $(call sum,flow/place.tcl constraints/%.sdc)
	$(call stage,$*,flow/place.tcl,7_place)

# The tile's placement ends with scan_en, test_mode and the clock gates'
# test enable rebuilt as trees (flow/agg_tile/trees.tcl), where repair had
# left chains of buffers.
build/agg_tile/7_place.odb: build/agg_tile/6_scan.odb $(call settings,agg_tile) $(call sum,flow/place.tcl constraints/agg_tile.sdc flow/agg_tile/trees.tcl flow/agg_tile/rebuffer.tcl)
	$(call stage,agg_tile,flow/place.tcl,7_place)
	$(call stage,agg_tile,flow/agg_tile/trees.tcl,7_trees)

build/%/7_place_func.rpt: build/%/7_place.odb $(call sum,flow/report.tcl)
	$(call stage,$*,flow/report.tcl,7_report)

build/%/flow_checks.ok: build/%/7_place.odb $(call sum,flow/checks.tcl)
	$(call stage,$*,flow/checks.tcl,7_checks)
	touch $@

include flow/backend.mk
include flow/views.mk

# The tile builds its tree with a script of its own, which gives the
# partitions a trunk balanced to the spine's registers.
build/agg_tile/8_cts.odb: build/agg_tile/7_place.odb $(call settings,agg_tile) $(call sum,flow/backend.mk flow/agg_tile/cts.tcl)
	$(call stage,agg_tile,flow/agg_tile/cts.tcl,8_cts) $(backend) NUM_CORES=$(BACKEND_CORES)

# The tile's global route repairs hold at the typical corner too, to a
# margin of 15 ps, which covers 99% of the hold endpoints' step from the
# global route's estimate to extraction away from the partitions' inputs. It
# ends with a step of its own: buffers on the hold endpoints that repair
# leaves, and setup repaired once more after the last incremental route. The shared
# stage's setup judgement is taken again at the end of that step, so a
# database that it saved as failed goes on to the step. Its hold margin is
# 10 ps more on paths launched in a partition, whose timing view gives the
# late clock-to-output. It repairs slew once more on the last guides, and
# splits a wide net whose far loads its wire slows.
#
# The tile's first global route runs in two stages of its own
# (flow/agg_tile/branch.tcl): every net is routed, and then, in a session of
# its own, the partition branch of the tree again on M6 and M7. The shared
# stage's repairs start from their guides (GLOBAL_ROUTE_INPUT).
#
# The partition's timing views are read by content, so that a partition laid
# out again with the same result does not route the tile again.
build/agg_tile/9_first_route.odb: build/agg_tile/8_cts.odb $(call settings,agg_tile) $(call sum,flow/backend.mk flow/agg_tile/branch.tcl)
	$(call stage,agg_tile,flow/agg_tile/branch.tcl,9_first_route) $(backend) NUM_CORES=$(BACKEND_CORES) BRANCH_STEP=route

build/agg_tile/9_branch.odb: build/agg_tile/9_first_route.odb $(call settings,agg_tile) $(call sum,flow/backend.mk flow/agg_tile/branch.tcl)
	rm -f build/agg_tile/9_branch_failed.odb
	$(call stage,agg_tile,flow/agg_tile/branch.tcl,9_branch) $(backend) NUM_CORES=$(BACKEND_CORES) BRANCH_STEP=reroute

part_views := $(foreach corner,slow typical fast,build/agg_part/views/agg_part_$(corner).lib)
$(foreach view,$(part_views),$(eval build/.sums/$(view).md5: $(view)))
build/agg_tile/9_global_route.odb: $(call sum,$(part_views))
build/agg_tile/9_global_route.odb: build/agg_tile/9_branch.odb $(call settings,agg_tile) $(call sum,flow/backend.mk flow/route.tcl flow/reroute.tcl flow/agg_tile/hold.tcl)
	rm -f build/agg_tile/9_global_route.odb build/agg_tile/9_global_route_failed.odb build/agg_tile/9_global_route_repaired.odb
	$(call stage,agg_tile,flow/route.tcl,9_global_route) $(backend) NUM_CORES=$(BACKEND_CORES) HOLD_SLACK_MARGIN=15 ROUTE_STEP=global \
	  GLOBAL_ROUTE_INPUT=9_branch.odb || test -f build/agg_tile/9_global_route_failed.odb
	if [ -f build/agg_tile/9_global_route.odb ]; then mv build/agg_tile/9_global_route.odb build/agg_tile/9_global_route_repaired.odb; \
	else mv build/agg_tile/9_global_route_failed.odb build/agg_tile/9_global_route_repaired.odb; fi
	$(call stage,agg_tile,flow/agg_tile/hold.tcl,9_hold) $(backend) NUM_CORES=$(BACKEND_CORES) VIEW_HOLD_MARGIN=10

# The tile's ECO times every sign-off mode (flow/agg_tile/eco.tcl), after a
# session that only extracts, and makes only changes that move no pin:
# threshold-voltage swaps of the same footprint, so the routed wires stand,
# first on the clock tree's cells (flow/agg_tile/clock_balance.tcl), then on
# setup and hold paths.
# The clock balance's targets at SS in the functional mode are the
# specification's tile bounds (latest register 540 ps, spread 100 ps) less
# 10 ps for the step from the ECO's extraction to sign-off's.
build/agg_tile/10_eco.odb: build/agg_tile/10_route.odb $(call settings,agg_tile) $(call sum,flow/backend.mk flow/agg_tile/eco.tcl flow/agg_tile/clock_balance.tcl)
	rm -f build/agg_tile/10_eco_failed.odb
	$(call stage,agg_tile,flow/agg_tile/eco.tcl,10_eco_extract) $(backend) NUM_CORES=$(BACKEND_CORES) ECO_STEP=extract ECO_INPUT=10_route.odb ECO_OUTPUT=10_eco.odb
	$(call stage,agg_tile,flow/agg_tile/eco.tcl,10_eco) $(backend) NUM_CORES=$(BACKEND_CORES) ECO_STEP=repair ECO_INPUT=10_route.odb ECO_OUTPUT=10_eco.odb ECO_HOLD_MARGIN=10 ECO_SETUP_TARGET=5 \
	  CLOCK_INSERTION_TARGET=530 CLOCK_SPREAD_TARGET=90

# Before the detailed route, the clock cells that clock nothing (a clone that
# the tree builder left without loads, and the tree buffers that fed only it)
# are removed (flow/agg_tile/trim.tcl).
build/agg_tile/9_trim.odb: build/agg_tile/9_global_route.odb $(call settings,agg_tile) $(call sum,flow/agg_tile/trim.tcl)
	$(call stage,agg_tile,flow/agg_tile/trim.tcl,9_trim)

# The tile's detailed route, from the trimmed database.
build/agg_tile/10_route.odb: build/agg_tile/9_trim.odb $(call settings,agg_tile) $(call sum,flow/backend.mk flow/agg_tile/route_detailed.tcl)
	$(call stage,agg_tile,flow/agg_tile/route_detailed.tcl,10_route) $(backend) NUM_CORES=$(BACKEND_CORES)

build/agg_tile/final.odb build/agg_tile/final.gds &: build/agg_tile/10_eco.odb build/agg_part/final.gds build/agg_part/views/agg_part.lef $(call settings,agg_tile) $(call sum,flow/backend.mk flow/finish.tcl)
	cmp build/agg_part/agg_part.lef build/agg_part/views/agg_part.lef
	$(call stage,agg_tile,flow/finish.tcl,11_finish) $(backend) NUM_CORES=$(BACKEND_CORES) FINISH_INPUT=10_eco.odb

# PARTITION VIEWS
# Written from the placed partition with a provisional clock tree, so that the
# tile can be floorplanned and placed before the partition is routed.
build/agg_part/agg_part.lef build/agg_part/agg_part.lib &: build/agg_part/7_place.odb $(call sum,flow/views.tcl flow/view_limits.tcl)
	$(call stage,agg_part,flow/views.tcl,8_views)

# The partition's timing views take the tile's clock transition at its pin.
$(foreach mode,implement shift,$(foreach corner,slow typical fast,build/agg_part/views/$(mode)/agg_part_$(corner).lib)): $(call sum,flow/agg_part/view_clock.tcl)

# PIN ORDER
# The pin-order files are generated from the RTL's port lists and committed,
# since they are part of the hand-off.
pin-order:
	scripts/pin_order

$(foreach level,$(LEVELS),$(eval $(level)-synth: build/$(level)/1_synth.v))
$(foreach level,$(LEVELS),$(eval $(level)-place: build/$(level)/flow_checks.ok build/$(level)/7_place_func.rpt))

synth: $(foreach level,$(LEVELS),$(level)-synth)
place: $(foreach level,$(LEVELS),$(level)-place)
views: build/agg_part/agg_part.lef

# CHECKS
comma := ,
# Coverage runs from RTL freeze on.
ONLY := lock,design,bench,coverage$(if $(filter 1,$(MUTANTS)),$(comma)mutants)

bench:
	signoff run signoff/agg_tile.toml --only design,bench

model:
	murphi/run.sh

agg_part-early: build/agg_part/7_place.odb
	signoff run signoff/agg_part.toml --early build/agg_part/7_place.odb

agg_tile-early: build/agg_tile/1_synth.v
	signoff run signoff/agg_tile.toml --early build/agg_tile/1_synth.v

check-floorplan: build/agg_part/flow_checks.ok
	scripts/check_floorplan agg_part

# The tile's checks take the longest, most of it in its mutants, so they run
# with half the cores beside the partition's checks and then the flow, which
# share the other half. Each part's output is printed whole when it ends.
HALF_CORES = $(shell echo $$(( ($(NUM_CORES) + 1) / 2 )))

.PHONY: $(addprefix ci-,$(LEVELS)) ci-flow budget-check
$(addprefix ci-,$(LEVELS)): ci-%:
	signoff run signoff/$*.toml --only $(ONLY) --out build/ci/$* -j $(HALF_CORES)

# The committed budget must be what its generator writes now.
budget-check:
	mkdir -p build
	scripts/part_budget -out build/agg_part_budget.sdc
	diff -u constraints/agg_part_budget.sdc build/agg_part_budget.sdc

ci-flow:
	$(MAKE) budget-check
	$(MAKE) ci-agg_part
	$(MAKE) agg_part-place NUM_CORES=$(HALF_CORES)
	$(MAKE) agg_part-early agg_tile-early NUM_CORES=$(HALF_CORES)
	$(MAKE) check-floorplan

ci:
	$(MAKE) --no-print-directory --output-sync=target -j 2 ci-agg_tile ci-flow

# SIGN-OFF
# Each level's whole run, the partition first, since the tile's levels check
# reads its verdict. The project's own checks follow on the final layouts.
.PHONY: agg_part-signoff agg_tile-signoff own-checks handoff
agg_part-signoff: agg_part-gds agg_part-views
	signoff run signoff/agg_part.toml

agg_tile-signoff: agg_part-signoff agg_tile-gds
	signoff run signoff/agg_tile.toml

own-checks: agg_part-gds agg_tile-gds
	scripts/check_floorplan agg_part flow/agg_part/config.mk build/agg_part/final.odb
	scripts/check_floorplan agg_tile flow/agg_tile/config.mk build/agg_tile/final.odb
	scripts/check_clocks agg_part
	scripts/check_clocks agg_tile
	scripts/scan_shift
	scripts/bist_paths
	scripts/flat_timing
	scripts/xcheck.sh

signoff: agg_part-signoff agg_tile-signoff own-checks

# HAND-OFF
# Both levels' layouts, abstracts, timing views of each corner, netlists with
# and without supply pins, parasitics of each corner, the constraints of each
# mode, the pin orders and the partition's port budget, gathered in one folder.
MODES := func shift bist
define handoff_views
build/$(1)/views/$(1)_%.sdc: build/$(1)/final.odb $(call settings,$(1)) $(call sum,flow/handoff.tcl constraints/$(1).sdc)
	$$(call stage,$(1),flow/handoff.tcl,13_handoff_$$*) $$(backend) HANDOFF_MODE=$$*
build/$(1)/views/$(1)_supply.v: build/$(1)/final.odb $(call settings,$(1)) $(call sum,flow/handoff.tcl)
	$$(call stage,$(1),flow/handoff.tcl,13_handoff) HANDOFF_MODE=
$(foreach corner,slow typical fast,build/$(1)/views/$(1)_$(corner).spef): build/$(1)/views/$(1)_supply.v
build/$(1)/views/$(1).pins: build/$(1)/views/$(1).lef
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_views,$(level))))
handoff_files = build/$(1)/final.gds build/$(1)/final.v $(call view_files,$(1)) build/$(1)/views/$(1).pins \
  build/$(1)/views/$(1)_supply.v $(foreach corner,slow typical fast,build/$(1)/views/$(1)_$(corner).spef) \
  $(foreach mode,$(MODES),build/$(1)/views/$(1)_$(mode).sdc) \
  $(wildcard flow/$(1)/pin_order_*.txt) $(if $(filter agg_part,$(1)),build/agg_part/views/agg_part_budget.sdc)

# The handed-off budget is written by its generator, with the reference pin
# that the func constraints resolved on the final layout in place of
# sign-off's own procedure.
build/agg_part/views/agg_part_budget.sdc: build/agg_part/views/agg_part_func.sdc $(call sum,scripts/part_budget rtl/agg_part.sv)
	scripts/part_budget -resolve $< -out $@

handoff: $(foreach level,$(LEVELS),$(call handoff_files,$(level)))
	rm -rf build/handoff
	$(foreach level,$(LEVELS),mkdir -p build/handoff/$(level) && cp $(call handoff_files,$(level)) build/handoff/$(level)/ &&) true
	cd build/handoff && for file in */*; do test -s $$file || { echo "empty: $$file"; exit 1; }; done
	ls -l build/handoff/*

clean:
	rm -rf $(addprefix build/,$(LEVELS))

# PICTURES
# The README's picture of the placed tile, drawn from the placement database.
runs/%_placed.png: build/%/7_place.odb scripts/layout_picture.tcl scripts/layout_picture.py
	ODB=build/$*/7_place.odb BOXES=build/$*/placed_boxes.txt openroad -no_init -exit scripts/layout_picture.tcl
	python3 scripts/layout_picture.py build/$*/placed_boxes.txt $@ 900

# The routed layouts, drawn from their GDS with KLayout's default colours.
# The tile's picture leaves out wells, implants, threshold-voltage layers and
# M3 up, so that the partitions, macros and spine cells show under the straps.
hidden_layers_agg_tile := 1,2,7,88,97,98,100,30,35,40,45,50,55,60,65,70,75,80,85,90
runs/%_layout.png: build/%/final.gds scripts/gds_picture.py
	$${PYTHON_EXE:-python3} scripts/gds_picture.py build/$*/final.gds $@ 1200 $(hidden_layers_$*)

picture: runs/agg_tile_placed.png runs/agg_part_layout.png runs/agg_tile_layout.png
