# These rules read the global-route databases and partition views that make part and
# make top-global-route leave, and build none of them. TRIAL_REFERENCE names another build, read
# at its own period.
TRIAL := $(BUILD)/trial
TRIAL_REFERENCE ?=
TRIAL_REFERENCE_PERIOD ?= $(UNMOVED_PERIOD)
TRIAL_LEVELS := psc_part psc_top
TRIAL_CORNERS := slow fast

trial_libs = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))
trial_level_libs = $(call trial_libs,$(call corner_tag,$(3))) \
    $(if $(filter psc_part,$(2)),$(LIB_DIR)/fakeram_256x128.lib,$(LIB_DIR)/fakeram7_256x32.lib $(1)/psc_part/views/psc_part_$(3).lib)
trial_sdc = $(if $(filter psc_part,$(1)),constraints/psc_part_func.sdc,constraints/psc_top/func.sdc)

# $(call trial_env,BUILD FOLDER,PERIOD,LEVEL,CORNER)
trial_env = CLK_PERIOD=$(2) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) PATHS_LEVEL=$(3) \
    PATHS_SIDE=$(if $(filter slow,$(4)),max,min) PATHS_SDC=$(call trial_sdc,$(3)) \
    PATHS_LIBS='$(call trial_level_libs,$(1),$(3),$(4))' PATHS_PART_VIEW=$(1)/psc_part/views/psc_part_$(4).lib

# $(call trial_rule,NAME,BUILD FOLDER,PERIOD,LEVEL,CORNER)
define trial_rule
$(TRIAL)/$(1)/$(4)_$(5).rpt: $(2)/$(4)/5_1_grt.odb scripts/path_classes.tcl
	@mkdir -p $$(@D)
	$$(call logged,$(TRIAL)/$(1)/$(4)_$(5).log,$$(call trial_env,$(2),$(3),$(4),$(5)) PATHS_DB=$(2)/$(4)/5_1_grt.odb \
	    PATHS_OUT=$$@ $(if $(filter slow,$(5)),PATHS_SPEF_OUT=$(TRIAL)/$(1)/$(4).spef PATHS_NETLIST_OUT=$(TRIAL)/$(1)/$(4).v) \
	    $$(LAYOUT_RUN) scripts/path_classes.tcl)
endef

# the same setup report in the open timer, on the netlist and global-route parasitics that the
# layout session wrote, as a check of how the port budgets are read
# $(call trial_timer_rule,NAME,BUILD FOLDER,PERIOD,LEVEL)
define trial_timer_rule
$(TRIAL)/$(1)/$(4)_slow_timer.rpt: $(TRIAL)/$(1)/$(4)_slow.rpt
	$$(call logged,$(TRIAL)/$(1)/$(4)_slow_timer.log,$$(call trial_env,$(2),$(3),$(4),slow) \
	    PATHS_NETLIST=$(TRIAL)/$(1)/$(4).v PATHS_SPEF=$(TRIAL)/$(1)/$(4).spef PATHS_OUT=$$@ \
	    $$(TIMER_RUN) scripts/path_classes.tcl)
endef

trial_runs := this:$(BUILD):$(CLK_PERIOD) $(if $(TRIAL_REFERENCE),reference:$(TRIAL_REFERENCE):$(TRIAL_REFERENCE_PERIOD))
trial_reports :=
$(foreach run,$(trial_runs),$(foreach level,$(TRIAL_LEVELS),\
    $(eval run_words := $(subst :, ,$(run)))\
    $(eval $(call trial_timer_rule,$(word 1,$(run_words)),$(word 2,$(run_words)),$(word 3,$(run_words)),$(level)))\
    $(eval trial_reports += $(TRIAL)/$(word 1,$(run_words))/$(level)_slow_timer.rpt)\
    $(foreach corner,$(TRIAL_CORNERS),\
        $(eval $(call trial_rule,$(word 1,$(run_words)),$(word 2,$(run_words)),$(word 3,$(run_words)),$(level),$(corner)))\
        $(eval trial_reports += $(TRIAL)/$(word 1,$(run_words))/$(level)_$(corner).rpt))))

.PHONY: trial-paths
trial-paths: $(trial_reports)
	@for report in $(trial_reports); do echo "$$report"; sed -n 2,3p $$report; done
