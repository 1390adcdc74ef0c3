# endpoints that each timing exception of the top reaches in each mode, on the routed top
EXCEPTIONS := $(BUILD)/exceptions
EXCEPTION_ODB ?= $(SIGNED_TOP)/final.odb
EXCEPTION_SPEF ?= $(SIGNED_TOP)/final.spef

exception_env = $(top_layout_settings) THREADS=$(THREADS) EXCEPTION_ODB=$(EXCEPTION_ODB) EXCEPTION_SPEF=$(EXCEPTION_SPEF)

.PHONY: exception-endpoints exception-endpoints-fails
exception-endpoints: scripts/exception_endpoints.tcl
	$(call logged,$(EXCEPTIONS)/exception_endpoints.log,$(exception_env) EXCEPTION_OUT=$(EXCEPTIONS) $(LAYOUT_RUN) scripts/exception_endpoints.tcl)
	@cat $(EXCEPTIONS)/summary.txt

# A hold false path from one AXI data input, whose paths are launched and captured by clk, must
# stop the script.
EXCEPTION_BAD := $(EXCEPTIONS)/bad
exception-endpoints-fails: scripts/exception_endpoints.tcl
	@mkdir -p $(EXCEPTION_BAD)
	@{ echo "source constraints/psc_top/func.sdc"; \
	   echo "set_false_path -hold -from [get_ports {m_axi_rdata[0]}]"; } > $(EXCEPTION_BAD)/func.sdc
	@if $(exception_env) SDC_FUNC=$(EXCEPTION_BAD)/func.sdc EXCEPTION_OUT=$(EXCEPTION_BAD) \
	    $(LAYOUT_RUN) scripts/exception_endpoints.tcl > $(EXCEPTION_BAD)/exception_endpoints.log 2>&1; then \
	    echo "the exception count passed the bad case"; exit 1; fi
	@grep -q "^exception endpoints: FAIL: .*func.sdc:2 covers 1 endpoints of paths within one clock" $(EXCEPTION_BAD)/exception_endpoints.log || \
	    { tail -5 $(EXCEPTION_BAD)/exception_endpoints.log; echo "the exception count failed the bad case, but not for its false path"; exit 1; }
	@grep "^exception endpoints: FAIL" $(EXCEPTION_BAD)/exception_endpoints.log
	@echo "the exception count rejects the bad case, as it must"
