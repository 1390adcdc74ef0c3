# the top's own views for chip integration, one corner a session
TOP_VIEWS := $(TOP)/views
top_view_settings = $(top_layout_settings) VIEWS_DIR=$(TOP_VIEWS) SDC_VIEW=constraints/psc_top/func_views.sdc

$(TOP_VIEWS)/psc_top_%.lib: $(TOP)/final.odb flow/psc_top/views.tcl $(TOP_SDC) $(PART_VIEWS)/psc_part_%.lib
	$(call logged,$(TOP_VIEWS)/logs/views_$*.log,$(top_view_settings) PART_LIB=$(PART_VIEWS)/psc_part_$*.lib THREADS=$(THREADS) VIEW_CORNER=$* $(LAYOUT_RUN) flow/psc_top/views.tcl)

$(TOP_VIEWS)/psc_top.lef: $(TOP_VIEWS)/psc_top_slow.lib
	@test -f $@

.PHONY: top-views
top-views: $(TOP_VIEWS)/psc_top.lef $(foreach corner,$(PART_CORNERS),$(TOP_VIEWS)/psc_top_$(corner).lib)

# clock insertion delays that the top's tree offsets, one corner a session: the partition's own
# delay as its timing view gives it and as measured in place, and the top's tree to each
# partition clock pin
HANDOFF_WORK := $(BUILD)/handoff_work
CLOCK_INSERTION := $(HANDOFF_WORK)/clock_insertion

# $(call clock_insertion_run,CORNER)
define clock_insertion_run
.PHONY: clock-insertion-$(1)
clock-insertion-$(1): part-final part-views top-routed
	$$(call logged,$(CLOCK_INSERTION)/$(1).log,THREADS=$$(THREADS) CLOCK_CORNER=$(1) CLOCK_OUT=$(CLOCK_INSERTION)/$(1).txt \
	    CLOCK_PART_DIR=$$(FLAT_PART_DIR) CLOCK_TOP_DIR=$$(FLAT_TOP_DIR) CLOCK_SDC=constraints/psc_top/func.sdc \
	    CLOCK_PART_VIEW=$$(PART_VIEWS)/psc_part_$(1).lib \
	    CLOCK_LIBS='$$(call corner_libs,$$(call corner_tag,$(1))) $$(foreach macro,$$(TOP_MACROS),$$(LIB_DIR)/$$(macro).lib)' \
	    $$(LAYOUT_RUN) scripts/clock_insertion.tcl)
endef
$(foreach corner,$(PART_CORNERS),$(eval $(call clock_insertion_run,$(corner))))

.PHONY: clock-insertion
clock-insertion: $(foreach corner,$(PART_CORNERS),clock-insertion-$(corner))
	@for corner in $(PART_CORNERS); do cat $(CLOCK_INSERTION)/$$corner.txt; echo; done > $(CLOCK_INSERTION)/clock_insertion.txt
	@cat $(CLOCK_INSERTION)/clock_insertion.txt

# scan chains of both final layouts with their ports
SCAN_TABLES := $(HANDOFF_WORK)/scan_chains

