# proofs of the lane under its interface rules
FORMAL := $(BUILD)/formal
FORMAL_SECONDS := 900
LANE_PROOF_FILES := tests/formal/lane_vertex.sby tests/formal/psc_lane_formal.v tests/formal/psc_lane_vertex_rules.sv \
    rtl/psc_pkg.sv rtl/psc_clock_gate.sv rtl/psc_lane_coord.sv tb/models/ICGx1_ASAP7_75t_L.sv
FRACTION_PROOF_FILES := tests/formal/part_fraction.sby tests/formal/psc_part_formal.v \
    tests/formal/psc_part_fraction_rules.sv $(PART_RTL) tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv

MITER_PROOF_FILES := tests/formal/lane_miter.sby tests/formal/psc_lane_miter_formal.v tests/formal/psc_lane_miter.sv \
    tests/formal/psc_lane_vertex_rules.sv rtl/psc_pkg.sv rtl/psc_clock_gate.sv rtl/psc_lane_coord.sv \
    tb/models/ICGx1_ASAP7_75t_L.sv
OUTPUT_PROOF_FILES := tests/formal/lane_outputs.sby tests/formal/psc_lane_miter_cycle_formal.v tests/formal/psc_lane_miter.sv \
    tests/formal/psc_lane_vertex_rules.sv rtl/psc_pkg.sv rtl/psc_clock_gate.sv rtl/psc_lane_coord.sv \
    tb/models/ICGx1_ASAP7_75t_L.sv
LANE_MUTANT_PATCH := tests/cases/mutant_101.patch
LANE_MUTANT_DIR := $(FORMAL)/lane_mutant_101

.PHONY: prove-lane prove-lane-fails prove-lane-outputs lane-bench lane-bench-fails

# the lane with mutant 101 applied, renamed so that the miter holds both
$(LANE_MUTANT_DIR)/rtl/psc_lane_coord.sv: rtl/psc_lane_coord.sv $(LANE_MUTANT_PATCH)
	@rm -rf $(LANE_MUTANT_DIR)
	@mkdir -p $(LANE_MUTANT_DIR)/rtl
	@cp rtl/psc_lane_coord.sv $(LANE_MUTANT_DIR)/rtl/
	@patch --quiet --no-backup-if-mismatch -d $(LANE_MUTANT_DIR) -p1 < $(LANE_MUTANT_PATCH)
	@sed -i 's/^module psc_lane_coord\b/module psc_lane_coord_mutant/' $@
	@grep -q '^module psc_lane_coord_mutant' $@ || { echo "the mutant lane was not renamed"; exit 1; }
	@! cmp -s rtl/psc_lane_coord.sv $@ || { echo "the mutant patch changed nothing"; exit 1; }

prove-lane prove-lane-fails prove-lane-outputs: export LANE_MUTANT_RTL := $(abspath $(LANE_MUTANT_DIR))/rtl/psc_lane_coord.sv

# $(call formal_task,SBY FILE,NAME,TASK)
define formal_task
@mkdir -p $(FORMAL)
@echo "$(2) proof, task $(3): log in $(FORMAL)/$(2)_$(3).log"
@cd tests/formal && timeout $(FORMAL_SECONDS) sby -f -d $(abspath $(FORMAL))/$(2)_$(3) $(1) $(3) \
    > $(abspath $(FORMAL))/$(2)_$(3).log 2>&1 || true
@grep -E "summary: +(engine|successful|failed assertion|reached|unreached)" $(FORMAL)/$(2)_$(3).log || true
endef

lane_proof = $(call formal_task,lane_vertex.sby,lane,$(1))
fraction_proof = $(call formal_task,part_fraction.sby,fraction,$(1))
miter_proof = $(call formal_task,lane_miter.sby,miter,$(1))
output_proof = $(call formal_task,lane_outputs.sby,output_miter,$(1))

# Mutant 101 against the lane on every output, in two proofs on one model, since no one solver
# decides both: the edge stage, and then every later stage and the outputs with the edge stage
# taken from the first. The cover shows a request for a pixel whose vertices the mutant reloaded.
define output_proofs
$(call output_proof,edge)
@[ "$$(cut -d' ' -f1 $(FORMAL)/output_miter_edge/status 2>/dev/null)" = PASS ] || \
    { echo "mutant 101 edge stage proof failed or did not finish, see $(FORMAL)/output_miter_edge.log"; exit 1; }
