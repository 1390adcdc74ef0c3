# the top's own views for chip integration, one corner a session
TOP_VIEWS := $(SIGNED_TOP)/views
top_view_settings = $(signed_layout_settings) VIEWS_DIR=$(TOP_VIEWS) SDC_VIEW=constraints/psc_top/func_views.sdc

TOP_SIGNOFF_SPEF := $(SIGNED_TOP)/signoff.spef

$(TOP_SIGNOFF_SPEF): $(SIGNED_TOP)/final.odb $(PART_VIEW_LEF) flow/common/extract.tcl
	$(call logged,$(SIGNED_TOP)/logs/signoff_spef.log,$(call extract_env,$(TOP_LEFS),$(SIGNED_TOP)/final.def,$@) $(EXTRACTION_RUN) flow/common/extract.tcl)

.PHONY: signoff-parasitics
signoff-parasitics: $(PART_SIGNOFF_SPEF) $(TOP_SIGNOFF_SPEF)

$(TOP_VIEWS)/psc_top_%.lib: $(SIGNED_TOP)/final.odb $(TOP_SIGNOFF_SPEF) flow/psc_top/views.tcl $(TOP_SDC) $(PART_VIEWS)/psc_part_%.lib
	$(call logged,$(TOP_VIEWS)/logs/views_$*.log,$(top_view_settings) VIEW_SPEF=$(TOP_SIGNOFF_SPEF) PART_LIB=$(PART_VIEWS)/psc_part_$*.lib \
	    THREADS=$(THREADS) VIEW_CORNER=$* $(LAYOUT_RUN) flow/psc_top/views.tcl)

$(TOP_VIEWS)/psc_top.lef: $(TOP_VIEWS)/psc_top_slow.lib
	@test -f $@

.PHONY: top-views
top-views: $(TOP_VIEWS)/psc_top.lef $(foreach corner,$(PART_CORNERS),$(TOP_VIEWS)/psc_top_$(corner).lib)

# clock insertion delays that the top's tree offsets, one corner a session: the partition's own
# delay as its timing view gives it and as measured in place, and the top's tree to each
# partition clock pin
HANDOFF_WORK := $(BUILD)/handoff_work$(GRADE_SUFFIX)
CLOCK_INSERTION := $(HANDOFF_WORK)/clock_insertion

