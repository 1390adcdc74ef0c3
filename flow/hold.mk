# hold cells of the final layouts by endpoint and clock-tree relation, and the kit's delay cells
HOLD_CENSUS := $(BUILD)/hold_census
HOLD_PART_DIR ?= $(PART)
HOLD_TOP_DIR ?= $(SIGNED_TOP)

hold_part_env = $(part_layout_settings) BUILD_DIR=$(HOLD_CENSUS) THREADS=$(THREADS) HOLD_LEVEL=psc_part \
    HOLD_SETUP=flow/common/setup.tcl
hold_top_env = $(top_layout_settings) BUILD_DIR=$(HOLD_CENSUS) THREADS=$(THREADS) HOLD_LEVEL=psc_top \
    HOLD_SETUP=flow/psc_top/setup.tcl
# the final layout, the stitched placement and the stages that repair hold, in their order
# $(call hold_inputs,LAYOUT FOLDER)
hold_inputs = HOLD_ODB=$(1)/final.odb HOLD_SPEF=$(1)/final.spef HOLD_PLACED_DEF=$(1)/3_2_stitch.def \
    HOLD_STAGES='$(foreach stage,4_1_cts 5_1_grt 5_3_eco,$(stage) $(1)/$(stage).def)'

# A changed top takes the placement and stages of the top that it changes, since a change of
# metal adds no cell.
hold_top_inputs = HOLD_ODB=$(HOLD_TOP_DIR)/final.odb HOLD_SPEF=$(HOLD_TOP_DIR)/final.spef HOLD_PLACED_DEF=$(TOP)/3_2_stitch.def \
    HOLD_STAGES='$(foreach stage,4_1_cts 5_1_grt 5_3_eco,$(stage) $(TOP)/$(stage).def)'

# Delay cells are compared at 20 ps of input slew and 1.44 fF of load, about a hold cell driving
# the next one of its chain.
delay_env = DELAY_LIB_DIR=$(LIB_DIR) DELAY_SLEW=20 DELAY_LOAD=1.44 \
    DELAY_CELLS='BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L' \
    DELAY_REGISTERS='SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L SDFHx1_ASAP7_75t_SL' \
    DELAY_MACROS='$(PART_MACROS) $(TOP_MACROS)'

# runs the census of one level and stops unless it reached its last line
# $(call hold_census_run,LEVEL,SETTINGS)
define hold_census_run
	$(call logged,$(HOLD_CENSUS)/logs/$(1).log,$(2) HOLD_TABLE=$(HOLD_CENSUS)/$(1).txt $(LAYOUT_RUN) scripts/hold_census.tcl)
	@grep -q "^hold census: $(1), [0-9]* hold cells classified" $(HOLD_CENSUS)/logs/$(1).log || \
	    { tail -5 $(HOLD_CENSUS)/logs/$(1).log; echo "the hold census of $(1) did not reach its end"; exit 1; }
endef

# The layouts are read as they stand and never rebuilt from here.
.PHONY: hold-census hold-census-fails
hold-census: scripts/hold_census.tcl scripts/delay_cells.tcl
	$(call hold_census_run,psc_part,$(hold_part_env) $(call hold_inputs,$(HOLD_PART_DIR)))
	$(call hold_census_run,psc_top,$(hold_top_env) $(hold_top_inputs))
	$(call logged,$(HOLD_CENSUS)/logs/delay_cells.log,$(delay_env) DELAY_TABLE=$(HOLD_CENSUS)/delay_cells.txt tclsh scripts/delay_cells.tcl)
	@for table in psc_part psc_top delay_cells; do echo; cat $(HOLD_CENSUS)/$$table.txt; done

# Copies of the partition's final layout, each with one fault, which must stop the census with
# its own message: a hold cell under a name of no step, one that drives nothing, and a clock leaf
# buffer made an inverter above the capture register of a hold chain. Then the kit's Liberty
# with macro views that claim ps, which the Liberty table must refuse.
HOLD_CASES := $(HOLD_CENSUS)/cases
# $(call hold_case,CASE,MESSAGE)
define hold_case
	@mkdir -p $(HOLD_CASES)
	$(call logged,$(HOLD_CASES)/$(1)_copy.log,HOLD_CASE=$(1) HOLD_CASE_SOURCE=$(HOLD_PART_DIR)/final.odb \
	    HOLD_CASE_ODB=$(HOLD_CASES)/$(1).odb $(LAYOUT_RUN) tests/cases/hold_census_bad.tcl)
	@if $(hold_part_env) $(call hold_inputs,$(HOLD_PART_DIR)) HOLD_ODB=$(HOLD_CASES)/$(1).odb HOLD_TABLE=$(HOLD_CASES)/$(1).txt \
	    $(LAYOUT_RUN) scripts/hold_census.tcl > $(HOLD_CASES)/$(1).log 2>&1; then \
	    echo "$(1): accepted, but must fail"; exit 1; fi
	@grep -q '^hold census: FAIL: .*$(2)' $(HOLD_CASES)/$(1).log || \
	    { tail -5 $(HOLD_CASES)/$(1).log; echo "$(1): failed without '$(2)'"; exit 1; }
	@echo "$(1): $$(grep -m1 '^hold census: FAIL' $(HOLD_CASES)/$(1).log)"
