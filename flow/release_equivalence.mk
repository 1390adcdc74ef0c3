# The top's synthesis against release 1.3.1's final top. The released netlist is the one that make
# builds from commit 3932f83, and the new one is the synthesis of rtl/.
include tools/release_equivalence.mk

RELEASE_EQUIV := $(BUILD)/release_equivalence
RELEASED_BUILD ?= $(BUILD)/release_1_3_1
RELEASED_NETLIST ?= $(RELEASED_BUILD)/psc_top_metal/final.v
RELEASE_NETLIST ?= $(TOP)/synth/synth.v
# the job runs in its own folder, so every library is named by its full path
RELEASE_EQUIV_LIBS = $(slow_libs) $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib) $(realpath $(PART_VIEW_LIB_SLOW))

# the three differences: the revision, ERROR_SEEN's next state and the read master's empty test
RELEASED_REVISION := 03
RELEASE_REVISION := 05
REVISION_BITS := u_apb_regs.u_revision.u_bit%d.
RELEASED_ERROR_SEEN := spare_c19_flop
RELEASE_ERROR_SEEN = u_apb_regs.error_seen$$*

# registers without a counterpart: release 1.3.1's unused spare flip-flops and release 1.4's error
# crossing
RELEASED_UNPAIRED := spare_c*_flop
RELEASE_UNPAIRED = u_apb_regs.u_sync_error_reset.* u_apb_regs.error_flag$$* u_apb_regs.error_in_flight$$* u_apb_regs.error_hold$$* u_apb_regs.error_copy$$*

# The read master's empty test now leaves out an address that waits on m_axi_arready. Every
# register that reads the test, and the pin register's clock gate, takes its next state from a new
# input in both netlists, so the proof holds the rest of the read master to release 1.3.1.
RELEASE_EMPTY_READERS := $(foreach register,burst_count read_pointer beat_count pin_valid pin_new stray,u_axi_read.$(register)*.D) \
    u_axi_read.u_gate_pin.u_gate.ENA

# Both netlists lose scan_out and take the partitions' scan_in from new inputs, because the routed
# netlist feeds them from its chains and the synthesized one from the ports, and scan_en is held
# low. ERROR_SEEN's register keeps its name of release 1.4 in both.
# $(call release_cut,NETLIST,OUTPUT,REVISION,ERROR_SEEN REGISTER,UNPAIRED REGISTERS)
release_cut = python3 scripts/release_equivalence_cut.py --netlist $(1) --out $(2) --register-list $(basename $(2)).registers \
    --drop-output scan_out --box-input 'u_part?.scan_in' $(foreach pin,$(RELEASE_EMPTY_READERS),--box-input '$(pin)') --revision '$(REVISION_BITS)' --expect-revision $(3) \
    --cut-next '$(4)=u_apb_regs.error_seen=error_seen_next' $(foreach pattern,$(5),--unpaired '$(pattern)')

# Release 1.3.1's top is rebuilt from its commit when it is missing: the partition, release 1.3's
# top and the change of metal, in a tree of that commit under the released build folder.
RELEASED_COMMIT := 3932f83

$(RELEASED_NETLIST):
	@git cat-file -e $(RELEASED_COMMIT)^{commit} || { echo "commit $(RELEASED_COMMIT) is not in this checkout"; exit 1; }
	@rm -rf $(RELEASED_BUILD)/src && mkdir -p $(RELEASED_BUILD)/src
	git archive $(RELEASED_COMMIT) | tar -x -C $(RELEASED_BUILD)/src
	$(MAKE) -C $(RELEASED_BUILD)/src BUILD=$(abspath $(RELEASED_BUILD)) THREADS=$(THREADS) metal-layout
	@test -s $@ || { echo "the build of commit $(RELEASED_COMMIT) left no $@"; exit 1; }

$(RELEASE_EQUIV)/in/golden.v: $(RELEASED_NETLIST) scripts/release_equivalence_cut.py flow/release_equivalence.mk
	@mkdir -p $(@D)
	$(call logged,$(RELEASE_EQUIV)/golden_cut.log,$(call release_cut,$<,$@,$(RELEASED_REVISION),$(RELEASED_ERROR_SEEN),$(RELEASED_UNPAIRED)))

$(RELEASE_EQUIV)/in/candidate.v: $(RELEASE_NETLIST) scripts/release_equivalence_cut.py flow/release_equivalence.mk
	@mkdir -p $(@D)
	$(call logged,$(RELEASE_EQUIV)/candidate_cut.log,$(call release_cut,$<,$@,$(RELEASE_REVISION),$(RELEASE_ERROR_SEEN),$(RELEASE_UNPAIRED)))

# the proof runs in the real folder, with its inputs one folder below
$(RELEASE_EQUIV)/report.json: $(RELEASE_EQUIV)/in/golden.v $(RELEASE_EQUIV)/in/candidate.v tools/release_equivalence.mk
	@rm -f $@
	@$(call release_equivalence_job,$(RELEASE_EQUIV),psc_top,$(RELEASE_EQUIV_LIBS),clk pclk)
	$(call logged,$(RELEASE_EQUIV)/run.log,cd "$$(realpath $(RELEASE_EQUIV))" && $(RELEASE_EQUIVALENCE_RUN) job.yaml)

# $(call release_report,FOLDER)
release_report = $(RELEASE_EQUIVALENCE_CHECK) --report $(1)/report.json \
    --golden-registers $(1)/in/golden.registers --candidate-registers $(1)/in/candidate.registers

.PHONY: release-equivalence release-equivalence-fails
release-equivalence: $(RELEASE_EQUIV)/report.json
	@grep -h "^revision 0x\|^registers without counterpart\|D (.*) from input" $(RELEASE_EQUIV)/golden_cut.log
	@grep -h "^revision 0x\|counterpart\|D (.*) from input" $(RELEASE_EQUIV)/candidate_cut.log
	@$(call release_report,$(RELEASE_EQUIV))

