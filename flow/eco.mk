# Release 1.2: the ERROR register and the new ID as a functional ECO on the released top's routed
# database. rtl/ and tb/ stay as released, so the top is still rebuilt from them, and the change
# is applied to copies of both.
ECO := $(BUILD)/psc_top_eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

# patched copies of rtl/ and tb/; a patch that does not apply cleanly stops the build
$(ECO)/stamps/sources: FORCE
	$(call stage_stamp,$@,$(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/models/*.sv)) $(ECO_PATCHES),)

$(ECO_SRC)/patched: $(ECO)/stamps/sources
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 --forward --no-backup-if-mismatch -r - -d $(ECO_SRC) < $$patch > $(ECO)/patch.log 2>&1 || \
	    { cat $(ECO)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	done
	@echo "patched sources in $(ECO_SRC)" && touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched

# the patched RTL with the release's synthesis settings
eco_synth_env = $(subst SYNTH_RTL='$(TOP_RTL)',SYNTH_RTL='$(ECO_RTL)',$(subst SYNTH_OUT_DIR=$(TOP)/synth,SYNTH_OUT_DIR=$(ECO)/synth,$(top_synth_env)))

$(ECO)/stamps/synth: FORCE $(ECO_SRC)/patched
	$(call stage_stamp,$@,$(ECO_RTL) $(TOP_SDC) tools/synth.tcl,$(subst THREADS=$(THREADS),,$(eco_synth_env)) $(versions))

$(ECO)/synth/synth.v: $(ECO)/stamps/synth $(PART_VIEW_LEF) $(PART_VIEW_LIB_SLOW)
	$(if $(findstring SYNTH_RTL='$(ECO_SRC)/,$(eco_synth_env)),,$(error the ECO's synthesis settings do not name the patched RTL))
	$(call logged,$(ECO)/logs/1_synth.log,$(eco_synth_env) $(SYNTHESIS_RUN))

.PHONY: eco-synth
eco-synth: $(ECO)/synth/synth.v

# End points whose function changed, or that read a new register, with their cones from the new
# netlist. The comparison reads every library that either netlist uses.
ECO_LIBS = $(slow_libs) $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib) $(PART_VIEW_LIB_SLOW)

$(ECO)/changes.json: $(TOP)/synth/synth.v $(ECO)/synth/synth.v scripts/eco_cones.py
	$(call logged,$(ECO)/logs/eco_cones.log,python3 scripts/eco_cones.py --old $(TOP)/synth/synth.v --new $(ECO)/synth/synth.v \
	    --liberty $(ECO_LIBS) --out $@ --report $(ECO)/changes.txt)
	@tail -1 $(ECO)/logs/eco_cones.log

.PHONY: eco-changes eco-changes-fails
eco-changes: $(ECO)/changes.json

# the netlists in the wrong order, whose released registers are missing from the new one, must
# stop the change list
eco-changes-fails: $(TOP)/synth/synth.v $(ECO)/synth/synth.v scripts/eco_cones.py
	@mkdir -p $(ECO)/check_cases
	@if python3 scripts/eco_cones.py --old $(ECO)/synth/synth.v --new $(TOP)/synth/synth.v --liberty $(ECO_LIBS) \
	    --out $(ECO)/check_cases/swapped.json --report $(ECO)/check_cases/swapped.txt > $(ECO)/check_cases/swapped.log 2>&1; then \
	    echo "the change list took netlists in the wrong order"; exit 1; fi
	@grep -q "^eco cones: FAIL: 63 registers, clock gates or macros of the released netlist are gone" $(ECO)/check_cases/swapped.log || \
	    { tail -3 $(ECO)/check_cases/swapped.log; echo "the change list failed the swapped netlists, but not for their own reason"; exit 1; }
	@cat $(ECO)/check_cases/swapped.log
	@echo "the change list rejects the swapped netlists, as it must"

# functional ECO on the released routed top: the change list applied to the top's final database,
# then fill and the final database with the top's own scripts, in the ECO's folder
eco_layout_settings = $(patsubst BUILD_DIR=%,BUILD_DIR=$(ECO),$(top_layout_settings)) \
    ECO_START=$(TOP)/final.odb ECO_CHANGES=$(ECO)/changes.json
eco_layout_env = $(eco_layout_settings) THREADS=$(THREADS)

# The change list and the released database count by date, as every database does, and the
# scripts and settings by the stamp.
# $(call eco_stage,STAGE,SCRIPT,FOLDER OF THE PREVIOUS STAGE,PREVIOUS STAGE,FURTHER SCRIPTS,FURTHER INPUTS)
define eco_stage
$(ECO)/stamps/$(1): FORCE $(3)/stamps/$(4)
	$$(call stage_stamp,$$@,$(3)/stamps/$(4) $(top_flow_files) $(2) $(5),$$(eco_layout_settings) $$(versions))

$(ECO)/$(1).odb: $(ECO)/stamps/$(1) $(3)/$(4).odb $(6)
	$$(call logged,$(ECO)/logs/$(1).log,$$(eco_layout_env) $$(LAYOUT_RUN) $(2))
endef

$(eval $(call eco_stage,5_3_eco,flow/psc_top_eco/function_eco.tcl,$(TOP),final,flow/psc_top_eco/edits.tcl flow/psc_top/clock_report.tcl,$(ECO)/changes.json))
$(eval $(call eco_stage,6_1_fill,flow/psc_top/fill.tcl,$(ECO),5_3_eco))
$(eval $(call eco_stage,final,flow/psc_top/final.tcl,$(ECO),6_1_fill,flow/psc_top/clock_report.tcl))

$(ECO)/final.gds: $(ECO)/final.odb $(PART)/final.gds flow/common/gds_merge.py
	$(call logged,$(ECO)/logs/gds.log,$(GDS_MERGE_RUN) flow/common/gds_merge.py -rd def_file=$(ECO)/final.def \
	    -rd lef_files='$(TOP_LEFS)' -rd gds_files='$(TOP_CELL_GDS)' -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd block_files=$(abspath $(PART)/final.gds) -rd out_file=$@ -rd allow_empty='fakeram.*')

.PHONY: eco-layout eco-routed
eco-layout: $(ECO)/final.odb $(ECO)/final.gds
eco-routed: eco-layout

# The ECO's own benches: the AXI read master's unit bench, which reaches saturation and drives the
# frame start at its ports, and every test of the top bench with the assertions on both copies of
# the status. These reach into the RTL, which a bench of the sign-off command may not.
ECO_BENCH := $(ECO)/bench
eco_bench_run = SIMULATE='$(SIMULATION_RUN)' bash tests/eco_bench.sh $(1) $(2)

.PHONY: eco-bench eco-bench-fails
eco-bench: $(ECO_SRC)/patched tests/eco_bench.sh
	@$(call eco_bench_run,$(ECO_SRC),$(ECO_BENCH)/good)

# each bad variant of the patched RTL must fail a run of the unit bench or of the error, apb or
# axi test
ECO_BENCH_CASES := $(sort $(wildcard tests/cases/eco_*.patch))
eco-bench-fails: $(ECO_SRC)/patched tests/eco_bench.sh $(ECO_BENCH_CASES)
	@[ -n "$(ECO_BENCH_CASES)" ] || { echo "no bad cases of the ECO bench"; exit 1; }
	@passed=0; \
	for case in $(ECO_BENCH_CASES); do \
	    name=$$(basename $$case .patch); work=$(ECO_BENCH)/cases/$$name; \
	    rm -rf $$work && mkdir -p $$work && cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $$work/; \
	    patch --quiet --no-backup-if-mismatch -p1 -d $$work < $$case || { echo "$$name does not apply"; exit 1; }; \
	    if ECO_BENCH_TESTS='error apb axi' $(call eco_bench_run,$$work,$$work/runs) > $$work/runs.log 2>&1; then \
	        echo "eco bench, bad case $$name: every run passed"; passed=$$((passed + 1)); \
	    else \
	        echo "eco bench, bad case $$name: caught, $$(grep -c ': FAIL' $$work/runs.log) runs failed"; \
	    fi; \
	done; \
	if [ $$passed -gt 0 ]; then echo "the ECO bench passed $$passed bad cases"; exit 1; fi
	@echo "the ECO bench rejects all $(words $(ECO_BENCH_CASES)) bad cases, as it must"

# Exceptions of the frozen check: the cells that the ECO removed, each of which must lie only in
# the fan-in of a changed end point of the released netlist, and the new flip-flops, which are
# new sinks of the clock tree. The configuration must list exactly these.
eco_frozen_list = python3 scripts/eco_frozen_list.py --released $(TOP)/final.v --changed $(1) \
    --changes $(ECO)/changes.json --liberty $(ECO_LIBS)

.PHONY: eco-checks eco-frozen-list eco-checks-fails
eco-checks: $(ECO)/final.odb scripts/eco_frozen_list.py signoff/psc_top_eco.toml
	@$(call eco_frozen_list,$(ECO)/final.v) --config signoff/psc_top_eco.toml

eco-frozen-list: $(ECO)/final.odb scripts/eco_frozen_list.py
	@$(call eco_frozen_list,$(ECO)/final.v) --write $(ECO)/frozen_except.toml

# a configuration that leaves one name out, and a changed netlist from which one released cell
# outside the changed cones is missing, must each fail
ECO_CHECK_CASES := $(ECO)/check_cases
eco-checks-fails: eco-changes-fails $(ECO)/final.odb scripts/eco_frozen_list.py signoff/psc_top_eco.toml tests/cases/make_eco_cases.py
	@rm -rf $(ECO_CHECK_CASES) && mkdir -p $(ECO_CHECK_CASES)
	@python3 tests/cases/make_eco_cases.py signoff/psc_top_eco.toml $(ECO)/final.v $(ECO)/changes.json $(ECO_CHECK_CASES)
	@if $(call eco_frozen_list,$(ECO)/final.v) --config $(ECO_CHECK_CASES)/one_left_out.toml > $(ECO_CHECK_CASES)/one_left_out.log 2>&1; then \
	    echo "the frozen list check passed a configuration that leaves a cell out"; exit 1; fi
	@grep -q "is removed or a new sink, but not listed" $(ECO_CHECK_CASES)/one_left_out.log || \
	    { tail -5 $(ECO_CHECK_CASES)/one_left_out.log; echo "the check failed the case one_left_out, but not for its own reason"; exit 1; }
	@grep "FAIL" $(ECO_CHECK_CASES)/one_left_out.log
	@if $(call eco_frozen_list,$(ECO_CHECK_CASES)/cell_missing.v) > $(ECO_CHECK_CASES)/cell_missing.log 2>&1; then \
	    echo "the frozen list check passed a netlist without a released cell outside the changed cones"; exit 1; fi
	@grep -q "which is neither removed nor a changed end point" $(ECO_CHECK_CASES)/cell_missing.log || \
	    { tail -5 $(ECO_CHECK_CASES)/cell_missing.log; echo "the check failed the case cell_missing, but not for its own reason"; exit 1; }
	@grep "FAIL" $(ECO_CHECK_CASES)/cell_missing.log
	@echo "the frozen list check rejects both bad cases, as it must"

# the released top of release 1.1.1 under its own configuration, which its commit signed off
.PHONY: signoff-released-top
signoff-released-top: part-final part-views top-routed
	signoff run signoff/psc_top.toml -j $(THREADS)

# worst slack of the paths that end at the new registers and the changed end points
$(ECO)/reports/new_paths.rpt: $(ECO)/final.odb flow/psc_top_eco/new_paths.tcl
	$(call logged,$(ECO)/logs/new_paths.log,$(eco_layout_env) $(LAYOUT_RUN) flow/psc_top_eco/new_paths.tcl)

.PHONY: eco-new-paths
eco-new-paths: $(ECO)/reports/new_paths.rpt
	@cat $<

# the changed area of the routed top: the ECO's cells in red, its new flip-flops in yellow
$(ECO)/psc_top_eco_area.png: $(ECO)/final.odb scripts/eco_area_picture.py
	$(call logged,$(ECO)/logs/image_area.log,python3 scripts/eco_area_picture.py --def $(ECO)/final.def \
	    --lef $(CELL_LEFS) $(foreach macro,$(TOP_MACROS),$(LEF_DIR)/$(macro).lef) $(PART_VIEW_LEF) \
	    --added $(ECO)/reports/eco_added.txt --registers $(ECO)/changes.json --out $@)

.PHONY: eco-picture
eco-picture: $(ECO)/psc_top_eco_area.png
	@cp $< doc/psc_top_eco_area.png

# the small picture in the README, from the changed top
.PHONY: eco-readme-picture
eco-readme-picture: $(ECO)/final.odb flow/psc_top/image.tcl
	$(call logged,$(ECO)/logs/readme_picture.log,$(top_layout_settings) IMAGE_DEF=$(ECO)/final.def IMAGE_PNG=$(abspath doc/psc_top.png) IMAGE_RESOLUTION=0.25 $(VIEWER_RUN) flow/psc_top/image.tcl)
