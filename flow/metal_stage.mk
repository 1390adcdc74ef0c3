# A change of metal alone on a routed top, by default the top's final layout. The change list
# places the gates of METAL_CHANGE_LIST on free spares and moves the selecting vias of the revision
# bits that it changes, the pins move in a session on the start database, the changed nets are
# routed in a scratch session in which every other net is held as special wiring, and their new
# wiring is spliced into the start layout. A trial, such as a change of the revision alone, takes
# a folder of its own:
#   make metal-layout METAL=build/psc_top_revision_trial METAL_CHANGE_LIST=eco/revision_0x06.json
METAL := $(BUILD)/psc_top_metal
METAL_BASE ?= $(TOP)/final
METAL_CHANGE_LIST ?= eco/revision_0x06.json
METAL_LEFS = $(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(TOP_MACROS),$(LEF_DIR)/$(macro).lef) $(PART_VIEW_LEF)

# a change list of revision vias alone changes V2 and no other mask
METAL_KIND := $(shell python3 -c 'import json, sys; print("revision" if set(json.load(open(sys.argv[1]))) == {"revision"} else "fix")' $(METAL_CHANGE_LIST))

$(METAL)/changes.json: $(METAL_BASE).odb $(METAL_CHANGE_LIST) scripts/metal_plan.py scripts/spare_finder.py $(PART_VIEW_LEF)
	$(call logged,$(METAL)/logs/metal_plan.log,python3 scripts/metal_plan.py --def $(METAL_BASE).def --lef $(METAL_LEFS) \
	    --changes $(METAL_CHANGE_LIST) --out $@)
	@grep "^metal plan" $(METAL)/logs/metal_plan.log

.PHONY: metal-changes spare-finder
metal-changes: $(METAL)/changes.json

# the nearest free spares of each function to SPARE_AT=X,Y, SPARE_NET or SPARE_INST
spare-finder: $(METAL_BASE).odb
	@python3 scripts/spare_finder.py --def $(METAL_BASE).def --lef $(METAL_LEFS) \
	    $(if $(SPARE_AT),--at $(SPARE_AT),$(if $(SPARE_NET),--net '$(SPARE_NET)',--inst '$(SPARE_INST)'))

metal_layout_settings = $(patsubst BUILD_DIR=%,BUILD_DIR=$(METAL),$(top_layout_settings)) \
    METAL_START=$(METAL_BASE).odb METAL_CHANGES=$(METAL)/changes.json
metal_layout_env = $(metal_layout_settings) THREADS=$(THREADS)

# $(call metal_stage,STAMP,OUTPUT,SCRIPT,PREVIOUS STAMP,INPUT FILES)
define metal_stage
$(METAL)/stamps/$(1): FORCE $(4)
	$$(call stage_stamp,$$@,$(4) $(top_flow_files) $(3) $(5),$$(metal_layout_settings) $$(versions))

$(2): $(METAL)/stamps/$(1) $(5)
	$$(call logged,$(METAL)/logs/$(1).log,$$(metal_layout_env) $$(LAYOUT_RUN) $(3))
endef

$(eval $(call metal_stage,6_0_connect,$(METAL)/6_0_connect.odb,flow/psc_top_metal/connect.tcl,$(METAL_BASE).odb,$(METAL)/changes.json flow/psc_top/revision.tcl))
$(eval $(call metal_stage,6_0_route,$(METAL)/6_0_route_scratch.def,flow/psc_top_metal/route.tcl,$(METAL)/stamps/6_0_connect,$(METAL)/6_0_connect.odb))

$(METAL)/6_1_fill.def: $(METAL)/6_0_route_scratch.def scripts/splice_nets.py
	$(call logged,$(METAL)/logs/6_1_splice.log,python3 scripts/splice_nets.py --base $(METAL)/6_0_connect.def \
	    --routed $(METAL)/6_0_route_scratch.def --nets $(METAL)/metal_nets.txt --out $@)
	@cat $(METAL)/logs/6_1_splice.log

$(eval $(call metal_stage,6_1_fill,$(METAL)/6_1_fill.odb,flow/psc_top_metal/load.tcl,$(METAL)/stamps/6_0_route,$(METAL)/6_1_fill.def))
$(eval $(call metal_stage,final,$(METAL)/final.odb,flow/psc_top/final.tcl,$(METAL)/stamps/6_1_fill,$(METAL)/6_1_fill.odb flow/psc_top/clock_report.tcl flow/psc_top/revision.tcl))