$(call output_proof,outputs)
@[ "$$(cut -d' ' -f1 $(FORMAL)/output_miter_outputs/status 2>/dev/null)" = PASS ] || \
    { echo "mutant 101 output miter failed or did not finish, see $(FORMAL)/output_miter_outputs.log"; exit 1; }
$(call output_proof,reach)
@[ "$$(cut -d' ' -f1 $(FORMAL)/output_miter_reach/status 2>/dev/null)" = PASS ] && \
    grep -q "reached cover statement .*reloaded_request" $(FORMAL)/output_miter_reach.log || \
    { echo "no request takes vertices that mutant 101 reloaded, see $(FORMAL)/output_miter_reach.log"; exit 1; }
endef

# The status file holds PASS only for a finished proof, so a time-out, an undecided induction or
# a tool error all fail here.
prove-lane: $(LANE_PROOF_FILES) $(FRACTION_PROOF_FILES) $(MITER_PROOF_FILES) $(OUTPUT_PROOF_FILES) \
    $(LANE_MUTANT_DIR)/rtl/psc_lane_coord.sv
	$(call lane_proof,prove)
	@[ "$$(cut -d' ' -f1 $(FORMAL)/lane_prove/status 2>/dev/null)" = PASS ] || \
	    { echo "lane proof failed or did not finish, see $(FORMAL)/lane_prove.log"; exit 1; }
	$(call lane_proof,reach)
	@[ "$$(cut -d' ' -f1 $(FORMAL)/lane_reach/status 2>/dev/null)" = PASS ] || \
	    { echo "the lane proof's rules leave a cover unreached, see $(FORMAL)/lane_reach.log"; exit 1; }
	$(call fraction_proof,prove)
	@[ "$$(cut -d' ' -f1 $(FORMAL)/fraction_prove/status 2>/dev/null)" = PASS ] || \
	    { echo "fraction queue proof failed or did not finish, see $(FORMAL)/fraction_prove.log"; exit 1; }
	$(call fraction_proof,reach)
	@[ "$$(cut -d' ' -f1 $(FORMAL)/fraction_reach/status 2>/dev/null)" = PASS ] && \
	    grep -q "reached cover statement .*fraction_full" $(FORMAL)/fraction_reach.log || \
	    { echo "the fraction queue does not reach its bound under the rules, see $(FORMAL)/fraction_reach.log"; exit 1; }
	$(call miter_proof,prove)
	@[ "$$(cut -d' ' -f1 $(FORMAL)/miter_prove/status 2>/dev/null)" = PASS ] || \
	    { echo "mutant 101 miter proof failed or did not finish, see $(FORMAL)/miter_prove.log"; exit 1; }
	$(call miter_proof,reach)
	@[ "$$(cut -d' ' -f1 $(FORMAL)/miter_reach/status 2>/dev/null)" = PASS ] && \
	    grep -q "reached cover statement .*mutant_reload" $(FORMAL)/miter_reach.log || \
	    { echo "mutant 101 never reloads the vertices under the rules, see $(FORMAL)/miter_reach.log"; exit 1; }
	$(output_proofs)
	@echo "lane proof passed"

