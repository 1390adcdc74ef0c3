# release 1.3.1's bench on the patched sources
# The test metal runs all the others in one run, because the sign-off takes at most twelve runs of a
# bench and the released bench already has eleven.
METAL_BENCH := $(METAL)/bench
METAL_TESTS := error_seen_set error_seen_kept error_seen_clear error_seen_clear_in_error error_seen_same_read \
    error_seen_presetn error_seen_rst_n resp_slverr_decerr resp_decerr_slverr resp_exokay_slverr resp_okay id
METAL_BENCH_CASES := $(sort $(wildcard tests/cases/metal_*.patch))
metal_bench_run = SIMULATE='$(SIMULATION_RUN)' METAL_BENCH_TESTS='$(1)' bash tests/metal_bench.sh $(2) $(3)

.PHONY: metal-bench metal-bench-fails metal-status-bench
metal-bench: $(METAL_SRC)/patched tests/metal_bench.sh tests/status_bench.sh
	@failed=0; \
	$(call metal_bench_run,$(METAL_TESTS) metal,$(METAL_SRC),$(METAL_BENCH)/good) || failed=1; \
	$(call status_bench_run,$(METAL_SRC),$(METAL_BENCH)/status) || failed=1; \
	if [ $$failed -ne 0 ]; then echo "metal bench: some runs failed"; exit 1; fi
	@echo "metal bench: every run passed"

metal-status-bench: $(METAL_SRC)/patched tests/status_bench.sh
	@$(call status_bench_run,$(METAL_SRC),$(METAL_BENCH)/status)

# Each bad variant of the patched RTL, on a copy of the patched sources, must fail a test of the change
# with the bench's own verdict. A run that fails to build is no catch.
metal-bench-fails: $(METAL_SRC)/patched tests/metal_bench.sh $(METAL_BENCH_CASES)
	@[ -n "$(METAL_BENCH_CASES)" ] || { echo "no bad cases of the metal bench"; exit 1; }
	@missed=0; \
	for case in $(METAL_BENCH_CASES); do \
	    name=$$(basename $$case .patch); work=$(METAL_BENCH)/cases/$$name; \
	    rm -rf $$work && mkdir -p $$work/tests && cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $$work/ && \
	        cp -r $(METAL_SRC)/tests/models $$work/tests/; \
	    patch --quiet --no-backup-if-mismatch -p1 -d $$work < $$case || { echo "$$name does not apply"; exit 1; }; \
	    if $(call metal_bench_run,$(METAL_TESTS),$$work,$$work/runs) > $$work/runs.log 2>&1; then \
	        echo "metal bench, bad case $$name: every run passed"; missed=$$((missed + 1)); \
	    else \
	        caught=$$(grep -lx "BENCH FAIL" $$work/runs/*.log | xargs -r -n 1 basename | sed 's/\.log$$//' | tr '\n' ' ' | sed 's/ $$//'); \
	        if [ -z "$$caught" ]; then \
	            echo "metal bench, bad case $$name: runs failed, but no bench reported the fault"; missed=$$((missed + 1)); \
	        else \
	            echo "metal bench, bad case $$name: caught by $$caught"; \
	        fi; \
	    fi; \
	done; \
	if [ $$missed -gt 0 ]; then echo "the metal bench missed $$missed bad cases"; exit 1; fi
	@echo "the metal bench rejects all $(words $(METAL_BENCH_CASES)) bad cases, as it must"
