# Release 1.3.1 is a change of metal alone on release 1.3's routed top. rtl/, tb/ and the layout
# scripts stay as released, so that make rebuilds release 1.3's databases, and the RTL and bench
# changes are applied to copies.
METAL := $(BUILD)/psc_top_metal
METAL_SRC := $(METAL)/src
METAL_PATCHES := $(strip eco/rtl.patch $(wildcard eco/tb.patch))
METAL_RTL = $(addprefix $(METAL_SRC)/,$(TOP_RTL))

# The top that the project's checks and the hand-off take, with the sources that it was built
# from: the changed top and the patched copies beside it. SIGNED_TOP=$(BUILD)/psc_top SIGNED_SRC=.
# take release 1.3's top and sources instead.
SIGNED_TOP ?= $(METAL)
SIGNED_SRC ?= $(METAL_SRC)
signed_sources = $(if $(filter .,$(SIGNED_SRC)),,$(SIGNED_SRC)/patched)
SIGNED_ID = $(if $(filter .,$(SIGNED_SRC)),50534302,50534303)
signed_top_name = $(if $(filter $(TOP),$(SIGNED_TOP)),psc_top,psc_top_metal)
signed_top_routed = $(if $(filter $(TOP),$(SIGNED_TOP)),top-routed,metal-layout)
signed_layout_settings = $(patsubst BUILD_DIR=%,BUILD_DIR=$(SIGNED_TOP),$(top_layout_settings))
signed_masks = $(if $(filter $(TOP),$(SIGNED_TOP)),,$(METAL)/masks.txt)

