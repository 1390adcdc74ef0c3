CHECKS := $(BUILD)/checks
CHECK_SECONDS := 600

.PHONY: checks four-state four-state-fails scan-shift-part scan-shift-top scan-shift-fails
checks: four-state four-state-fails scan-shift-part scan-shift-top scan-shift-fails

# four-state simulation of the RTL that the signed top was built from, through both resets and the
# start of a frame
FOUR_STATE_RTL := rtl/psc_pkg.sv $(filter-out rtl/psc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FOUR_STATE_BENCH := $(sort $(wildcard tb/models/*.sv)) tests/models/tie_cells.sv tests/four_state_tb.sv
FOUR_STATE_BAD := $(CHECKS)/four_state_fails
FOUR_STATE_PATCH := tests/cases/four_state_rready_no_reset.patch
# ID register value
FOUR_STATE_ID = $(SIGNED_ID)

# $(call four_state_run,FOLDER,FILES)
define four_state_run
@mkdir -p $(1)
@printf '%s\n' $(2) > $(1)/files.f
@echo "four-state simulation: log in $(1)/simulation.log"
@status=0; timeout $(CHECK_SECONDS) $(call simulation_command,four_state_tb,$(1)/files.f) +id=$(FOUR_STATE_ID) +period_ns=$(CLK_PERIOD_NS) \
    > $(1)/simulation.log 2>&1 || status=$$?; echo $$status > $(1)/status
endef

four-state:
	$(call four_state_run,$(CHECKS)/four_state,$(FOUR_STATE_RTL) $(FOUR_STATE_BENCH))
	@grep -E "^(resets released|frame started|checked|bursts|four-state check)" $(CHECKS)/four_state/simulation.log || true
	@if [ "$$(cat $(CHECKS)/four_state/status)" = 0 ] && grep -qx "FOUR-STATE PASS" $(CHECKS)/four_state/simulation.log; then \
	    echo "four-state check passed"; \
	else \
	    grep -m 20 "ERROR\|error" $(CHECKS)/four_state/simulation.log; \
	    echo "four-state check failed (exit $$(cat $(CHECKS)/four_state/status))"; exit 1; \
	fi

# the same bench on a copy of the RTL whose m_axi_rready register has lost its reset
four-state-fails: $(FOUR_STATE_PATCH)
	@rm -rf $(FOUR_STATE_BAD)
	@mkdir -p $(FOUR_STATE_BAD)
	@cp -r rtl $(FOUR_STATE_BAD)/rtl
	@patch --quiet --no-backup-if-mismatch -d $(FOUR_STATE_BAD) -p1 < $(FOUR_STATE_PATCH)
	$(call four_state_run,$(FOUR_STATE_BAD),$(addprefix $(FOUR_STATE_BAD)/,$(FOUR_STATE_RTL)) $(FOUR_STATE_BENCH))
	@if [ "$$(cat $(FOUR_STATE_BAD)/status)" = 0 ]; then \
	    echo "the four-state check passed RTL with a control register out of reset"; exit 1; fi
	@grep -q "^four-state check: [1-9][0-9]* unknown" $(FOUR_STATE_BAD)/simulation.log || \
	    { tail -5 $(FOUR_STATE_BAD)/simulation.log; echo "the four-state check did not run to its end on the bad case"; exit 1; }
	@grep -m 3 "m_axi_rready is [xz]" $(FOUR_STATE_BAD)/simulation.log || \
	    { echo "the four-state check did not report m_axi_rready on the bad case"; exit 1; }
	@grep "^four-state check" $(FOUR_STATE_BAD)/simulation.log
	@echo "the four-state check rejects the bad case, as it must"

# Kit cell models under the design's threshold names. The kit has Verilog of its RVT cells only,
# and the function of a cell is the same in every threshold flavour.
KIT_CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
SCAN_CELLS := $(CHECKS)/cells/asap7_L.v $(CHECKS)/cells/asap7_SL.v

$(CHECKS)/cells/asap7_%.v: $(KIT_CELL_MODELS)
	@[ -n "$(KIT_CELL_MODELS)" ] || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# netlists and chain tables of one layout stage, scan stitching or later
SCAN_STAGE ?= 3_2_stitch
SCAN_TOP_DIR := $(if $(filter final,$(SCAN_STAGE)),$(SIGNED_TOP),$(TOP))
SCAN_PART := $(CHECKS)/scan_$(SCAN_STAGE)/part
SCAN_TOP := $(CHECKS)/scan_$(SCAN_STAGE)/$(if $(filter $(TOP),$(SCAN_TOP_DIR)),top,$(notdir $(SCAN_TOP_DIR)))
SCAN_BAD := $(CHECKS)/scan_$(SCAN_STAGE)/fails

# the stitching record that a stage carries: that of the first stitch up to detailed placement,
# then that of the clock tree stage, which restitches the chains in the order of the tree
scan_record = $(1)/reports/$(if $(filter 2_% 3_%,$(SCAN_STAGE)),scan_chains.txt,scan_chains_cts.txt)

$(SCAN_PART)/netlist.v: $(PART)/$(SCAN_STAGE).odb flow/common/write_netlist.tcl
	$(call logged,$(SCAN_PART)/netlist.log,$(part_layout_settings) THREADS=$(THREADS) STAGE_ODB=$< NETLIST_OUT=$@ REMOVE_PORTS= $(LAYOUT_RUN) flow/common/write_netlist.tcl)

$(SCAN_TOP)/netlist.v: $(SCAN_TOP_DIR)/$(SCAN_STAGE).odb flow/common/write_netlist.tcl
	$(call logged,$(SCAN_TOP)/netlist.log,$(top_layout_settings) THREADS=$(THREADS) STAGE_ODB=$< NETLIST_OUT=$@ REMOVE_PORTS= $(LAYOUT_RUN) flow/common/write_netlist.tcl)

$(SCAN_PART)/chains.txt: $(PART)/$(SCAN_STAGE).odb scripts/scan_chain_table.tcl
	$(call logged,$(SCAN_PART)/chains.log,STAGE_ODB=$< SCAN_REPORT=$(call scan_record,$(PART)) TABLE_OUT=$@ $(LAYOUT_RUN) scripts/scan_chain_table.tcl)

$(SCAN_TOP)/chains.txt: $(SCAN_TOP_DIR)/$(SCAN_STAGE).odb $(SCAN_PART)/chains.txt scripts/scan_chain_table.tcl
	$(call logged,$(SCAN_TOP)/chains.log,STAGE_ODB=$< SCAN_REPORT=$(call scan_record,$(SCAN_TOP_DIR)) PART_TABLE=$(SCAN_PART)/chains.txt \
	    SPARES_USED='$(if $(filter $(METAL),$(SCAN_TOP_DIR)),$(shell $(call metal_spare_flops,$(METAL)/changes.json) 2>/dev/null))' \
	    TABLE_OUT=$@ $(LAYOUT_RUN) scripts/scan_chain_table.tcl)

# the partition's netlist with one scan input of chain 2 left open
$(SCAN_BAD)/netlist.v: $(PART)/$(SCAN_STAGE).odb scripts/cut_scan_connection.tcl
	$(call logged,$(SCAN_BAD)/netlist.log,STAGE_ODB=$< SCAN_REPORT=$(call scan_record,$(PART)) CUT_CHAIN=2 NETLIST_OUT=$@ $(LAYOUT_RUN) scripts/cut_scan_connection.tcl)

# $(call scan_shift_run,FOLDER,FILES,DEFINES,CHAIN TABLE)
define scan_shift_run
@printf '%s\n' $(2) tests/scan_shift_tb.sv > $(1)/files.f
@echo "scan shift simulation: log in $(1)/simulation.log"
@status=0; timeout $(CHECK_SECONDS) $(call gate_simulation_command,scan_shift_tb,$(1)/files.f,$(3)) +chains=$(4) \
    > $(1)/simulation.log 2>&1 || status=$$?; echo $$status > $(1)/status
endef

# $(call scan_shift_verdict,FOLDER)
define scan_shift_verdict
@grep -E "^(chain|SCAN SHIFT)" $(1)/simulation.log || true
@if [ "$$(cat $(1)/status)" = 0 ] && grep -q "^SCAN SHIFT PASS" $(1)/simulation.log; then \
    echo "scan shift check passed"; \
else \
    grep -m 10 "ERROR\|error\|FATAL" $(1)/simulation.log; \
    echo "scan shift check failed (exit $$(cat $(1)/status)), see $(1)/simulation.log"; exit 1; \
fi
endef

part_scan_files = $(SCAN_CELLS) $(foreach macro,$(PART_MACROS),tb/models/$(macro).sv)

scan-shift-part: $(SCAN_CELLS) $(SCAN_PART)/netlist.v $(SCAN_PART)/chains.txt tests/scan_shift_tb.sv
	$(call scan_shift_run,$(SCAN_PART),$(part_scan_files) $(SCAN_PART)/netlist.v,,$(SCAN_PART)/chains.txt)
	$(call scan_shift_verdict,$(SCAN_PART))

scan-shift-top: $(SCAN_CELLS) $(SCAN_PART)/netlist.v $(SCAN_TOP)/netlist.v $(SCAN_TOP)/chains.txt tests/scan_shift_tb.sv
	$(call scan_shift_run,$(SCAN_TOP),$(part_scan_files) $(foreach macro,$(TOP_MACROS),tb/models/$(macro).sv) \
	    $(SCAN_PART)/netlist.v $(SCAN_TOP)/netlist.v,SCAN_TOP,$(SCAN_TOP)/chains.txt)
	$(call scan_shift_verdict,$(SCAN_TOP))

# the cut chain must fail to flush, and the other three must still pass
scan-shift-fails: $(SCAN_CELLS) $(SCAN_BAD)/netlist.v $(SCAN_PART)/chains.txt tests/scan_shift_tb.sv
	$(call scan_shift_run,$(SCAN_BAD),$(part_scan_files) $(SCAN_BAD)/netlist.v,,$(SCAN_PART)/chains.txt)
	@grep -E "^(chain|SCAN SHIFT)" $(SCAN_BAD)/simulation.log || true
	@if [ "$$(cat $(SCAN_BAD)/status)" = 0 ]; then echo "the scan shift check passed a cut chain"; exit 1; fi
	@grep -q "^SCAN SHIFT FAIL: 1 of 4 chains" $(SCAN_BAD)/simulation.log && \
	    grep -q "^chain  2 .* FAIL$$" $(SCAN_BAD)/simulation.log || \
	    { tail -5 $(SCAN_BAD)/simulation.log; echo "the scan shift check did not single out the cut chain"; exit 1; }
	@echo "the scan shift check rejects the cut chain, as it must"

# The status bench: the AXI read master's unit bench, which reaches COUNT's saturation and drives
# the frame start at its ports, and every test of the top bench with the assertions on both copies
# of the status and on ERROR_SEEN's record. These reach into the RTL, which a bench of the
# sign-off command may not.
STATUS_BENCH := $(CHECKS)/status_bench
STATUS_BENCH_CASES := $(sort $(wildcard tests/cases/status_*.patch))
status_bench_run = SIMULATE='$(SIMULATION_RUN)' bash tests/status_bench.sh $(1) $(2)

# $(call bench_case_copy,CASE,FOLDER): a copy of the sources with one bad variant applied
define bench_case_copy
rm -rf $(2) && mkdir -p $(2)/tests && cp -r rtl tb $(2)/ && cp -r tests/models $(2)/tests/ && \
    patch --quiet --no-backup-if-mismatch -p1 -d $(2) < $(1) || { echo "$(1) does not apply"; exit 1; }
endef

.PHONY: status-bench status-bench-fails
status-bench: tests/status_bench.sh
	@$(call status_bench_run,.,$(STATUS_BENCH)/good)

# Each bad variant of the RTL, on a copy under the build folder, must fail a run of the unit bench
# or of the error, apb or axi test with the bench's own verdict. A run that fails to build is no
# catch.
status-bench-fails: tests/status_bench.sh $(STATUS_BENCH_CASES)
	@[ -n "$(STATUS_BENCH_CASES)" ] || { echo "no bad cases of the status bench"; exit 1; }
	@missed=0; \
	for case in $(STATUS_BENCH_CASES); do \
	    name=$$(basename $$case .patch); work=$(STATUS_BENCH)/cases/$$name; \
	    $(call bench_case_copy,$$case,$$work); \
	    if STATUS_BENCH_TESTS='error apb axi' $(call status_bench_run,$$work,$$work/runs) > $$work/runs.log 2>&1; then \
	        echo "status bench, bad case $$name: every run passed"; missed=$$((missed + 1)); \
	    elif ! grep -qx "BENCH FAIL" $$work/runs/*.log; then \
	        echo "status bench, bad case $$name: runs failed, but no bench reported the fault"; missed=$$((missed + 1)); \
	    else \
	        echo "status bench, bad case $$name: caught, $$(grep -c ': FAIL' $$work/runs.log) runs failed"; \
	    fi; \
	done; \
	if [ $$missed -gt 0 ]; then echo "the status bench missed $$missed bad cases"; exit 1; fi
	@echo "the status bench rejects all $(words $(STATUS_BENCH_CASES)) bad cases, as it must"

# The tests of ERROR_SEEN, RESP and ID, each in a run of its own and all in error_seen, the
# sign-off's twelfth run. The bench is built as the sign-off builds it, so that the ports alone
# must show every fault.
ERROR_SEEN_BENCH := $(CHECKS)/error_seen_bench
ERROR_SEEN_TESTS := error_seen_set error_seen_kept error_seen_clear error_seen_clear_in_error error_seen_same_read \
    error_seen_rst_n error_seen_frame_start error_seen_set_clear error_seen_landing_read error_seen_presetn \
    error_seen_presetn_sweep resp_slverr_decerr \
    resp_decerr_slverr resp_exokay_slverr resp_okay id
ERROR_SEEN_CASES := $(sort $(wildcard tests/cases/metal_*.patch)) tests/cases/error_seen_from_copy.patch
# release 1.3.1's ERROR_SEEN, set from the status copy, must fail each of these on its own
ERROR_SEEN_FROM_COPY_TESTS := error_seen_frame_start error_seen_rst_n
# faults of the record that only the assertions inside the design can show
ERROR_SEEN_RECORD_CASES := tests/cases/error_seen_clear_wins.patch tests/cases/error_seen_capture_drops_error.patch \
    tests/cases/error_seen_in_flight_dropped.patch tests/cases/error_seen_presetn_kept.patch
# the record assertion itself must report these, not only a test at the ports
ERROR_SEEN_ASSERTION_CASES := error_seen_capture_drops_error error_seen_in_flight_dropped error_seen_presetn_kept
# a record that a capture ended by rst_n drops, or that presetn leaves, must also fail its sweep as the sign-off
# builds it, given as CASE:TEST
ERROR_SEEN_SWEEP_CASES := error_seen_in_flight_dropped:error_seen_rst_n error_seen_presetn_kept:error_seen_presetn_sweep
# Sweeps that miss their case at the ports at one clk period, as PERIOD:CASE:TEST. At 800 ps the
# presetn sweep no longer lands a step where the kept record shows at the ports; the assertion
# inside the design still reports it. A listed miss that is caught fails, so the list stays true.
ERROR_SEEN_LISTED_MISSES := 800:error_seen_presetn_kept:error_seen_presetn_sweep
error_seen_run = STATUS_BENCH_UNIT=0 STATUS_COPY_CHECKS=$(3) STATUS_BENCH_TESTS="$(4)" $(call status_bench_run,$(1),$(2))

.PHONY: error-seen-bench error-seen-bench-fails
error-seen-bench: tests/status_bench.sh
	@$(call error_seen_run,.,$(ERROR_SEEN_BENCH)/good,0,$(ERROR_SEEN_TESTS) error_seen)

# Each bad variant must fail a test with the bench's own verdict, the port-level bench for the
# variants of the register and the bench with the assertions inside the design for those of the
# record. A test that fails on rtl/ itself catches nothing, and a run that fails to build is no
# catch.
ERROR_SEEN_RECORD_TESTS := error_seen_set_clear error_seen_clear_in_error error_seen_rst_n error_seen_landing_read \
    error_seen_presetn_sweep error_seen

error-seen-bench-fails: tests/status_bench.sh $(ERROR_SEEN_CASES) $(ERROR_SEEN_RECORD_CASES)
	@$(call error_seen_run,.,$(ERROR_SEEN_BENCH)/reference_0,0,$(ERROR_SEEN_TESTS)) > /dev/null 2>&1 || true
	@$(call error_seen_run,.,$(ERROR_SEEN_BENCH)/reference_1,1,$(ERROR_SEEN_RECORD_TESTS)) > /dev/null 2>&1 || true
	@missed=0; listed_misses=0; \
	for case in $(ERROR_SEEN_CASES) $(ERROR_SEEN_RECORD_CASES); do \
	    name=$$(basename $$case .patch); work=$(ERROR_SEEN_BENCH)/cases/$$name; \
	    $(call bench_case_copy,$$case,$$work); \
	    if echo "$(ERROR_SEEN_RECORD_CASES)" | grep -qw "$$case"; then \
	        checks=1; tests="$(ERROR_SEEN_RECORD_TESTS)"; \
	    else \
	        checks=0; tests="$(ERROR_SEEN_TESTS)"; \
	    fi; \
	    $(call error_seen_run,$$work,$$work/runs,$$checks,$$tests) > $$work/runs.log 2>&1; \
	    caught=; \
	    for test in $$tests; do \
	        grep -qx "BENCH FAIL" $$work/runs/$$test.log 2>/dev/null || continue; \
	        if grep -qx "BENCH FAIL" $(ERROR_SEEN_BENCH)/reference_$$checks/$$test.log 2>/dev/null; then \
	            echo "error-seen bench, bad case $$name: $$test fails on rtl/ itself and catches nothing"; continue; \
	        fi; \
	        caught="$$caught $$test"; \
	    done; \
	    if [ -z "$$caught" ]; then \
	        echo "error-seen bench, bad case $$name: no test that passes on rtl/ reported the fault"; missed=$$((missed + 1)); continue; \
	    fi; \
	    if [ "$$name" = error_seen_from_copy ]; then \
	        for test in $(ERROR_SEEN_FROM_COPY_TESTS); do \
	            echo " $$caught " | grep -q " $$test " || \
	                { echo "error-seen bench, bad case $$name: $$test did not catch it"; missed=$$((missed + 1)); }; \
	        done; \
	    fi; \
	    if echo " $(ERROR_SEEN_ASSERTION_CASES) " | grep -q " $$name "; then \
	        asserted=$$(for test in $$caught; do grep -l "ERROR_SEEN record" $$work/runs/$$test.log; done | wc -l); \
	        [ $$asserted -gt 0 ] || \
	            { echo "error-seen bench, bad case $$name: the record assertion did not report it"; missed=$$((missed + 1)); }; \
	    fi; \
	    for pair in $(ERROR_SEEN_SWEEP_CASES); do \
	        [ "$${pair%%:*}" = "$$name" ] || continue; \
	        sweep=$${pair#*:}; \
	        $(call error_seen_run,$$work,$$work/sweep,0,$$sweep) >> $$work/runs.log 2>&1; \
	        listed=$$(echo " $(ERROR_SEEN_LISTED_MISSES) " | grep -c " $(CLK_PERIOD):$$name:$$sweep "); \
	        if grep -qx "BENCH FAIL" $$work/sweep/$$sweep.log 2>/dev/null && \
	            ! grep -qx "BENCH FAIL" $(ERROR_SEEN_BENCH)/reference_0/$$sweep.log 2>/dev/null; then \
	            caught="$$caught $$sweep(ports)"; \
	            [ $$listed -eq 0 ] || { echo "error-seen bench, bad case $$name: $$sweep at the ports catches it at $(CLK_PERIOD) ps, though listed as a miss"; missed=$$((missed + 1)); }; \
	        elif [ $$listed -gt 0 ]; then \
	            echo "error-seen bench, bad case $$name: LISTED MISS: $$sweep at the ports does not catch it at $(CLK_PERIOD) ps"; \
	            listed_misses=$$((listed_misses + 1)); \
	        else \
	            echo "error-seen bench, bad case $$name: $$sweep at the ports did not catch it"; missed=$$((missed + 1)); \
	        fi; \
	    done; \
	    echo "error-seen bench, bad case $$name: caught by$$caught"; \
	done; \
	if [ $$missed -gt 0 ]; then echo "the error-seen bench missed $$missed bad cases or tests"; exit 1; fi; \
	echo "the error-seen bench rejects all $(words $(ERROR_SEEN_CASES) $(ERROR_SEEN_RECORD_CASES)) bad cases at $(CLK_PERIOD) ps, with $$listed_misses listed misses of a sweep at the ports"

# The workload's rate on the RTL at each fabric latency of the integration notes, at the flow's clk
# period. It reports and judges nothing: the bench fails below 3.3 pixels per cycle, and sign-off
# holds the rate at each grade's setting.
FABRIC_LATENCIES ?= 110 112 114 122
.PHONY: fabric-latency-rates
fabric-latency-rates:
	@mkdir -p $(CHECKS)/fabric_latency/$(CLK_PERIOD)
	@for latency in $(FABRIC_LATENCIES); do \
	    BENCH_TESTS=workload BENCH_PLUSARGS=+latency=$$latency bash tests/run_bench.sh > $(CHECKS)/fabric_latency/$(CLK_PERIOD)/run_$$latency.log 2>&1; \
	    cp build/bench/logs/workload.log $(CHECKS)/fabric_latency/$(CLK_PERIOD)/workload_$$latency.log || exit 1; \
	    rate=$$(sed -n 's/^FIGURE pixels_per_cycle //p' $(CHECKS)/fabric_latency/$(CLK_PERIOD)/workload_$$latency.log); \
	    seen=$$(sed -n 's/^workload: .*fabric latency \([0-9]*\)$$/\1/p' $(CHECKS)/fabric_latency/$(CLK_PERIOD)/workload_$$latency.log); \
	    period=$$(sed -n 's/^clk period \(.*\) ns$$/\1/p' $(CHECKS)/fabric_latency/$(CLK_PERIOD)/run_$$latency.log); \
	    if [ -z "$$rate" ] || [ "$$seen" != "$$latency" ] || [ "$$period" != "$(CLK_PERIOD_NS)" ]; then \
	        echo "fabric latency $$latency: no rate from a run at that latency and a period of $(CLK_PERIOD_NS) ns"; exit 1; fi; \
	    echo "fabric latency $$latency cycles, $$(awk "BEGIN { printf \"%.1f\", $$latency * $(CLK_PERIOD_NS) }") ns at $(CLK_PERIOD) ps: $$rate pixels per cycle"; \
	done

# The status and error-seen benches at the clk period of each speed grade, each in folders of its
# own, since their handshake tests sweep events across both clocks.
# status-benches-of-GRADE runs them at the period that signoff/GRADE.toml sets.
grade_period = $(shell sed -n 's/^vars = { CLK_PERIOD = "\([0-9.]*\)" }$$/\1/p' signoff/$(1).toml | sort -u)

.PHONY: status-benches-of-grades
status-benches-of-grades: status-benches-of-psc_part status-benches-of-psc_part_1250

status-benches-of-%:
	@test "$(words $(call grade_period,$*))" = 1 || { echo "signoff/$*.toml sets no single clk period"; exit 1; }
	@echo "status and error-seen benches at $(call grade_period,$*) ps"
	@$(MAKE) --no-print-directory CLK_PERIOD=$(call grade_period,$*) STATUS_BENCH=$(STATUS_BENCH)/$(call grade_period,$*) \
	    ERROR_SEEN_BENCH=$(ERROR_SEEN_BENCH)/$(call grade_period,$*) status-bench status-bench-fails error-seen-bench error-seen-bench-fails
