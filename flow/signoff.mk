# the top's own views for chip integration, one corner a session
TOP_VIEWS := $(TOP)/views
top_view_settings = $(top_layout_settings) VIEWS_DIR=$(TOP_VIEWS) SDC_VIEW=constraints/psc_top/func_views.sdc

$(TOP_VIEWS)/psc_top_%.lib: $(TOP)/final.odb flow/psc_top/views.tcl $(TOP_SDC) $(PART_VIEWS)/psc_part_%.lib
	$(call logged,$(TOP)/logs/views_$*.log,$(top_view_settings) PART_LIB=$(PART_VIEWS)/psc_part_$*.lib THREADS=$(THREADS) VIEW_CORNER=$* $(LAYOUT_RUN) flow/psc_top/views.tcl)

$(TOP_VIEWS)/psc_top.lef: $(TOP_VIEWS)/psc_top_slow.lib
	@test -f $@

.PHONY: top-views
top-views: $(TOP_VIEWS)/psc_top.lef $(foreach corner,$(PART_CORNERS),$(TOP_VIEWS)/psc_top_$(corner).lib)

# hand-off views of both levels: GDS, abstract, timing views, netlist, parasitics and constraints
HANDOFF := $(BUILD)/handoff

.PHONY: handoff
handoff: part-final part-views top-routed top-views
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/psc_part $(HANDOFF)/psc_top/constraints
	@cp $(PART)/final.gds $(HANDOFF)/psc_part/psc_part.gds
	@cp $(PART)/final.v $(HANDOFF)/psc_part/psc_part.v
	@cp $(PART)/final.spef $(HANDOFF)/psc_part/psc_part.spef
	@cp $(PART_VIEWS)/psc_part.lef $(PART_VIEWS)/psc_part_*.lib $(HANDOFF)/psc_part/
	@cp constraints/psc_part_*.sdc $(HANDOFF)/psc_part/
	@cp $(TOP)/final.gds $(HANDOFF)/psc_top/psc_top.gds
	@cp $(TOP)/final.v $(HANDOFF)/psc_top/psc_top.v
	@cp $(TOP)/final.spef $(HANDOFF)/psc_top/psc_top.spef
	@cp $(TOP_VIEWS)/psc_top.lef $(TOP_VIEWS)/psc_top_*.lib $(HANDOFF)/psc_top/
	@cp constraints/psc_top/*.sdc $(HANDOFF)/psc_top/constraints/
	@cd $(HANDOFF) && find . -type f | sort | xargs sha256sum > MANIFEST
	@echo "hand-off views in $(HANDOFF):"
	@cd $(HANDOFF) && find . -type f | sort

# every level rebuilt to GDS, the sign-off command at each level, one at a time, and the
# project's own checks; the steps and their verdicts are in build/signoff_steps
.PHONY: signoff
signoff:
	bash scripts/signoff.sh
