# pin assignment of the partition in its four placements and of the top, from the routed
# layouts; the committed tables in doc/ must match the built ones
PINS_DIR := $(BUILD)/pins
PINS_PART_LAYOUT ?= $(PART)/final.odb
PINS_TOP_LAYOUT ?= $(SIGNED_TOP)/final.odb
PIN_TABLES := psc_part_pins.csv psc_top_pins.csv
PIN_TABLE_RUN = $(LAYOUT_RUN) scripts/pin_table.tcl
pin_table_env = PLATFORM_DIR=$(PLATFORM_DIR) MACROS='$(PART_MACROS) $(TOP_MACROS)' PART_LEF=$(PART_VIEW_LEF) THREADS=$(THREADS)

.PHONY: pin-table pin-table-fails
pin-table: $(PINS_PART_LAYOUT) $(PINS_TOP_LAYOUT) scripts/pin_table.tcl
	@mkdir -p $(PINS_DIR)
	@rm -f $(addprefix $(PINS_DIR)/,$(PIN_TABLES))
	@$(pin_table_env) PIN_TABLE_PART=$(PINS_PART_LAYOUT) PIN_TABLE_TOP=$(PINS_TOP_LAYOUT) PIN_TABLE_DIR=$(PINS_DIR) \
	    $(PIN_TABLE_RUN) > $(PINS_DIR)/pin_table.log 2>&1; status=$$?; \
	    grep "^pins " $(PINS_DIR)/pin_table.log; \
	    grep "^pin table: " $(PINS_DIR)/pin_table.log | head -40; \
	    if [ $$status -ne 0 ] || ! grep -q "^pin table: PASS" $(PINS_DIR)/pin_table.log; then \
	        grep -q "^pin table: " $(PINS_DIR)/pin_table.log || tail -5 $(PINS_DIR)/pin_table.log; \
	        echo "the pin table check failed (exit $$status), log in $(PINS_DIR)/pin_table.log"; exit 1; \
	    fi
	@for table in $(PIN_TABLES); do \
	    if ! cmp -s doc/$$table $(PINS_DIR)/$$table; then \
	        diff doc/$$table $(PINS_DIR)/$$table | head -10; \
	        echo "doc/$$table is not the table built from the current layouts, $(PINS_DIR)/$$table"; exit 1; \
	    fi; \
	done
	@echo "pin tables in $(PINS_DIR), the same as in doc/"

# Two bad layouts from the routed DEFs: u_part1 half an M3 track off, so that its south edge pins
# leave the top's tracks, and a partition whose texel_out[0] is one M4 track away from the
# abstract that the top placed. Each must fail on exactly these pins. Failures of the top's own
# pins are left aside here, since both cases keep them as they are.
PIN_CASES := $(PINS_DIR)/cases
pin_case = $(pin_table_env) PIN_TABLE_PART=$(1) PIN_TABLE_TOP=$(2) PIN_TABLE_DIR=$(PIN_CASES)/$(3) \
    $(PIN_TABLE_RUN) > $(PIN_CASES)/$(3).log 2>&1

pin-table-fails: $(PART)/final.odb $(TOP)/final.odb $(PART_VIEW_LEF) scripts/pin_table.tcl tests/cases/make_pin_cases.py
	@mkdir -p $(PIN_CASES)
	@python3 tests/cases/make_pin_cases.py $(TOP)/final.def $(PART)/final.def $(PIN_CASES)
	@if $(call pin_case,$(PART)/final.odb,$(PIN_CASES)/top_part1_shifted.def,top_part1_shifted); then \
	    echo "the pin table check passed a partition off the top's tracks"; exit 1; fi
	@if $(call pin_case,$(PIN_CASES)/part_pin_moved.def,$(TOP)/final.odb,part_pin_moved); then \
	    echo "the pin table check passed a partition pin away from its abstract"; exit 1; fi
	@log=$(PIN_CASES)/top_part1_shifted.log; \
	    grep -q "^pin table: FAIL: [0-9]* failures in [0-9]* checks" $$log || \
	        { tail -5 $$log; echo "the pin table check did not run to its end on the shifted partition"; exit 1; }; \
	    expected=$$(sed -n 's/^pins psc_part south M3 *//p' $$log); \
	    found=$$(grep -c "^pin table: FAIL: u_part1/.* off the top's M3 tracks$$" $$log); \
	    others=$$(grep "^pin table: FAIL: u_part" $$log | grep -vc "^pin table: FAIL: u_part1/.* off the top's M3 tracks$$"); \
	    grep -m 3 "^pin table: FAIL: u_part1/" $$log; \
	    echo "shifted partition: $$found of $${expected:-?} south edge pins off track, $$others other partition failures"; \
	    [ -n "$$expected" ] && [ "$$found" -eq "$$expected" ] && [ "$$others" -eq 0 ] || \
	        { echo "the pin table check did not fail the shifted partition for its shift alone"; exit 1; }
	@log=$(PIN_CASES)/part_pin_moved.log; \
	    grep -q "^pin table: FAIL: [0-9]* failures in [0-9]* checks" $$log || \
	        { tail -5 $$log; echo "the pin table check did not run to its end on the moved pin"; exit 1; }; \
	    found=$$(grep -c "^pin table: FAIL: u_part[0-3]/texel_out\[0\] computed at " $$log); \
	    others=$$(grep "^pin table: FAIL: u_part" $$log | grep -vc "^pin table: FAIL: u_part[0-3]/texel_out\[0\] computed at "); \
	    grep "^pin table: FAIL: u_part" $$log | head -4; \
	    echo "moved pin: $$found of 4 placements differ from the abstract, $$others other partition failures"; \
	    [ "$$found" -eq 4 ] && [ "$$others" -eq 0 ] || \
	        { echo "the pin table check did not fail the moved pin for its move alone"; exit 1; }
	@echo "the pin table check rejects both bad cases, as it must"
