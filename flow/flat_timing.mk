# flat timing of the assembled design: both routed netlists linked through every partition
# instance, the top's parasitics and each instance's own, one mode and one corner a session
FLAT := $(BUILD)/flat$(GRADE_SUFFIX)
FLAT_PART_DIR ?= $(PART)
FLAT_TOP_DIR ?= $(SIGNED_TOP)
FLAT_PART_SPEF ?= $(FLAT_PART_DIR)/signoff.spef
FLAT_TOP_SPEF ?= $(FLAT_TOP_DIR)/signoff.spef
FLAT_MODES := func shift
FLAT_CORNERS := slow fast

# the top's interfaces by port prefix: memory fabric, eye position, compositor and control
FLAT_INTERFACES := axi:m_axi_ eye:eye_ compositor:pix_ apb:apb_

# $(call flat_env,MODE,CORNER,FOLDER)
flat_env = THREADS=$(THREADS) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_INTERFACES='$(FLAT_INTERFACES)' \
    FLAT_PART_DIR=$(FLAT_PART_DIR) FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_PART_SPEF=$(FLAT_PART_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
    FLAT_SDC=constraints/psc_top/$(1).sdc \
    FLAT_LIBS='$(call corner_libs,$(call corner_tag,$(2))) $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib)'

# every run is made afresh, since its inputs can come from another folder than the last time
# $(call flat_run,MODE,CORNER)
define flat_run
.PHONY: flat-timing-$(1)-$(2)
flat-timing-$(1)-$(2):
	@$$(grade_known)
	$$(call logged,$(FLAT)/$(1)_$(2)/flat_timing.log,$$(call flat_env,$(1),$(2),$(FLAT)/$(1)_$(2)) $$(LAYOUT_RUN) scripts/flat_timing.tcl)
	@grep -E "^(setup|hold)_worst_ps" $(FLAT)/$(1)_$(2)/summary.txt | sed 's/^/$(1) $(2): /'
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,$(mode),$(corner)))))

.PHONY: flat-timing flat-timing-fails
flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

# The runs read the parasitics that sign-off extracts (make signoff-parasitics at the flow's
# period). Flat timing of a speed grade, flat-timing-of-GRADE, runs at the period that
# signoff/GRADE.toml sets, in that grade's folder, on the same layout.
flat-timing-of-%:
	@test "$(words $(call grade_period,$*))" = 1 || { echo "signoff/$*.toml sets no single clk period"; exit 1; }
	@echo "flat timing at $(call grade_period,$*) ps"
	@$(MAKE) --no-print-directory CLK_PERIOD=$(call grade_period,$*) flat-timing

# Bad cases, each of which must stop the script for its own reason: a SPEF path that names no
# instance, one instance read twice, which leaves another without parasitics, and an interface
# (the asynchronous reset) whose hold report has no path, since hold is not checked on that pin.
# $(call flat_bad_case,NAME,SETTINGS,MESSAGE)
define flat_bad_case
@mkdir -p $(FLAT)/fails/$(1)
@echo "flat timing, bad case $(1): log in $(FLAT)/fails/$(1)/flat_timing.log"
@if $(call flat_env,func,slow,$(FLAT)/fails/$(1)) $(2) $(LAYOUT_RUN) scripts/flat_timing.tcl \
    > $(FLAT)/fails/$(1)/flat_timing.log 2>&1; then \
    echo "flat timing passed the bad case $(1)"; exit 1; fi
@grep -q "^flat timing: FAIL: $(3)" $(FLAT)/fails/$(1)/flat_timing.log || \
    { tail -5 $(FLAT)/fails/$(1)/flat_timing.log; echo "flat timing failed on the bad case $(1), but not for its own reason"; exit 1; }
@grep "^flat timing: FAIL" $(FLAT)/fails/$(1)/flat_timing.log
endef

flat-timing-fails:
	$(call flat_bad_case,no_instance,FLAT_SPEF_PATHS='u_part0 u_part1 u_part2 u_part4',SPEF path u_part4 names no instance)
	$(call flat_bad_case,instance_twice,FLAT_SPEF_PATHS='u_part0 u_part1 u_part2 u_part2',no parasitics or only some on [0-9]* drivers of u_part3)
	$(call flat_bad_case,interface_without_path,FLAT_INTERFACES='$(FLAT_INTERFACES) reset:rst_n',no hold path found for interface_reset_in)
	@test ! -e $(FLAT)/fails/interface_without_path/summary.txt || \
	    { echo "flat timing left a summary behind on the bad case interface_without_path"; exit 1; }
	@echo "flat timing rejects all three bad cases, as it must"

# The top's own shift timing into every partition's scan_en pin, through the arcs of the
# partition's views, one corner a session: setup at SS and hold at FF.
SCAN_ENABLE := $(FLAT)/scan_enable_views

# $(call scan_enable_env,CORNER,OUT FILE,PARTITION VIEW)
scan_enable_env = THREADS=$(THREADS) SCAN_ENABLE_CORNER=$(1) SCAN_ENABLE_OUT=$(2) SCAN_ENABLE_PART_VIEW=$(3) \
    SCAN_ENABLE_TOP_DIR=$(FLAT_TOP_DIR) SCAN_ENABLE_TOP_SPEF=$(FLAT_TOP_SPEF) SCAN_ENABLE_SDC=constraints/psc_top/shift.sdc \
    SCAN_ENABLE_LIBS='$(call corner_libs,$(call corner_tag,$(1))) $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib)'

.PHONY: scan-enable-views scan-enable-views-fails
scan-enable-views: part-views $(signed_top_routed)
	$(call logged,$(SCAN_ENABLE)/slow.log,$(call scan_enable_env,slow,$(SCAN_ENABLE)/slow.txt,$(PART_VIEWS)/psc_part_slow.lib) \
	    $(LAYOUT_RUN) scripts/scan_enable_views.tcl)
	$(call logged,$(SCAN_ENABLE)/fast.log,$(call scan_enable_env,fast,$(SCAN_ENABLE)/fast.txt,$(PART_VIEWS)/psc_part_fast.lib) \
	    $(LAYOUT_RUN) scripts/scan_enable_views.tcl)
	@cat $(SCAN_ENABLE)/slow.txt $(SCAN_ENABLE)/fast.txt

# a view without the scan_en arcs, as released in 1.0, must fail the check
scan-enable-views-fails: part-views $(signed_top_routed) tests/cases/make_view_without_scan_en.py
	@mkdir -p $(SCAN_ENABLE)/fails
	@python3 tests/cases/make_view_without_scan_en.py $(PART_VIEWS)/psc_part_slow.lib $(SCAN_ENABLE)/fails/psc_part_slow.lib
	@if $(call scan_enable_env,slow,$(SCAN_ENABLE)/fails/slow.txt,$(SCAN_ENABLE)/fails/psc_part_slow.lib) \
	    $(LAYOUT_RUN) scripts/scan_enable_views.tcl > $(SCAN_ENABLE)/fails/slow.log 2>&1; then \
	    echo "the scan enable check passed a view without scan_en arcs"; exit 1; fi
	@grep -q "^scan enable views: FAIL: no setup path from clk ends at u_part[0-3]/scan_en" $(SCAN_ENABLE)/fails/slow.log || \
	    { tail -5 $(SCAN_ENABLE)/fails/slow.log; echo "the scan enable check failed on the bad view, but not for its own reason"; exit 1; }
	@grep "^scan enable views: FAIL" $(SCAN_ENABLE)/fails/slow.log
	@echo "the scan enable check rejects a view without scan_en arcs, as it must"