endef

hold-census-fails: scripts/hold_census.tcl tests/cases/hold_census_bad.tcl scripts/delay_cells.tcl
	$(call hold_case,renamed_hold_cell,under a name of no known step)
	$(call hold_case,dangling_hold_cell,feeds nothing)
	$(call hold_case,inverted_clock_leaf,which the census does not follow)
	@echo "the hold census rejects all three bad copies, as it must"
	@rm -rf $(HOLD_CASES)/lib && mkdir -p $(HOLD_CASES)/lib
	@cp $(wildcard $(LIB_DIR)/asap7sc7p5t_INVBUF_*VT_[FS][FS]_nldm_* $(LIB_DIR)/asap7sc7p5t_SEQ_*VT_[FS][FS]_nldm_*) $(HOLD_CASES)/lib
	@for macro in $(PART_MACROS) $(TOP_MACROS); do \
	    sed 's/time_unit : "1ns"/time_unit : "1ps"/' $(LIB_DIR)/$$macro.lib > $(HOLD_CASES)/lib/$$macro.lib; done
	@if $(delay_env) DELAY_LIB_DIR=$(HOLD_CASES)/lib DELAY_TABLE=$(HOLD_CASES)/delay_cells.txt tclsh scripts/delay_cells.tcl \
	    > $(HOLD_CASES)/delay_cells.log 2>&1; then echo "delay cells: accepted macro views in ps, but must fail"; exit 1; fi
	@grep -q '^delay cells: FAIL: .*has time_unit 1ps, not 1ns' $(HOLD_CASES)/delay_cells.log || \
	    { tail -5 $(HOLD_CASES)/delay_cells.log; echo "delay cells: failed without the time unit"; exit 1; }
	@echo "macro views in ps: $$(grep -m1 '^delay cells: FAIL' $(HOLD_CASES)/delay_cells.log)"

# Workload power of the sign-off runs and hold cells of the census against the specification's
# targets: 27.0 mW a partition and 135 mW assembled, at most 2,500 and 2,190 hold cells. The
# top's power figure is that of the assembled design.
# Both speed grades are held to the same targets, each on its own sign-off run, with the hold cells
# of the one layout.
POWER_HOLD_LIMITS := psc_part:27.0:2500 psc_top:135:2190 psc_part_1250:27.0:2500 psc_top_1250:135:2190
power_hold_arguments = $(foreach entry,$(POWER_HOLD_LIMITS),$(word 1,$(subst :, ,$(entry))) \
    $(1)/$(word 1,$(subst :, ,$(entry)))/report.json $(HOLD_CENSUS)/$(patsubst %_1250,%,$(word 1,$(subst :, ,$(entry)))).txt \
    $(word 2,$(subst :, ,$(entry))) $(word 3,$(subst :, ,$(entry))))

.PHONY: power-hold power-hold-fails
power-hold: hold-census
	python3 scripts/check_power_hold.py $(call power_hold_arguments,$(BUILD)/signoff)

# a copy of the partition's report with 0.1 mW over its target must fail
power-hold-fails: hold-census
	@mkdir -p $(HOLD_CENSUS)/cases/psc_part
	@python3 -c "import json,sys; r=json.load(open(sys.argv[1])); r['figures']['power_mw']=27.1; json.dump(r,open(sys.argv[2],'w'))" \
	    $(BUILD)/signoff/psc_part/report.json $(HOLD_CENSUS)/cases/psc_part/report.json
	@if python3 scripts/check_power_hold.py psc_part $(HOLD_CENSUS)/cases/psc_part/report.json $(HOLD_CENSUS)/psc_part.txt 27.0 2500 \
	    > $(HOLD_CENSUS)/cases/power.log 2>&1; then echo "the power and hold check passed a partition over its power target"; exit 1; fi
	@grep -q "^psc_part  power_mw .*FAIL" $(HOLD_CENSUS)/cases/power.log || \
	    { cat $(HOLD_CENSUS)/cases/power.log; echo "the power and hold check failed the bad case, but not on power"; exit 1; }
	@cat $(HOLD_CENSUS)/cases/power.log
	@echo "the power and hold check rejects the bad case, as it must"
