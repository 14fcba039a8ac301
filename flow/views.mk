# VIEWS
# Kept apart from the back-end stages, whose databases follow the content of
# flow/backend.mk, so that a change here rewrites only the views.
# Written from the final database, one corner a session, with the abstract
# in the slow corner's session. The flow's own mode gives the model of each
# corner, and a second model written in shift gives its scan pins, which the
# tile's own mode leaves without setup checks. Every input of the merged view
# must then carry a setup and a hold check, or have a reason here.
scan_pins = 'scan_in*' scan_en 'scan_out*'
view_exempt_agg_part = 'test_mode=held by case analysis in every mode' 'VDD=supply' 'VSS=supply'
view_exempt_agg_tile = $(view_exempt_agg_part) \
  'rst_*_n=asynchronous reset with no hold relation in any mode' \
  'ahb_htrans[0]=read by no logic' 'm_axi_bid*=read by no logic'
define views
build/$(1)/views/implement/$(1)_%.lib: build/$(1)/final.odb $(call settings,$(1)) $(call sum,flow/abstract.tcl flow/view_limits.tcl)
	$$(call stage,$(1),flow/abstract.tcl,12_views_$$*) VIEW_CORNER=$$* SIGNOFF_MODE=implement
build/$(1)/views/shift/$(1)_%.lib: build/$(1)/final.odb $(call settings,$(1)) $(call sum,flow/abstract.tcl flow/view_limits.tcl)
	$$(call stage,$(1),flow/abstract.tcl,12_views_shift_$$*) VIEW_CORNER=$$* SIGNOFF_MODE=shift
build/$(1)/views/$(1)_%.lib: build/$(1)/views/implement/$(1)_%.lib build/$(1)/views/shift/$(1)_%.lib $(call sum,scripts/merge_views scripts/view_arcs)
	scripts/merge_views $$(word 1,$$^) $$(word 2,$$^) $$@.merged --pins $(scan_pins)
	scripts/view_arcs $$@.merged --exempt $(view_exempt_$(1)) > $$(@:.lib=.arcs) || { grep -v '^  complete' $$(@:.lib=.arcs); false; }
	tail -n 1 $$(@:.lib=.arcs)
	mv $$@.merged $$@
build/$(1)/views/$(1).lef: build/$(1)/views/implement/$(1)_slow.lib
endef
$(foreach level,$(LEVELS),$(eval $(call views,$(level))))
view_files = $(foreach corner,slow typical fast,build/$(1)/views/$(1)_$(corner).lib) build/$(1)/views/$(1).lef
.PHONY: $(foreach level,$(LEVELS),$(level)-views)
$(foreach level,$(LEVELS),$(eval $(level)-views: $(call view_files,$(level))))