.PHONY: scan-chain-tables
scan-chain-tables: part-final top-routed
	@rm -f $(SCAN_TABLES)/*.txt
	$(call logged,$(SCAN_TABLES)/psc_part.log,STAGE_ODB=$(PART)/final.odb SCAN_REPORT=$(PART)/reports/scan_chains.txt \
	    TABLE_OUT=$(SCAN_TABLES)/psc_part_chains.txt PORT_TABLE_OUT=$(SCAN_TABLES)/psc_part_scan_chains.txt \
	    $(LAYOUT_RUN) scripts/scan_chain_table.tcl)
	$(call logged,$(SCAN_TABLES)/psc_top.log,STAGE_ODB=$(TOP)/final.odb SCAN_REPORT=$(TOP)/reports/scan_chains.txt \
	    PART_TABLE=$(SCAN_TABLES)/psc_part_chains.txt TABLE_OUT=$(SCAN_TABLES)/psc_top_chains.txt \
	    PORT_TABLE_OUT=$(SCAN_TABLES)/psc_top_scan_chains.txt $(LAYOUT_RUN) scripts/scan_chain_table.tcl)

# Hand-off views of both levels with what chip integration needs beside them: pin assignment, scan
# chains, supply feed points, clock insertion delays, budgets and flat timing reports. Every file
# named here must be in the set and not empty.
HANDOFF := $(BUILD)/handoff
HANDOFF_FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
HANDOFF_FLAT_REPORTS := summary.txt paths.rpt crossbar.rpt $(foreach part,0 1 2 3,edge_u_part$(part).rpt) \
    $(foreach interface,$(FLAT_INTERFACES),interface_$(word 1,$(subst :, ,$(interface))).rpt)
HANDOFF_FILES := doc/integration.rst doc/plan.rst \
    $(addprefix psc_part/,psc_part.gds psc_part.v psc_part.spef psc_part.lef $(foreach corner,$(PART_CORNERS),psc_part_$(corner).lib) \
        $(notdir $(PART_SDC)) psc_part_pins.csv psc_part_scan_chains.txt psc_part_power.toml) \
    $(addprefix psc_top/,psc_top.gds psc_top.v psc_top.spef psc_top.lef $(foreach corner,$(PART_CORNERS),psc_top_$(corner).lib) \
        $(addprefix constraints/,$(notdir $(TOP_SDC))) psc_top_pins.csv psc_top_scan_chains.txt psc_top_power.toml \
        clock_insertion.txt) \
    $(foreach run,$(HANDOFF_FLAT_RUNS),$(addprefix flat_timing/$(run)/,$(HANDOFF_FLAT_REPORTS)))

# $(call handoff_check,FOLDER) fails on a named file that is missing or empty, and on any empty file
handoff_check = missing=0; \
    for file in $(HANDOFF_FILES); do \
        if [ ! -s $(1)/$$file ]; then echo "hand-off: $$file is missing or empty"; missing=$$((missing + 1)); fi; \
    done; \
    empty=$$(cd $(1) && find . -type f -empty | sort); \
    if [ -n "$$empty" ]; then echo "hand-off: empty files:" $$empty; missing=$$((missing + 1)); fi; \
    if [ $$missing -gt 0 ]; then echo "hand-off set in $(1) is incomplete"; exit 1; fi

# The feed points are the ones that sign-off reads: the partition's committed file, which its
# sign-off holds equal to the one built from the grid, and the top's [power] table in its
# sign-off configuration.
.PHONY: handoff handoff-fails
handoff: part-final part-views top-routed top-views pin-table flat-timing clock-insertion scan-chain-tables
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/doc $(HANDOFF)/psc_part $(HANDOFF)/psc_top/constraints $(HANDOFF)/flat_timing
	@cp $(PART)/final.gds $(HANDOFF)/psc_part/psc_part.gds
	@cp $(PART)/final.v $(HANDOFF)/psc_part/psc_part.v
	@cp $(PART)/final.spef $(HANDOFF)/psc_part/psc_part.spef
	@cp $(PART_VIEWS)/psc_part.lef $(PART_VIEWS)/psc_part_*.lib $(HANDOFF)/psc_part/
	@cp constraints/psc_part_*.sdc $(HANDOFF)/psc_part/
	@cp $(PINS_DIR)/psc_part_pins.csv $(HANDOFF)/psc_part/
	@cp $(SCAN_TABLES)/psc_part_scan_chains.txt $(HANDOFF)/psc_part/
	@cp signoff/psc_part_power.toml $(HANDOFF)/psc_part/psc_part_power.toml
	@cp $(TOP)/final.gds $(HANDOFF)/psc_top/psc_top.gds
	@cp $(TOP)/final.v $(HANDOFF)/psc_top/psc_top.v
	@cp $(TOP)/final.spef $(HANDOFF)/psc_top/psc_top.spef
	@cp $(TOP_VIEWS)/psc_top.lef $(TOP_VIEWS)/psc_top_*.lib $(HANDOFF)/psc_top/
	@cp constraints/psc_top/*.sdc $(HANDOFF)/psc_top/constraints/
	@cp $(PINS_DIR)/psc_top_pins.csv $(HANDOFF)/psc_top/
	@cp $(SCAN_TABLES)/psc_top_scan_chains.txt $(HANDOFF)/psc_top/
	@{ echo "# the [power] table of signoff/psc_top.toml, the feed points of the top's sign-off"; \
	    sed -n '/^\[power\]/,/^$$/p' signoff/psc_top.toml; } > $(HANDOFF)/psc_top/psc_top_power.toml
	@grep -q "^sources.VDD" $(HANDOFF)/psc_top/psc_top_power.toml && grep -q "^sources.VSS" $(HANDOFF)/psc_top/psc_top_power.toml || \
	    { echo "hand-off: no VDD and VSS feed points found in signoff/psc_top.toml"; exit 1; }
	@cp $(CLOCK_INSERTION)/clock_insertion.txt $(HANDOFF)/psc_top/
	@for run in $(HANDOFF_FLAT_RUNS); do \
	    mkdir -p $(HANDOFF)/flat_timing/$$run && cp $(FLAT)/$$run/summary.txt $(FLAT)/$$run/*.rpt $(HANDOFF)/flat_timing/$$run/ || exit 1; \
	done
	@cp doc/integration.rst doc/plan.rst $(HANDOFF)/doc/
	@$(call handoff_check,$(HANDOFF))
	@cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	@echo "hand-off set in $(HANDOFF), $$(wc -l < $(HANDOFF)/MANIFEST) files and the MANIFEST:"
	@cd $(HANDOFF) && find . -type f | sort | xargs ls -l | awk '{ printf "%12d  %s\n", $$5, $$9 }'

# A set of placeholders with one named file left out and one empty must fail the check on
# exactly those two.
HANDOFF_BAD := $(HANDOFF_WORK)/bad_set
handoff-fails:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@for file in $(HANDOFF_FILES); do mkdir -p $(HANDOFF_BAD)/$$(dirname $$file) && echo placeholder > $(HANDOFF_BAD)/$$file; done
	@rm $(HANDOFF_BAD)/psc_top/clock_insertion.txt
	@: > $(HANDOFF_BAD)/flat_timing/shift_fast/edge_u_part2.rpt
	@if ( $(call handoff_check,$(HANDOFF_BAD)) ) > $(HANDOFF_BAD).log 2>&1; then \
	    echo "the hand-off check passed a set with a missing and an empty file"; exit 1; fi
	@cat $(HANDOFF_BAD).log
	@[ "$$(grep -c "is missing or empty$$" $(HANDOFF_BAD).log)" -eq 2 ] && \
	    grep -q "^hand-off: psc_top/clock_insertion.txt is missing or empty$$" $(HANDOFF_BAD).log && \
	    grep -q "^hand-off: flat_timing/shift_fast/edge_u_part2.rpt is missing or empty$$" $(HANDOFF_BAD).log && \
	    grep -q "^hand-off: empty files: ./flat_timing/shift_fast/edge_u_part2.rpt$$" $(HANDOFF_BAD).log || \
	    { echo "the hand-off check did not fail on exactly the missing and the empty file"; exit 1; }
	@echo "the hand-off check rejects the incomplete set, as it must"

# every level rebuilt to GDS, the sign-off command at each level, one at a time, and the
# project's own checks; the steps and their verdicts are in build/signoff_steps
.PHONY: signoff
signoff:
	bash scripts/signoff.sh
