# targets of the specification that the sign-off command does not judge, on the final layout of
# both levels, and a bad case that must fail
TARGETS_DIR := $(BUILD)/targets
TARGETS_PART_ODB ?= $(PART)/final.odb
TARGETS_PART_PLACED_ODB ?= $(PART)/3_3_detail.odb
TARGETS_TOP_ODB ?= $(SIGNED_TOP)/final.odb
TARGETS_BAD_PART := tests/cases/targets_part_slvt.def
TARGETS_BAD_TOP := tests/cases/targets_top_channel.def
TARGETS_BAD_FAILS := channel_width slvt_share_psc_part slvt_share_assembled

targets_env = PLATFORM_DIR=$(PLATFORM_DIR) MACROS='$(PART_MACROS) $(TOP_MACROS)' PART_LEF=$(PART_VIEW_LEF) THREADS=$(THREADS)
TARGETS_RUN = $(LAYOUT_RUN) scripts/check_targets.tcl

.PHONY: check-targets check-targets-fails
check-targets: $(TARGETS_PART_ODB) $(TARGETS_PART_PLACED_ODB) $(TARGETS_TOP_ODB) scripts/check_targets.tcl
	@mkdir -p $(TARGETS_DIR)
	@rm -f $(TARGETS_DIR)/summary.txt
	@$(targets_env) TARGETS_PART_ODB=$(TARGETS_PART_ODB) TARGETS_PART_PLACED_ODB=$(TARGETS_PART_PLACED_ODB) \
	    TARGETS_TOP_ODB=$(TARGETS_TOP_ODB) TARGETS_SUMMARY=$(TARGETS_DIR)/summary.txt \
	    $(TARGETS_RUN) > $(TARGETS_DIR)/check_targets.log 2>&1; status=$$?; \
	    sed -n '/^target  /,$$p' $(TARGETS_DIR)/check_targets.log; \
	    if [ $$status -eq 0 ] && grep -qx "target check: PASS" $(TARGETS_DIR)/summary.txt; then \
	        echo "summary in $(TARGETS_DIR)/summary.txt"; \
	    else \
	        grep -q "^target check:" $(TARGETS_DIR)/check_targets.log || tail -5 $(TARGETS_DIR)/check_targets.log; \
	        echo "the target check failed (exit $$status), log in $(TARGETS_DIR)/check_targets.log"; exit 1; \
	    fi

# A partition with 40% SLVT cells and a top whose north channel has an empty strip of 23 um. The
# check must fail on exactly these targets, and on the assembled design that the partition's
# share spoils, and pass every other one.
check-targets-fails: $(TARGETS_BAD_PART) $(TARGETS_BAD_TOP) $(PART_VIEW_LEF) scripts/check_targets.tcl
	@mkdir -p $(TARGETS_DIR)
	@rm -f $(TARGETS_DIR)/summary_bad.txt
	@if $(targets_env) TARGETS_PART_ODB=$(TARGETS_BAD_PART) TARGETS_PART_PLACED_ODB=$(TARGETS_BAD_PART) \
	    TARGETS_TOP_ODB=$(TARGETS_BAD_TOP) TARGETS_SUMMARY=$(TARGETS_DIR)/summary_bad.txt \
	    $(TARGETS_RUN) > $(TARGETS_DIR)/check_targets_bad.log 2>&1; then \
	    echo "the target check passed a bad layout"; exit 1; fi
	@grep -q "^target check: " $(TARGETS_DIR)/summary_bad.txt || \
	    { tail -5 $(TARGETS_DIR)/check_targets_bad.log; echo "the target check did not run to its end on the bad case"; exit 1; }
	@grep "FAIL$$" $(TARGETS_DIR)/summary_bad.txt
	@for target in $(TARGETS_BAD_FAILS); do \
	    grep -q "^$$target .* FAIL$$" $(TARGETS_DIR)/summary_bad.txt || \
	        { echo "the target check did not fail $$target on the bad case"; exit 1; }; \
	done
	@[ "$$(grep -c "FAIL$$" $(TARGETS_DIR)/summary_bad.txt)" -eq $(words $(TARGETS_BAD_FAILS)) ] || \
	    { echo "the target check failed the bad case on other targets too"; exit 1; }
	@echo "the target check rejects the bad case, as it must"