# Without the descriptor rule, a third descriptor overwrites the vertices of a tile in flight,
# and a request of mutant 101 leaves with other coordinates than the lane's.
# Without the return-buffer credit rule, the top returns coordinate credits for reads that it
# could not issue, and the fraction queue fills.
prove-lane-fails: $(LANE_PROOF_FILES) $(FRACTION_PROOF_FILES) $(MITER_PROOF_FILES) $(OUTPUT_PROOF_FILES) \
    $(LANE_MUTANT_DIR)/rtl/psc_lane_coord.sv
	$(call lane_proof,no_rule)
	@[ "$$(cut -d' ' -f1 $(FORMAL)/lane_no_rule/status 2>/dev/null)" = FAIL ] || \
	    { echo "the lane proof did not fail without the descriptor rule, see $(FORMAL)/lane_no_rule.log"; exit 1; }
	@grep -q "failed assertion .*vertex_held" $(FORMAL)/lane_no_rule.log || \
	    { echo "the lane proof failed without the descriptor rule, but not on the vertex property"; exit 1; }
	$(call fraction_proof,no_credit)
	@[ "$$(cut -d' ' -f1 $(FORMAL)/fraction_no_credit/status 2>/dev/null)" = FAIL ] || \
	    { echo "the fraction queue proof did not fail without the return-buffer credit rule, see $(FORMAL)/fraction_no_credit.log"; exit 1; }
	@grep -q "failed assertion .*fraction_room" $(FORMAL)/fraction_no_credit.log || \
	    { echo "the fraction queue proof failed without the return-buffer credit rule, but not on the full queue"; exit 1; }
	$(call miter_proof,no_rule)
	@[ "$$(cut -d' ' -f1 $(FORMAL)/miter_no_rule/status 2>/dev/null)" = FAIL ] || \
	    { echo "the mutant 101 miter did not fail without the descriptor rule, see $(FORMAL)/miter_no_rule.log"; exit 1; }
	@grep -q "failed assertion .*vertex_equal" $(FORMAL)/miter_no_rule.log || \
	    { echo "the mutant 101 miter failed without the descriptor rule, but not on the vertex registers"; exit 1; }
	$(call output_proof,no_rule)
	@[ "$$(cut -d' ' -f1 $(FORMAL)/output_miter_no_rule/status 2>/dev/null)" = FAIL ] || \
	    { echo "the mutant 101 output miter did not fail without the descriptor rule, see $(FORMAL)/output_miter_no_rule.log"; exit 1; }
	@grep -q "failed assertion .*outputs_equal" $(FORMAL)/output_miter_no_rule.log || \
	    { echo "the mutant 101 output miter failed without the descriptor rule, but not on the outputs"; exit 1; }
	@echo "the lane proofs reject traffic beyond the descriptor and credit rules, as they must"

prove-lane-outputs: $(OUTPUT_PROOF_FILES) $(LANE_MUTANT_DIR)/rtl/psc_lane_coord.sv
	$(output_proofs)
	@echo "mutant 101 output miter passed"

# partition bench on the RTL and on a copy with the lane's bubble collapse removed
LANE_BENCH := $(FORMAL)/lane_bench
LANE_BENCH_BAD := $(FORMAL)/lane_bench_fails
LANE_BENCH_PATCH := tests/cases/mutant_96.patch
LANE_BENCH_FILES := tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv tb/psc_ref_pkg.sv tb/psc_part_tb.sv

# $(call lane_bench_run,FOLDER,RTL FOLDER)
define lane_bench_run
@mkdir -p $(1)
@printf '%s\n' $(addprefix $(2)/,$(notdir $(PART_RTL))) $(LANE_BENCH_FILES) > $(1)/files.f
@echo "partition bench, test lane_refill: log in $(1)/simulation.log"
@status=0; timeout $(CHECK_SECONDS) $(call simulation_command,psc_part_tb,$(1)/files.f) +test=lane_refill \
    > $(1)/simulation.log 2>&1 || status=$$?; echo $$status > $(1)/status
endef

lane-bench:
	$(call lane_bench_run,$(LANE_BENCH),rtl)
	@grep -E "^(credit|request timing|bench:)" $(LANE_BENCH)/simulation.log || true
	@if [ "$$(cat $(LANE_BENCH)/status)" = 0 ] && grep -qx "BENCH PASS" $(LANE_BENCH)/simulation.log; then \
	    echo "partition bench passed"; \
	else \
	    grep -m 10 "ERROR" $(LANE_BENCH)/simulation.log; \
	    echo "partition bench failed (exit $$(cat $(LANE_BENCH)/status))"; exit 1; \
	fi

lane-bench-fails: $(LANE_BENCH_PATCH)
	@rm -rf $(LANE_BENCH_BAD)
	@mkdir -p $(LANE_BENCH_BAD)
	@cp -r rtl $(LANE_BENCH_BAD)/rtl
	@patch --quiet --no-backup-if-mismatch -d $(LANE_BENCH_BAD) -p1 < $(LANE_BENCH_PATCH)
	$(call lane_bench_run,$(LANE_BENCH_BAD),$(LANE_BENCH_BAD)/rtl)
	@if grep -qx "BENCH PASS" $(LANE_BENCH_BAD)/simulation.log; then \
	    echo "the partition bench passed a lane that stops while it has no credit"; exit 1; fi
	@grep -m 3 "ERROR at edge [0-9]*: request [0-9]* at edge" $(LANE_BENCH_BAD)/simulation.log || \
	    { tail -5 $(LANE_BENCH_BAD)/simulation.log; echo "the partition bench did not fail on request timing"; exit 1; }
	@echo "the partition bench rejects the bad case, as it must"
