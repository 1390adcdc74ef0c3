# Release 1.4's constraints and today's at the 1.125 GHz grade's period, each as the timer resolves
# them on release 1.4's final layout of both levels, in both modes at SS and FF, must be the same
# file. Release 1.4's constraints come from its commit and its layout from its build, which make
# rebuilds from that commit when the folder lacks it.
UNMOVED := $(BUILD)/constraints_unmoved
UNMOVED_COMMIT := 6cf49c3
UNMOVED_LAYOUT ?= $(BUILD)/release_1_4
UNMOVED_PERIOD := $(shell sed -n 's/^vars = { CLK_PERIOD = "\([0-9.]*\)" }$$/\1/p' signoff/psc_part.toml signoff/psc_top.toml | sort -u)
UNMOVED_RUNS := $(foreach level,psc_part psc_top,$(foreach mode,func shift,$(foreach corner,SS FF,$(level)_$(mode)_$(corner))))
UNMOVED_SOURCE := $(UNMOVED)/release_source

unmoved_layout_files = $(UNMOVED_LAYOUT)/psc_part/final.v $(UNMOVED_LAYOUT)/psc_top/final.v \
    $(UNMOVED_LAYOUT)/psc_part/views/psc_part_slow.lib $(UNMOVED_LAYOUT)/psc_part/views/psc_part_fast.lib \
    $(UNMOVED_LAYOUT)/handoff_work/parasitics/psc_part.spef $(UNMOVED_LAYOUT)/handoff_work/parasitics/psc_top.spef

$(unmoved_layout_files) &:
	@git cat-file -e $(UNMOVED_COMMIT)^{commit} || { echo "commit $(UNMOVED_COMMIT) is not in this checkout"; exit 1; }
	@rm -rf $(UNMOVED_LAYOUT)/src && mkdir -p $(UNMOVED_LAYOUT)/src
	git archive $(UNMOVED_COMMIT) | tar -x -C $(UNMOVED_LAYOUT)/src
	$(MAKE) -C $(UNMOVED_LAYOUT)/src BUILD=$(abspath $(UNMOVED_LAYOUT)) THREADS=$(THREADS) part-views top-routed \
	    $(abspath $(UNMOVED_LAYOUT))/handoff_work/parasitics/psc_part.spef $(abspath $(UNMOVED_LAYOUT))/handoff_work/parasitics/psc_top.spef
	@for file in $(unmoved_layout_files); do \
	    test -s $$file || { echo "the build of commit $(UNMOVED_COMMIT) left no $$file"; exit 1; }; done

$(UNMOVED_SOURCE)/constraints/psc_part_func.sdc:
	@git cat-file -e $(UNMOVED_COMMIT)^{commit} || { echo "commit $(UNMOVED_COMMIT) is not in this checkout"; exit 1; }
	@rm -rf $(UNMOVED_SOURCE) && mkdir -p $(UNMOVED_SOURCE)
	@git archive $(UNMOVED_COMMIT) constraints | tar -x -C $(UNMOVED_SOURCE)

# $(call unmoved_env,LEVEL,MODE,CORNER,SDC,OUT)
unmoved_env = RESOLVE_LEVEL=$(1) RESOLVE_MODE=$(2) RESOLVE_CORNER=$(3) RESOLVE_SDC=$(4) RESOLVE_OUT=$(5) \
    RESOLVE_NETLIST=$(abspath $(UNMOVED_LAYOUT)/$(1)/final.v) RESOLVE_SPEF=$(abspath $(UNMOVED_LAYOUT)/handoff_work/parasitics/$(1).spef) \
    RESOLVE_LIBS='$(abspath $(call corner_libs,$(3)) $(if $(filter psc_top,$(1)),$(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib) \
        $(UNMOVED_LAYOUT)/psc_part/views/psc_part_$(if $(filter SS,$(3)),slow,fast).lib))'
unmoved_sdc = $(if $(filter psc_top,$(1)),constraints/psc_top/$(2).sdc,constraints/psc_part_$(2).sdc)