# Each bad case is a patch of rtl/, synthesized as the top is. It must fail the cut or the proof
# for its own reason: the cut where a crossing register reaches another register, the proof with
# a difference at the register that the patch changes. A last case names only the released spare
# flip-flops of clusters 10 to 18, and the report check must fail on the others.
RELEASE_EQUIV_CASES := resp_first:u_axi_read.error_resp seen_read_alone:u_apb_regs.prdata_q[6] \
    flag_read:u_apb_regs.prdata_q[7]
release_case_env = $(subst SYNTH_RTL='$(TOP_RTL)',SYNTH_RTL="$(addprefix $(1)/,$(TOP_RTL))",$(subst SYNTH_OUT_DIR=$(TOP)/synth,SYNTH_OUT_DIR=$(1)/synth,$(top_synth_env)))

release-equivalence-fails: $(RELEASE_EQUIV)/in/golden.v $(PART_VIEW_LEF) $(PART_VIEW_LIB_SLOW) \
    $(foreach case,$(RELEASE_EQUIV_CASES),tests/cases/release_equivalence_$(word 1,$(subst :, ,$(case))).patch)
	@missed=0; \
	for case in $(RELEASE_EQUIV_CASES); do \
	    name=$${case%%:*}; point=$${case#*:}; work=$(RELEASE_EQUIV)/cases/$$name; \
	    rm -rf $$work && mkdir -p $$work/in && cp -r rtl $$work/ && cp $(RELEASE_EQUIV)/in/golden.v $(RELEASE_EQUIV)/in/golden.registers $$work/in/; \
	    patch --quiet --no-backup-if-mismatch --fuzz=0 -p1 -d $$work < tests/cases/release_equivalence_$$name.patch || \
	        { echo "release equivalence, bad case $$name: the patch does not apply"; exit 1; }; \
	    $(call release_case_env,$$work) $(SYNTHESIS_RUN) > $$work/synth.log 2>&1 || \
	        { tail -5 $$work/synth.log; echo "release equivalence, bad case $$name: synthesis failed"; exit 1; }; \
	    if ! $(call release_cut,$$work/synth/synth.v,$$work/in/candidate.v,$(RELEASE_REVISION),$(RELEASE_ERROR_SEEN),$(RELEASE_UNPAIRED)) \
	        > $$work/candidate_cut.log 2>&1; then \
	        if grep -qF "reaches register $$point" $$work/candidate_cut.log; then \
	            echo "release equivalence, bad case $$name: caught by the cut, $$(grep -m 1 '^FAIL' $$work/candidate_cut.log)"; \
	        else \
	            tail -3 $$work/candidate_cut.log; echo "release equivalence, bad case $$name: the cut failed, but not at $$point"; \
	            missed=$$((missed + 1)); \
	        fi; \
	        continue; \
	    fi; \
	    $(call release_equivalence_job,$$work,psc_top,$(RELEASE_EQUIV_LIBS),clk pclk); \
	    ( cd "$$(realpath $$work)" && $(RELEASE_EQUIVALENCE_RUN) job.yaml ) > $$work/run.log 2>&1; status=$$?; \
	    $(call release_report,$$work) > $$work/report.log 2>&1; \
	    if [ $$status -ne 1 ]; then \
	        echo "release equivalence, bad case $$name: the proof ended with exit $$status, not a difference"; missed=$$((missed + 1)); \
	    elif grep -qF "$$point" $$work/report.log && grep -q "^release equivalence: FAIL" $$work/report.log; then \
	        echo "release equivalence, bad case $$name: caught by the proof at $$point"; \
	    else \
	        tail -5 $$work/report.log; echo "release equivalence, bad case $$name: the proof failed, but not at $$point"; \
	        missed=$$((missed + 1)); \
	    fi; \
	done; \
	if [ $$missed -gt 0 ]; then echo "the release equivalence missed $$missed bad cases"; exit 1; fi
	@work=$(RELEASE_EQUIV)/cases/spares_unnamed; rm -rf $$work && mkdir -p $$work/in && \
	    cp $(RELEASE_EQUIV)/in/candidate.v $(RELEASE_EQUIV)/in/candidate.registers $$work/in/ && \
	    $(call release_cut,$(RELEASED_NETLIST),$$work/in/golden.v,$(RELEASED_REVISION),$(RELEASED_ERROR_SEEN),spare_c1?_flop) \
	        > $$work/golden_cut.log 2>&1 || { tail -3 $$work/golden_cut.log; echo "release equivalence, bad case spares_unnamed: the cut failed"; exit 1; }; \
	    $(call release_equivalence_job,$$work,psc_top,$(RELEASE_EQUIV_LIBS),clk pclk); \
	    ( cd "$$(realpath $$work)" && $(RELEASE_EQUIVALENCE_RUN) job.yaml ) > $$work/run.log 2>&1; \
	    if $(call release_report,$$work) > $$work/report.log 2>&1; then \
	        echo "release equivalence, bad case spares_unnamed: passed with spare flip-flops left unnamed"; exit 1; fi; \
	    grep -q "register spare_c2[0-9]_flop has no counterpart and is not named" $$work/report.log || \
	        { tail -3 $$work/report.log; echo "release equivalence, bad case spares_unnamed: failed, but not for the unnamed spares"; exit 1; }; \
	    echo "release equivalence, bad case spares_unnamed: caught, $$(grep -c 'is not named' $$work/report.log) registers without counterpart not named"
	@echo "the release equivalence rejects all $(words $(RELEASE_EQUIV_CASES) spares_unnamed) bad cases, as it must"