# patched copies of rtl/, tb/ and the tie cell models; a patch that does not apply exactly stops
# the build
$(METAL)/stamps/sources: FORCE
	$(call stage_stamp,$@,$(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/models/*.sv tests/models/*.sv)) $(METAL_PATCHES),)

$(METAL_SRC)/patched: $(METAL)/stamps/sources
	@rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)/tests
	@cp -r rtl tb $(METAL_SRC)/ && cp -r tests/models $(METAL_SRC)/tests/
	@: > $(METAL)/patch.log
	@for patch in $(METAL_PATCHES); do \
	    echo "$$patch" >> $(METAL)/patch.log; \
	    patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -r - -d $(METAL_SRC) < $$patch >> $(METAL)/patch.log 2>&1 || \
	    { cat $(METAL)/patch.log; echo "$$patch does not apply to the released sources"; exit 1; }; \
	done
	@echo "patched sources in $(METAL_SRC): $(METAL_PATCHES)" && touch $@

.PHONY: metal-sources
metal-sources: $(METAL_SRC)/patched

# the patched RTL with the release's synthesis settings
metal_synth_env = $(subst SYNTH_RTL='$(TOP_RTL)',SYNTH_RTL='$(METAL_RTL)',$(subst SYNTH_OUT_DIR=$(TOP)/synth,SYNTH_OUT_DIR=$(METAL)/synth,$(top_synth_env)))

$(METAL)/stamps/synth: FORCE $(METAL_SRC)/patched
	$(call stage_stamp,$@,$(METAL_RTL) $(TOP_SDC) tools/synth.tcl,$(subst THREADS=$(THREADS),,$(metal_synth_env)) $(versions))

$(METAL)/synth/synth.v: $(METAL)/stamps/synth $(PART_VIEW_LEF) $(PART_VIEW_LIB_SLOW)
	$(if $(findstring SYNTH_RTL='$(METAL_SRC)/,$(metal_synth_env)),,$(error the changed top's synthesis settings do not name the patched RTL))
	$(call logged,$(METAL)/logs/1_synth.log,$(metal_synth_env) $(SYNTHESIS_RUN))

.PHONY: metal-synth
metal-synth: $(METAL)/synth/synth.v

# release 1.3's top under its own configuration, which its commit signed off
.PHONY: signoff-released-top
signoff-released-top: part-final part-views top-routed
	signoff run signoff/psc_top.toml -j $(THREADS)

# The change list's spare flip-flops (the instance of each entry of spares) and its count of
# changed nets (the names under nets_changed), and the same two in the changed top's configuration.
# A key that is missing stops the reader.
# $(call metal_spare_flops,CHANGE LIST)
metal_spare_flops = python3 -c 'import json, re, sys; \
    spares = json.load(open(sys.argv[1]))["spares"]; \
    print(" ".join(sorted(spare["instance"] for spare in spares if re.fullmatch(r"spare_c[0-9]+_flop", spare["instance"]))))' $(1)
# the change list's spares with the unit of each, as NAME=UNIT
metal_spare_units = $(shell python3 -c 'import json, sys; \
    print(" ".join(spare["instance"] + "=" + spare["unit"] for spare in json.load(open(sys.argv[1]))["spares"]))' $(1))
# $(call metal_rerouted_count,CHANGE LIST)
metal_rerouted_count = python3 -c 'import json, sys; print(len(set(json.load(open(sys.argv[1]))["nets_changed"])))' $(1)
# $(call metal_config_except,CONFIGURATION)
metal_config_except = python3 -c 'import sys, tomllib; print(" ".join(sorted(tomllib.load(open(sys.argv[1], "rb"))["frozen"]["except"])))' $(1)
# $(call metal_config_rerouted,CONFIGURATION)
metal_config_rerouted = python3 -c 'import sys, tomllib; \
    bounds = [goal["max"] for goal in tomllib.load(open(sys.argv[1], "rb"))["goal"] if goal["figure"] == "nets_rerouted"]; \
    print(bounds[0] if len(bounds) == 1 else f"{len(bounds)} bounds")' $(1)

# The frozen check's one exception must be exactly the spare flip-flops that the change list
# uses, at least one, and its bound on rerouted nets the change list's count, which lists the
# changed nets, the tie nets that they leave and every other net that the router moved.
# $(call metal_config_check,CHANGE LIST,CONFIGURATION), a step of the recipe's shell
metal_config_check = \
    flops=$$($(call metal_spare_flops,$(1))) && count=$$($(call metal_rerouted_count,$(1))) && \
    listed=$$($(call metal_config_except,$(2))) && bound=$$($(call metal_config_rerouted,$(2))) || \
        { echo "metal config check: FAIL: $(1) or $(2) could not be read"; exit 1; }; \
    failures=0; \
    if [ -z "$$flops" ]; then echo "metal config check: FAIL: $(1) uses no spare flip-flop"; failures=$$((failures + 1)); fi; \
    if [ "$$listed" != "$$flops" ]; then \
        echo "metal config check: FAIL: frozen.except of $(2) is [$$listed], the change list's spare flip-flops are [$$flops]"; \
        failures=$$((failures + 1)); fi; \
    if [ "$$bound" != "$$count" ]; then \
        echo "metal config check: FAIL: $(2) bounds nets_rerouted at $$bound, the change list reroutes $$count nets"; \
        failures=$$((failures + 1)); fi; \
    echo "metal config check: $(2) against $(1): spare flip-flops [$$flops], $$count nets rerouted, $$failures failures"; \
    [ $$failures -eq 0 ]

.PHONY: metal-checks metal-checks-fails metal-frozen-list
METAL_CONFIG ?= signoff/psc_top_metal.toml

metal-checks: $(METAL)/changes.json $(METAL_CONFIG)
	@$(call metal_config_check,$(METAL)/changes.json,$(METAL_CONFIG))

# the entries of the configuration as the change list gives them
metal-frozen-list: $(METAL)/changes.json
	@echo "except = [$$($(call metal_spare_flops,$<) | sed -E 's/([^ ]+)/"\1"/g; s/ /, /g')]"
	@echo "nets_rerouted: max = $$($(call metal_rerouted_count,$<))"

# Copies of the configuration with another flip-flop excepted and with ten times the bound and
# more must each fail.
METAL_CHECK_CASES := $(METAL)/check_cases

# $(call metal_check_case,NAME,MESSAGE)
define metal_check_case
@if cmp -s $(METAL_CONFIG) $(METAL_CHECK_CASES)/$(1).toml; then echo "the bad case $(1) is the good file"; exit 1; fi
@if ( $(call metal_config_check,$(METAL)/changes.json,$(METAL_CHECK_CASES)/$(1).toml) ) > $(METAL_CHECK_CASES)/$(1).log 2>&1; then \
    echo "the metal config check passed the bad case $(1)"; exit 1; fi
@grep -q "^metal config check: FAIL: $(2)" $(METAL_CHECK_CASES)/$(1).log || \
    { cat $(METAL_CHECK_CASES)/$(1).log; echo "the metal config check failed the bad case $(1), but not for its own reason"; exit 1; }
@grep "^metal config check: FAIL" $(METAL_CHECK_CASES)/$(1).log
endef

metal-checks-fails: $(METAL)/changes.json $(METAL_CONFIG)
	@rm -rf $(METAL_CHECK_CASES) && mkdir -p $(METAL_CHECK_CASES)
	@sed -E '/^except = /s/spare_c[0-9]+_flop/spare_c99_flop/g; s/^except = \[\]/except = ["spare_c99_flop"]/' \
	    $(METAL_CONFIG) > $(METAL_CHECK_CASES)/other_flop.toml
	@sed -E '/^figure = "nets_rerouted"/{n;s/^max = ([0-9]+)$$/max = 1\1/}' $(METAL_CONFIG) > $(METAL_CHECK_CASES)/bound_over.toml
	$(call metal_check_case,other_flop,frozen.except of .* is \[spare_c99_flop\])
	$(call metal_check_case,bound_over,.* bounds nets_rerouted at 1[0-9]*$(comma))
	@echo "the metal config check rejects both bad cases, as it must"