$(METAL)/final.def: $(METAL)/final.odb ;

$(METAL)/final.gds: $(METAL)/final.odb $(PART)/final.gds flow/common/gds_merge.py
	$(call logged,$(METAL)/logs/gds.log,$(GDS_MERGE_RUN) flow/common/gds_merge.py -rd def_file=$(METAL)/final.def \
	    -rd lef_files='$(TOP_LEFS)' -rd gds_files='$(TOP_CELL_GDS)' -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd block_files=$(abspath $(PART)/final.gds) -rd out_file=$@ -rd allow_empty='fakeram.*')

.PHONY: metal-layout
metal-layout: $(METAL)/final.odb $(METAL)/final.gds

# every net whose entry differs from the released layout must be one that the change list
# changes, and the supply nets must not differ; a copy with one more net moved must fail
metal_nets_check = python3 scripts/metal_nets_check.py --start $(METAL_BASE).def --final $(1) --changes $(METAL)/changes.json

.PHONY: metal-nets-check metal-nets-check-fails
metal-nets-check: $(METAL)/final.odb scripts/metal_nets_check.py
	@$(call metal_nets_check,$(METAL)/final.def)

metal-nets-check-fails: $(METAL)/final.odb scripts/metal_nets_check.py tests/cases/make_nets_case.py
	@mkdir -p $(METAL)/check_cases
	@python3 tests/cases/make_nets_case.py $(METAL)/final.def $(METAL)/changes.json $(METAL)/check_cases/one_more_net.def
	@if $(call metal_nets_check,$(METAL)/check_cases/one_more_net.def) > $(METAL)/check_cases/one_more_net.log 2>&1; then \
	    echo "the metal nets check passed a layout with one more net moved"; exit 1; fi
	@grep -q "changed, but the change list does not change it" $(METAL)/check_cases/one_more_net.log || \
	    { tail -3 $(METAL)/check_cases/one_more_net.log; echo "the metal nets check failed the bad case, but not for its own reason"; exit 1; }
	@grep "^FAIL" $(METAL)/check_cases/one_more_net.log
	@echo "the metal nets check rejects the bad case, as it must"

# the changed nets keep the clock tree's double spacing; a copy with one more wire at the default
# spacing beside a clock wire must fail
ndr_spacing_check = python3 scripts/check_ndr_spacing.py --def $(1) --tech-lef $(TECH_LEF) --changes $(METAL)/changes.json

.PHONY: metal-ndr-spacing metal-ndr-spacing-fails
metal-ndr-spacing: $(METAL)/final.odb scripts/check_ndr_spacing.py
	@$(call ndr_spacing_check,$(METAL)/final.def)

metal-ndr-spacing-fails: $(METAL)/final.odb scripts/check_ndr_spacing.py tests/cases/make_ndr_case.py
	@mkdir -p $(METAL)/check_cases
	@python3 tests/cases/make_ndr_case.py $(METAL)/final.def $(METAL)/changes.json $(METAL)/check_cases/ndr_spacing.def
	@if $(call ndr_spacing_check,$(METAL)/check_cases/ndr_spacing.def) > $(METAL)/check_cases/ndr_spacing.log 2>&1; then \
	    echo "the spacing check passed a changed wire at default spacing beside a clock wire"; exit 1; fi
	@grep -q "closer than its rule's 48 nm" $(METAL)/check_cases/ndr_spacing.log || \
	    { tail -3 $(METAL)/check_cases/ndr_spacing.log; echo "the spacing check failed the bad case, but not for its own reason"; exit 1; }
	@grep "^FAIL" $(METAL)/check_cases/ndr_spacing.log
	@echo "the spacing check rejects the bad case, as it must"

# the stitching record of the changed top, whose pclk chain now runs through the spare flip-flop
$(METAL)/reports/scan_chains_cts.txt: $(METAL_BASE).odb $(METAL)/changes.json scripts/metal_scan_record.py
	@mkdir -p $(@D)
	@python3 scripts/metal_scan_record.py $(dir $(METAL_BASE))reports/scan_chains_cts.txt $(METAL)/changes.json $@

metal-layout: $(METAL)/reports/scan_chains_cts.txt