# $(call clock_insertion_run,CORNER)
define clock_insertion_run
.PHONY: clock-insertion-$(1)
clock-insertion-$(1): part-final part-views $$(signed_top_routed) $$(PART_SIGNOFF_SPEF) $$(TOP_SIGNOFF_SPEF)
	$$(call logged,$(CLOCK_INSERTION)/$(1).log,THREADS=$$(THREADS) CLOCK_CORNER=$(1) CLOCK_OUT=$(CLOCK_INSERTION)/$(1).txt \
	    CLOCK_PART_DIR=$$(FLAT_PART_DIR) CLOCK_TOP_DIR=$$(FLAT_TOP_DIR) CLOCK_SDC=constraints/psc_top/func.sdc \
	    CLOCK_PART_SPEF=$$(FLAT_PART_SPEF) CLOCK_TOP_SPEF=$$(FLAT_TOP_SPEF) \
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
scan-chain-tables: part-final $(signed_top_routed)
	@rm -f $(SCAN_TABLES)/*.txt
	$(call logged,$(SCAN_TABLES)/psc_part.log,STAGE_ODB=$(PART)/final.odb SCAN_REPORT=$(PART)/reports/scan_chains_cts.txt \
	    TABLE_OUT=$(SCAN_TABLES)/psc_part_chains.txt PORT_TABLE_OUT=$(SCAN_TABLES)/psc_part_scan_chains.txt \
	    $(LAYOUT_RUN) scripts/scan_chain_table.tcl)
	$(call logged,$(SCAN_TABLES)/psc_top.log,STAGE_ODB=$(SIGNED_TOP)/final.odb SCAN_REPORT=$(SIGNED_TOP)/reports/scan_chains_cts.txt \
	    SPARES_USED='$(if $(SIGNED_CHANGES),$(shell $(call metal_spare_flops,$(SIGNED_CHANGES))))' \
	    PART_TABLE=$(SCAN_TABLES)/psc_part_chains.txt TABLE_OUT=$(SCAN_TABLES)/psc_top_chains.txt \
	    PORT_TABLE_OUT=$(SCAN_TABLES)/psc_top_scan_chains.txt $(LAYOUT_RUN) scripts/scan_chain_table.tcl)

# Constraints for chip integration, which can't source the repository's files or the sign-off's
# procedures: each mode's SDC as the timer resolves it on the final layout at SS and FF, in one
# file that sources nothing, with each exception under its reason.
HANDOFF_MODES := func shift
HANDOFF_SDC := $(HANDOFF_WORK)/constraints

# Each clock's reference pin at SS and at FF: the register that the level's sign-off chose for the
# SDC of the mode in its session of that corner, read from the constraints that it resolved. The
# SDC takes the register nearest the mean arrival, and registers a fraction of a picosecond apart
# compete for it, so a session of the layout tool on the same parasitics chose other registers, up
# to 1.3 ps later than sign-off's.
HANDOFF_REFERENCES := $(HANDOFF_WORK)/references
handoff_signoff_sdc = $(BUILD)/signoff/$(1)$(GRADE_SUFFIX)/timing/$(2)/$(3)/effective.sdc

# $(call handoff_reference_rule,LEVEL,MODE,CORNER)
define handoff_reference_rule
$(HANDOFF_REFERENCES)/$(1)_$(2)_$(3).txt: $(call handoff_signoff_sdc,$(1),$(2),$(3)) scripts/handoff_references.py
	@mkdir -p $$(@D)
	$$(call logged,$(HANDOFF_REFERENCES)/$(1)_$(2)_$(3).log,python3 scripts/handoff_references.py $$< $$@)
endef
$(foreach level,psc_part psc_top,$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call handoff_reference_rule,$(level),$(mode),$(corner))))))

# $(call handoff_references,LEVEL,MODE,CORNER)
handoff_references = $(HANDOFF_REFERENCES)/$(1)_$(2)_$(3).txt

# $(call handoff_sdc_env,MODE,SDC,OUT,SPEF,LEVEL)
handoff_sdc_env = THREADS=$(THREADS) HANDOFF_MODE=$(1) HANDOFF_SDC=$(2) HANDOFF_OUT=$(3) HANDOFF_PARASITICS=$(4) \
    HANDOFF_REFERENCES_SLOW=$(call handoff_references,$(5),$(1),SS) HANDOFF_REFERENCES_FAST=$(call handoff_references,$(5),$(1),FF)

$(HANDOFF_SDC)/psc_part_%.sdc: $(PART)/final.odb $(PART_SIGNOFF_SPEF) scripts/handoff_constraints.tcl $(PART_SDC) \
    $(call handoff_references,psc_part,%,SS) $(call handoff_references,psc_part,%,FF)
	$(call logged,$(HANDOFF_SDC)/psc_part_$*.log,$(part_layout_settings) HANDOFF_SETUP=flow/common/setup.tcl \
	    $(call handoff_sdc_env,$*,constraints/psc_part_$*.sdc,$@,$(PART_SIGNOFF_SPEF),psc_part) $(LAYOUT_RUN) scripts/handoff_constraints.tcl)

$(HANDOFF_SDC)/psc_top_%.sdc: $(SIGNED_TOP)/final.odb $(TOP_SIGNOFF_SPEF) scripts/handoff_constraints.tcl $(TOP_SDC) $(PART_VIEW_LIB_SLOW) $(PART_VIEW_LIB_FAST) \
    $(call handoff_references,psc_top,%,SS) $(call handoff_references,psc_top,%,FF)
	$(call logged,$(HANDOFF_SDC)/psc_top_$*.log,$(signed_layout_settings) HANDOFF_SETUP=flow/psc_top/setup.tcl \
	    $(call handoff_sdc_env,$*,constraints/psc_top/$*.sdc,$@,$(TOP_SIGNOFF_SPEF),psc_top) $(LAYOUT_RUN) scripts/handoff_constraints.tcl)

.PHONY: handoff-constraints
handoff-constraints: $(foreach level,psc_part psc_top,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC)/$(level)_$(mode).sdc))

# Each file of the set in a fresh session of the open timer, as chip integration reads it: the
# set's netlist, SPEF and views with the kit's Liberty of the corner. Its worst slack must be that
# of the level's sign-off report within 1 ps. A failed run is counted and the others still run, so
# that the table is whole.
HANDOFF_CHECKS := $(HANDOFF_WORK)/constraints_check
handoff_check_libs = $(call corner_libs,$(call corner_tag,$(2))) \
    $(if $(filter psc_top,$(1)),$(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib) $(HANDOFF)/psc_part/psc_part_$(2).lib)

# $(call handoff_sdc_check,LEVEL,MODE,CORNER,NETLIST,SPEF,SDC,RESULT)
handoff_sdc_check = CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(call corner_tag,$(3)) \
    CHECK_LIBS='$(call handoff_check_libs,$(1),$(3))' CHECK_NETLIST=$(4) CHECK_SPEF=$(5) CHECK_SDC=$(6) \
    CHECK_REPORT=$(BUILD)/signoff/$(1)$(GRADE_SUFFIX)/report.json CHECK_OUT=$(7) $(TIMER_RUN) scripts/check_handoff_constraints.tcl

# $(call handoff_sdc_run,LEVEL,MODE,CORNER), a step of the recipe's shell
handoff_sdc_run = $(call handoff_sdc_check,$(1),$(2),$(3),$(HANDOFF)/$(1)/$(1).v,$(HANDOFF)/$(1)/$(1).spef,$(HANDOFF)/$(1)/$(1)_$(2).sdc,$(HANDOFF_CHECKS)/$(1)_$(2)_$(3).txt) \
    > $(HANDOFF_CHECKS)/$(1)_$(2)_$(3).log 2>&1 || { failed=$$((failed + 1)); grep "^hand-off constraints check: FAIL" $(HANDOFF_CHECKS)/$(1)_$(2)_$(3).log; }; \
    cat $(HANDOFF_CHECKS)/$(1)_$(2)_$(3).txt >> $(HANDOFF_CHECKS)/table.txt 2>/dev/null;

# Hand-off views of both levels with what chip integration needs beside them: pin assignment, scan
# chains, supply feed points, clock insertion delays, budgets and flat timing reports, and the
# masks that a change of metal changes. Every file named here must be in the set and not empty.
HANDOFF := $(BUILD)/handoff$(GRADE_SUFFIX)
HANDOFF_FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
HANDOFF_FLAT_REPORTS := summary.txt paths.rpt crossbar.rpt $(foreach part,0 1 2 3,edge_u_part$(part).rpt) \
    $(foreach interface,$(FLAT_INTERFACES),interface_$(word 1,$(subst :, ,$(interface))).rpt)
HANDOFF_FILES := doc/integration.rst doc/plan.rst constraints_check.txt \
    $(addprefix psc_part/,psc_part.gds psc_part.v psc_part.spef psc_part.lef $(foreach corner,$(PART_CORNERS),psc_part_$(corner).lib) \
        $(foreach mode,$(HANDOFF_MODES),psc_part_$(mode).sdc) psc_part_pins.csv psc_part_scan_chains.txt psc_part_spares.txt psc_part_power.toml) \
    $(addprefix psc_top/,psc_top.gds psc_top.v psc_top.spef psc_top.lef $(foreach corner,$(PART_CORNERS),psc_top_$(corner).lib) \
        $(foreach mode,$(HANDOFF_MODES),psc_top_$(mode).sdc) psc_top_pins.csv psc_top_scan_chains.txt psc_top_spares.txt psc_top_power.toml \
        clock_insertion.txt $(if $(SIGNED_MASKS),psc_top_masks.txt)) \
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
handoff: part-final part-views $(signed_top_routed) top-views pin-table flat-timing clock-insertion scan-chain-tables handoff-constraints \
    spare-check $(if $(SIGNED_CHANGES),spare-check-metal) $(PART_SIGNOFF_SPEF) $(TOP_SIGNOFF_SPEF) $(SIGNED_MASKS)
	@$(grade_known)
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/doc $(HANDOFF)/psc_part $(HANDOFF)/psc_top $(HANDOFF)/flat_timing
	@cp $(PART)/final.gds $(HANDOFF)/psc_part/psc_part.gds
	@cp $(PART)/final.v $(HANDOFF)/psc_part/psc_part.v
	@cp $(PART_SIGNOFF_SPEF) $(HANDOFF)/psc_part/psc_part.spef
	@cp $(PART_VIEWS)/psc_part.lef $(PART_VIEWS)/psc_part_*.lib $(HANDOFF)/psc_part/
	@cp $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC)/psc_part_$(mode).sdc) $(HANDOFF)/psc_part/
	@cp $(PINS_DIR)/psc_part_pins.csv $(HANDOFF)/psc_part/
	@cp $(SCAN_TABLES)/psc_part_scan_chains.txt $(HANDOFF)/psc_part/
	@cp $(SPARE_DIR)/psc_part.txt $(HANDOFF)/psc_part/psc_part_spares.txt
	@cp signoff/psc_part_power.toml $(HANDOFF)/psc_part/psc_part_power.toml
	@cp $(SIGNED_TOP)/final.gds $(HANDOFF)/psc_top/psc_top.gds
	@cp $(SIGNED_TOP)/final.v $(HANDOFF)/psc_top/psc_top.v
	@cp $(TOP_SIGNOFF_SPEF) $(HANDOFF)/psc_top/psc_top.spef
	@cp $(TOP_VIEWS)/psc_top.lef $(TOP_VIEWS)/psc_top_*.lib $(HANDOFF)/psc_top/
	@cp $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC)/psc_top_$(mode).sdc) $(HANDOFF)/psc_top/
	@cp $(PINS_DIR)/psc_top_pins.csv $(HANDOFF)/psc_top/
	@cp $(SCAN_TABLES)/psc_top_scan_chains.txt $(HANDOFF)/psc_top/
	@cp $(SPARE_DIR)/$(if $(SIGNED_CHANGES),psc_top_metal,psc_top).txt $(HANDOFF)/psc_top/psc_top_spares.txt
	@{ echo "# the [power] table of signoff/psc_top_common.toml, the feed points of the top's sign-off"; \
	    sed -n '/^\[power\]/,/^$$/p' signoff/psc_top_common.toml; } > $(HANDOFF)/psc_top/psc_top_power.toml
	@grep -q "^sources.VDD" $(HANDOFF)/psc_top/psc_top_power.toml && grep -q "^sources.VSS" $(HANDOFF)/psc_top/psc_top_power.toml || \
	    { echo "hand-off: no VDD and VSS feed points found in signoff/psc_top_common.toml"; exit 1; }
	@cp $(CLOCK_INSERTION)/clock_insertion.txt $(HANDOFF)/psc_top/
	@$(if $(SIGNED_MASKS),cp $(SIGNED_MASKS) $(HANDOFF)/psc_top/psc_top_masks.txt,:)
	@for run in $(HANDOFF_FLAT_RUNS); do \
	    mkdir -p $(HANDOFF)/flat_timing/$$run && cp $(FLAT)/$$run/summary.txt $(FLAT)/$$run/*.rpt $(HANDOFF)/flat_timing/$$run/ || exit 1; \
	done
	@cp doc/integration.rst doc/plan.rst $(HANDOFF)/doc/
	@echo "$(GRADE) $(CLK_PERIOD)" > $(HANDOFF)/GRADE
	@rm -rf $(HANDOFF_CHECKS) && mkdir -p $(HANDOFF_CHECKS)
	@echo "hand-off constraints check: logs in $(HANDOFF_CHECKS)"
	@failed=0; \
	$(foreach level,psc_part psc_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(call handoff_sdc_run,$(level),$(mode),$(corner))))) \
	{ echo "# worst slack in ps, the open timer on the hand-off files against the sign-off report, within 1 ps"; \
	  printf "%-8s  %-5s  %-6s  %-5s  %9s  %9s  %10s  %s\n" level mode corner check sign-off hand-off difference verdict; \
	  cat $(HANDOFF_CHECKS)/table.txt; } > $(HANDOFF)/constraints_check.txt; \
	cat $(HANDOFF)/constraints_check.txt; \
	if [ $$failed -gt 0 ]; then echo "hand-off constraints check: $$failed runs failed"; exit 1; fi
	@$(call handoff_check,$(HANDOFF))
	@cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	@echo "hand-off set in $(HANDOFF), $$(wc -l < $(HANDOFF)/MANIFEST) files and the MANIFEST:"
	@cd $(HANDOFF) && find . -type f | sort | xargs ls -l | awk '{ printf "%12d  %s\n", $$5, $$9 }'

# Bad constraint files, made from the partition's good one, must each fail the check for their
# own reason: one that sources a repository file, one with a port that the netlist lacks and one
# in nanoseconds. An exception without a comment above it must stop the writer.
HANDOFF_SDC_BAD := $(HANDOFF_WORK)/constraints_bad

# $(call handoff_sdc_bad_case,NAME,MESSAGE)
define handoff_sdc_bad_case
@echo "hand-off constraints check, bad case $(1): log in $(HANDOFF_SDC_BAD)/$(1).log"
@if $(call handoff_sdc_check,psc_part,func,slow,$(PART)/final.v,$(PART_SIGNOFF_SPEF),$(HANDOFF_SDC_BAD)/$(1).sdc,$(HANDOFF_SDC_BAD)/$(1).txt) \
    > $(HANDOFF_SDC_BAD)/$(1).log 2>&1; then echo "the hand-off constraints check passed the bad case $(1)"; exit 1; fi
@grep -q "^hand-off constraints check: FAIL: $(2)" $(HANDOFF_SDC_BAD)/$(1).log || \
    { tail -5 $(HANDOFF_SDC_BAD)/$(1).log; echo "the check failed the bad case $(1), but not for its own reason"; exit 1; }
@grep "^hand-off constraints check: FAIL" $(HANDOFF_SDC_BAD)/$(1).log
endef

.PHONY: handoff-constraints-fails
handoff-constraints-fails: $(HANDOFF_SDC)/psc_part_func.sdc $(PART)/final.odb tests/cases/handoff_no_reason.sdc \
    $(call handoff_references,psc_part,func,SS)
	@rm -rf $(HANDOFF_SDC_BAD) && mkdir -p $(HANDOFF_SDC_BAD)
	@sed '/^set_units /a source constraints/psc_part_ports.sdc' $< > $(HANDOFF_SDC_BAD)/source_line.sdc
	@sed '0,/get_ports {bank_addr\[0\]}/s//get_ports {bank_address[0]}/' $< > $(HANDOFF_SDC_BAD)/unmatched_port.sdc
	@sed 's/^set_units -time ps /set_units -time ns /' $< > $(HANDOFF_SDC_BAD)/time_unit.sdc
	@for name in source_line unmatched_port time_unit; do \
	    if cmp -s $< $(HANDOFF_SDC_BAD)/$$name.sdc; then echo "the bad case $$name is the good file"; exit 1; fi; \
	done
	$(call handoff_sdc_bad_case,source_line,source_line.sdc:[0-9]* reads another file)
	$(call handoff_sdc_bad_case,unmatched_port,unmatched_port.sdc gives [0-9]* warnings$(comma) 1 of them on objects not found)
	$(call handoff_sdc_bad_case,time_unit,time_unit.sdc gives 1 warnings$(comma) 0 of them on objects not found)
	@echo "hand-off constraints writer, bad case no_reason: log in $(HANDOFF_SDC_BAD)/no_reason.log"
	@if $(part_layout_settings) HANDOFF_SETUP=flow/common/setup.tcl \
	    $(call handoff_sdc_env,func,tests/cases/handoff_no_reason.sdc,$(HANDOFF_SDC_BAD)/no_reason.sdc,$(PART_SIGNOFF_SPEF),psc_part) \
	    $(LAYOUT_RUN) scripts/handoff_constraints.tcl > $(HANDOFF_SDC_BAD)/no_reason.log 2>&1; then \
	    echo "the hand-off constraints writer passed an exception without a reason"; exit 1; fi
	@grep -q "^hand-off constraints: FAIL: .*handoff_no_reason.sdc:[0-9]*: set_false_path has no reason" $(HANDOFF_SDC_BAD)/no_reason.log || \
	    { tail -5 $(HANDOFF_SDC_BAD)/no_reason.log; echo "the writer failed the bad case no_reason, but not for its own reason"; exit 1; }
	@grep "^hand-off constraints: FAIL" $(HANDOFF_SDC_BAD)/no_reason.log
	@test ! -e $(HANDOFF_SDC_BAD)/no_reason.sdc || { echo "the writer left a file behind on the bad case no_reason"; exit 1; }
	@echo "hand-off constraints writer, bad case two_references: log in $(HANDOFF_SDC_BAD)/two_references.log"
	@{ cat $(call handoff_references,psc_part,func,SS); sed -n '1s/^clk .*/clk u_no_such_register\/CLK/p' $(call handoff_references,psc_part,func,SS); } \
	    > $(HANDOFF_SDC_BAD)/two_references_SS.txt
	@grep -q "^clk u_no_such_register/CLK$$" $(HANDOFF_SDC_BAD)/two_references_SS.txt || { echo "the bad case two_references has no second pin"; exit 1; }
	@if $(part_layout_settings) HANDOFF_SETUP=flow/common/setup.tcl \
	    $(call handoff_sdc_env,func,constraints/psc_part_func.sdc,$(HANDOFF_SDC_BAD)/two_references.sdc,$(PART_SIGNOFF_SPEF),psc_part) \
	    HANDOFF_REFERENCES_SLOW=$(HANDOFF_SDC_BAD)/two_references_SS.txt \
	    $(LAYOUT_RUN) scripts/handoff_constraints.tcl > $(HANDOFF_SDC_BAD)/two_references.log 2>&1; then \
	    echo "the hand-off constraints writer took two reference pins of one clock"; exit 1; fi
	@grep -q "^hand-off constraints: FAIL: two_references_SS.txt gives clk 2 reference pins" $(HANDOFF_SDC_BAD)/two_references.log || \
	    { tail -5 $(HANDOFF_SDC_BAD)/two_references.log; echo "the writer failed the bad case two_references, but not for its own reason"; exit 1; }
	@grep "^hand-off constraints: FAIL" $(HANDOFF_SDC_BAD)/two_references.log
	@test ! -e $(HANDOFF_SDC_BAD)/two_references.sdc || { echo "the writer left a file behind on the bad case two_references"; exit 1; }
	@echo "the hand-off constraints check and writer reject all five bad cases, as they must"

# A set of placeholders with one named file left out and one empty must fail the check on
# exactly those two.
HANDOFF_BAD := $(HANDOFF_WORK)/bad_set
handoff-fails: handoff-constraints-fails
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