# $(call unmoved_rule,LEVEL,MODE,CORNER)
define unmoved_rule
$(UNMOVED)/release/$(1)_$(2)_$(3).sdc: $(UNMOVED_SOURCE)/constraints/psc_part_func.sdc $(unmoved_layout_files) scripts/resolved_constraints.tcl
	@mkdir -p $$(@D)
	@cd $(UNMOVED_SOURCE) && env -u CLK_PERIOD $$(call unmoved_env,$(1),$(2),$(3),$$(call unmoved_sdc,$(1),$(2)),$$(abspath $$@)) \
	    $$(TIMER_RUN) $(abspath scripts/resolved_constraints.tcl) > $$(abspath $$(basename $$@).log) 2>&1 || \
	    { tail -5 $$(basename $$@).log; exit 1; }

$(UNMOVED)/today/$(1)_$(2)_$(3).sdc: $(unmoved_layout_files) scripts/resolved_constraints.tcl $(PART_SDC) $(TOP_SDC)
	@mkdir -p $$(@D)
	@CLK_PERIOD=$$(UNMOVED_PERIOD) $$(call unmoved_env,$(1),$(2),$(3),$$(call unmoved_sdc,$(1),$(2)),$$@) \
	    $$(TIMER_RUN) scripts/resolved_constraints.tcl > $$(basename $$@).log 2>&1 || \
	    { tail -5 $$(basename $$@).log; exit 1; }
endef
$(foreach level,psc_part psc_top,$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call unmoved_rule,$(level),$(mode),$(corner))))))

# one line a run, and a failure for any file that differs
.PHONY: constraints-unmoved
constraints-unmoved: $(foreach run,$(UNMOVED_RUNS),$(UNMOVED)/release/$(run).sdc $(UNMOVED)/today/$(run).sdc)
	@test "$(words $(UNMOVED_PERIOD))" = 1 || { echo "no single clk period in the modes of signoff/psc_part.toml and signoff/psc_top.toml"; exit 1; }
	@differ=0; for run in $(UNMOVED_RUNS); do \
	    lines=$$(grep -c . $(UNMOVED)/today/$$run.sdc); \
	    if cmp -s $(UNMOVED)/release/$$run.sdc $(UNMOVED)/today/$$run.sdc; then echo "$$run: $$lines lines, the same"; \
	    else differ=$$((differ + 1)); echo "$$run: FAIL, $$(diff $(UNMOVED)/release/$$run.sdc $(UNMOVED)/today/$$run.sdc | grep -c '^[<>]') lines differ"; \
	        diff $(UNMOVED)/release/$$run.sdc $(UNMOVED)/today/$$run.sdc | head -6; fi; \
	done; \
	echo "constraints at $(UNMOVED_PERIOD) ps against release 1.4's: $$differ of $(words $(UNMOVED_RUNS)) runs differ"; \
	test $$differ -eq 0

# Bad case: today's constraints of one run at a period 1 ps longer must differ.
.PHONY: constraints-unmoved-fails
constraints-unmoved-fails: $(UNMOVED)/release/psc_part_func_SS.sdc
	@mkdir -p $(UNMOVED)/bad
	@CLK_PERIOD=$$(awk 'BEGIN { print $(UNMOVED_PERIOD) + 1 }') $(call unmoved_env,psc_part,func,SS,constraints/psc_part_func.sdc,$(UNMOVED)/bad/psc_part_func_SS.sdc) \
	    $(TIMER_RUN) scripts/resolved_constraints.tcl > $(UNMOVED)/bad/psc_part_func_SS.log 2>&1 || \
	    { tail -5 $(UNMOVED)/bad/psc_part_func_SS.log; echo "the bad case did not resolve"; exit 1; }
	@if cmp -s $(UNMOVED)/release/psc_part_func_SS.sdc $(UNMOVED)/bad/psc_part_func_SS.sdc; then \
	    echo "the comparison passed constraints at a period 1 ps longer"; exit 1; fi
	@echo "bad case: $$(diff $(UNMOVED)/release/psc_part_func_SS.sdc $(UNMOVED)/bad/psc_part_func_SS.sdc | grep -c '^>') lines differ at a period 1 ps longer, as they must"
