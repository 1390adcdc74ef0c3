THREADS ?= 4
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_EFFORT ?= medium

# The clk period in ps that the flow closes at. Every constraint derives its figures from it, and
# sign-off sets it in the modes of each speed grade.
CLK_PERIOD ?= 800
export CLK_PERIOD
CLK_PERIOD_NS := $(shell awk 'BEGIN { print $(CLK_PERIOD) / 1000 }')

# The speed grade whose sign-off sets the flow's period in its modes. Flat timing and the hand-off
# set are made for that grade, in folders of its own, and compared with its sign-off runs.
GRADE := $(strip $(foreach grade,psc_part psc_part_1250,\
    $(if $(shell grep -x 'vars = { CLK_PERIOD = "$(CLK_PERIOD)" }' signoff/$(grade).toml),$(grade))))
GRADE_SUFFIX := $(patsubst psc_part%,%,$(GRADE))
grade_known = test "$(words $(GRADE))" = 1 || { echo "no single speed grade signs off at CLK_PERIOD $(CLK_PERIOD) ps"; exit 1; }

SHELL := /bin/bash
comma := ,
empty :=
space := $(empty) $(empty)

include tools/tools.mk

.PHONY: all ci FORCE
.DELETE_ON_ERROR:

all:
FORCE:

# kit
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
slow_libs = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

# Cells that no step may use, each with its reason
DONT_USE :=
DONT_USE += *x1p*_ASAP7*             # stock list, gates with hard-to-reach pins
DONT_USE += A*xp*_ASAP7*             # stock list, and-or gates with hard-to-reach pins
DONT_USE += O*xp*_ASAP7*             # stock list, or-and gates with hard-to-reach pins
DONT_USE += N*xp*_ASAP7*             # stock list, nand and nor gates with hard-to-reach pins
DONT_USE += I*xp*_ASAP7*             # stock list, small inverters with hard-to-reach pins
DONT_USE += M*xp*_ASAP7*             # stock list, majority gate with hard-to-reach pins
DONT_USE += X*xp*_ASAP7*             # stock list, xor and xnor gates with hard-to-reach pins
DONT_USE += HA*xp*_ASAP7*            # stock list, half adder with hard-to-reach pins
DONT_USE += HB*xp67_ASAP7*           # stock list, delay cells, which hold repair alone takes (HOLD_CELLS)
DONT_USE += DFFHQx4*                 # flop without a scan twin
DONT_USE += DFFL*                    # negative-edge flops
DONT_USE += SDFL*                    # negative-edge scan flops
DONT_USE += DFFASR*                  # flop with set and reset, which has no scan twin
DONT_USE += DHL*                     # latches, open while the clock is high
DONT_USE += DLL*                     # latches, open while the clock is low
DONT_USE += ICGx*DC*                 # clock gates of over twice the area of the plain ones
DONT_USE := $(strip $(DONT_USE))

# synthesis also leaves the scan flops to layout
SYNTH_DONT_USE := $(DONT_USE) SDF*

# The kit's delay cells give hold repair 1.4 to 2 times the delay of BUFx2 and BUFx4 for their
# area, and 3 to 13 times the delay for their leakage, at the fast and the slow corner. Hold repair
# takes them in LVT alone, because SLVT leaks 6 to 12 times as much, and no other step takes them,
# because placement and repair would use them as small, slow buffers.
HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# stage stamps hold a hash of the stage's input files and settings, and are rewritten only when it
# changes, so a stage is redone when the content of its inputs changes, not their dates
# $(call stage_stamp,STAMP,FILES,SETTINGS)
define stage_stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(strip $(subst ',,$(3)))'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(1)) changed"; fi
endef

# tool versions are asked once per make call
versions = $(eval versions := $$(TOOL_VERSIONS))$(versions)

# runs a tool with its log in LOG, and shows the log's end if it fails
# $(call logged,LOG,COMMAND)
define logged
@mkdir -p $(dir $(1))
@echo "$(notdir $(basename $(1))): log in $(1)"
@$(2) > $(abspath $(1)) 2>&1 || { tail -30 $(1); exit 1; }
endef

# synthesis of one level into FOLDER/synth/synth.v
# $(call synth_stage,FOLDER,INPUT FILES,SETTINGS)
define synth_stage
$(1)/stamps/synth: FORCE
	$$(call stage_stamp,$$@,$(2) tools/synth.tcl,$(3) $$(versions))

$(1)/synth/synth.v: $(1)/stamps/synth
	$$(call logged,$(1)/logs/1_synth.log,$(3) THREADS=$$(THREADS) SYNTH_OUT_DIR=$(1)/synth $$(SYNTHESIS_RUN))
endef

# layout stages, each from the database of the one before, or from the netlist after synth
# $(call layout_stage,FOLDER,SCRIPT FOLDER,STAGE,SCRIPT,PREVIOUS STAGE,INPUT FILES,SETTINGS)
define layout_stage
$(1)/stamps/$(3): FORCE $(1)/stamps/$(5)
	$$(call stage_stamp,$$@,$(1)/stamps/$(5) flow/common/setup.tcl tools/layout.tcl $(2)/settings.tcl $(2)/$(4).tcl $(6),$(7) $$(versions))

$(1)/$(3).odb: $(1)/stamps/$(3) $(if $(filter synth,$(5)),$(1)/synth/synth.v,$(1)/$(5).odb)
	$$(call logged,$(1)/logs/$(3).log,$(7) THREADS=$$(THREADS) $$(LAYOUT_RUN) $(2)/$(4).tcl)
endef

# partition
PART := $(BUILD)/psc_part
PART_RTL := rtl/psc_pkg.sv rtl/psc_clock_gate.sv rtl/psc_sram_256x128.sv rtl/psc_bank_array.sv \
    rtl/psc_extract.sv rtl/psc_lane_coord.sv rtl/psc_return_buffer.sv rtl/psc_bilinear.sv rtl/psc_part.sv
# the constraints that synthesis and layout read; the view constraints are inputs of the views alone
PART_SDC := $(addprefix constraints/psc_part_,func.sdc shift.sdc clk_driver.sdc ports.sdc)
PART_MACROS := fakeram_256x128
PART_LIBS = $(slow_libs) $(foreach macro,$(PART_MACROS),$(LIB_DIR)/$(macro).lib)

part_synth_settings = CLK_PERIOD=$(CLK_PERIOD) SYNTH_TOP=psc_part SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LIBS='$(PART_LIBS)' \
    SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(PART_MACROS),$(LEF_DIR)/$(macro).lef)' \
    SYNTH_RC_TCL=$(PLATFORM_DIR)/setRC.tcl SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
    SYNTH_RTL='$(PART_RTL)' SYNTH_SDC=constraints/psc_part_func.sdc
part_layout_settings = CLK_PERIOD=$(CLK_PERIOD) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(PART) MACROS='$(PART_MACROS)' \
    DONT_USE='$(DONT_USE)' HOLD_CELLS='$(HOLD_CELLS)' SDC_FUNC=constraints/psc_part_func.sdc SDC_SHIFT=constraints/psc_part_shift.sdc \
    NETLIST=$(PART)/synth/synth.v

$(eval $(call synth_stage,$(PART),$(PART_RTL) $(PART_SDC),$(part_synth_settings)))

part_stages := 2_1_floorplan:floorplan 2_2_macros:macros 2_3_pins:pins 2_4_taps:taps 2_5_pdn:pdn \
    2_6_scan:scan_swap 3_1_global:global_place 3_1_spares:spares 3_2_stitch:scan_stitch 3_3_detail:detail_place \
    4_1_cts:cts 5_1_grt:global_route 5_2_route:detail_route 5_3_eco:eco 6_1_fill:fill final:final
stage_inputs.spares := flow/common/spares.tcl
previous := synth
$(foreach stage,$(part_stages),\
    $(eval $(call layout_stage,$(PART),flow/psc_part,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(previous),$(PART_SDC) doc/psc_part_pins.csv $(stage_inputs.$(word 2,$(subst :, ,$(stage)))),$(part_layout_settings)))\
    $(eval .PHONY: $(word 2,$(subst :, ,$(stage))))\
    $(eval $(word 2,$(subst :, ,$(stage))): $(PART)/$(word 1,$(subst :, ,$(stage))).odb)\
    $(eval previous := $(word 1,$(subst :, ,$(stage)))))

.PHONY: synth place part
synth: $(PART)/synth/synth.v
place: scan_stitch
part: detail_place $(PART)/psc_part.png part-final part-views

$(PART)/psc_part.png: $(PART)/3_3_detail.odb flow/common/image.tcl
	$(call logged,$(PART)/logs/image.log,PLATFORM_DIR=$(PLATFORM_DIR) MACROS='$(PART_MACROS)' IMAGE_DEF=$(PART)/3_3_detail.def IMAGE_PNG=$@ IMAGE_RESOLUTION=0.1 $(VIEWER_RUN) flow/common/image.tcl)

# the routed layout merged with the kit's cell layouts; the banks have none and stay black boxes
PART_LEFS := $(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(PART_MACROS),$(LEF_DIR)/$(macro).lef)
PART_CELL_GDS := $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PART)/final.gds: $(PART)/final.odb flow/common/gds_merge.py
	$(call logged,$(PART)/logs/gds.log,$(GDS_MERGE_RUN) flow/common/gds_merge.py -rd def_file=$(PART)/final.def \
	    -rd lef_files='$(PART_LEFS)' -rd gds_files='$(PART_CELL_GDS)' -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd out_file=$@ -rd allow_empty='fakeram.*')

# parasitics extracted from the DEF as sign-off extracts them, which the views, flat timing and
# the hand-off set read
extract_env = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_LEFS='$(1)' EXTRACT_DEF=$(2) EXTRACT_OUT=$(3)
PART_SIGNOFF_SPEF := $(PART)/signoff.spef

$(PART_SIGNOFF_SPEF): $(PART)/final.odb flow/common/extract.tcl
	$(call logged,$(PART)/logs/signoff_spef.log,$(call extract_env,$(PART_LEFS),$(PART)/final.def,$@) $(EXTRACTION_RUN) flow/common/extract.tcl)

$(PART)/psc_part_routed.png: $(PART)/final.odb flow/common/image.tcl
	$(call logged,$(PART)/logs/image_routed.log,PLATFORM_DIR=$(PLATFORM_DIR) MACROS='$(PART_MACROS)' IMAGE_DEF=$(PART)/final.def IMAGE_PNG=$@ IMAGE_RESOLUTION=0.1 $(VIEWER_RUN) flow/common/image.tcl)

# views for the top: the abstract and a timing model for each corner, each corner in a session
# of its own
PART_VIEWS := $(PART)/views
PART_CORNERS := slow typical fast
part_view_settings = $(part_layout_settings) VIEWS_DIR=$(PART_VIEWS) SDC_VIEW=constraints/psc_part_view.sdc

$(PART_VIEWS)/psc_part_%.lib: $(PART)/final.odb $(PART_SIGNOFF_SPEF) flow/psc_part/views.tcl constraints/psc_part_view.sdc constraints/psc_part_ports.sdc
	$(call logged,$(PART)/logs/views_$*.log,$(part_view_settings) VIEW_SPEF=$(PART_SIGNOFF_SPEF) THREADS=$(THREADS) VIEW_CORNER=$* \
	    $(LAYOUT_RUN) flow/psc_part/views.tcl)

$(PART_VIEWS)/psc_part.lef: $(PART_VIEWS)/psc_part_slow.lib
	@test -f $@

# the routed partition's picture in its run record
.PHONY: part-picture
part-picture: $(PART)/final.odb flow/common/image.tcl
	$(call logged,$(PART)/logs/part_picture.log,PLATFORM_DIR=$(PLATFORM_DIR) MACROS='$(PART_MACROS)' IMAGE_DEF=$(PART)/final.def IMAGE_PNG=$(abspath doc/psc_part.png) IMAGE_RESOLUTION=0.2 $(VIEWER_RUN) flow/common/image.tcl)

.PHONY: part-final part-views
part-final: $(PART)/final.odb $(PART)/final.gds $(PART)/psc_part_routed.png
part-views: $(PART_VIEWS)/psc_part.lef $(foreach corner,$(PART_CORNERS),$(PART_VIEWS)/psc_part_$(corner).lib)

all: part check-floorplan part-equivalence

# floorplan and scan targets on the stitched placement, and a bad case that must fail
CHECK_RUN = $(VIEWER_RUN) scripts/check_floorplan.tcl
check_env = PLATFORM_DIR=$(PLATFORM_DIR) MACROS='$(PART_MACROS)' SETTINGS=flow/psc_part/settings.tcl
.PHONY: check-floorplan check-floorplan-fails
check-floorplan: $(PART)/3_2_stitch.odb scripts/check_floorplan.tcl
	@$(check_env) CHECK_DEF=$(PART)/3_2_stitch.def $(CHECK_RUN) > $(PART)/logs/check_floorplan.log 2>&1 || \
	    { grep -v "^\[INFO" $(PART)/logs/check_floorplan.log | tail -30; exit 1; }
	@tail -2 $(PART)/logs/check_floorplan.log

check-floorplan-fails: scripts/check_floorplan.tcl
	@mkdir -p $(PART)/logs
	@if $(check_env) CHECK_DEF=tests/cases/floorplan_bad.def $(CHECK_RUN) > $(PART)/logs/check_floorplan_bad.log 2>&1; then \
	    echo "the floorplan check passed a bad floorplan"; exit 1; fi
	@grep -q "^floorplan check: [0-9]* failures" $(PART)/logs/check_floorplan_bad.log || \
	    { tail -5 $(PART)/logs/check_floorplan_bad.log; echo "the floorplan check did not run to its end on the bad case"; exit 1; }
	@grep "^FAIL" $(PART)/logs/check_floorplan_bad.log
	@echo "the floorplan check rejects the bad case, as it must"

# equivalence of the stitched netlist with the RTL, scan_en held low and scan_out left out
PART_EQUIV := $(PART)/equivalence
.PHONY: part-equivalence
part-equivalence: $(PART_EQUIV)/report.json

$(PART_EQUIV)/in/netlist.v: $(PART)/3_2_stitch.odb flow/common/write_netlist.tcl
	@mkdir -p $(@D)
	$(call logged,$(PART)/logs/equivalence_netlist.log,$(part_layout_settings) THREADS=$(THREADS) STAGE_ODB=$< NETLIST_OUT=$@ REMOVE_PORTS='scan_out*' $(LAYOUT_RUN) flow/common/write_netlist.tcl)

$(PART_EQUIV)/in/reference.v: $(PART)/synth/synth.v
	@mkdir -p $(@D)
	@rm -rf $(@D)/stages && cp -r $(PART)/synth/stages $(@D)/stages
	$(call logged,$(PART)/logs/equivalence_reference.log,$(SYNTHESIS_REFERENCE) --top psc_part $(foreach lib,$(PART_LIBS),--lib $(lib)) --remove-port scan_out -o $@ $(PART_RTL))

$(PART_EQUIV)/report.json: $(PART_EQUIV)/in/netlist.v $(PART_EQUIV)/in/reference.v
	@$(call equivalence_job,$(PART_EQUIV),psc_part,$(PART_LIBS))
	$(call logged,$(PART)/logs/equivalence.log,cd "$$(realpath $(PART_EQUIV))" && $(EQUIVALENCE_RUN) job.yaml)

# feed points of the partition's supply for its sign-off, where the top's M7 straps cross the M6
# straps; the script stops if a strap has no mirror about the center line. Sign-off compares the
# built file with the committed copy, which part-power-sources writes.
$(PART)/power_sources.toml: $(PART)/2_5_pdn.odb scripts/power_sources.tcl
	@$(check_env) SOURCES_DEF=$(PART)/2_5_pdn.def SOURCES_TOML=$@ $(VIEWER_RUN) scripts/power_sources.tcl \
	    > $(PART)/logs/power_sources.log 2>&1 || { grep -v "^\[INFO" $(PART)/logs/power_sources.log | tail -20; exit 1; }
	@grep -E "^(partition|M7|M6|power sources)" $(PART)/logs/power_sources.log

.PHONY: part-power-sources
part-power-sources: $(PART)/power_sources.toml
	@cp $< signoff/psc_part_power.toml
	@echo "feed points in $< and signoff/psc_part_power.toml"

part: $(PART)/power_sources.toml

# the early sign-off runs of both speed grades on the stitched placement, each in a folder of its own
.PHONY: part-early part-early-1250
part-early: $(PART)/3_2_stitch.odb
	signoff run signoff/psc_part.toml -j $(THREADS) --early $(PART)/3_2_stitch.def --out $(BUILD)/signoff/early_psc_part

part-early-1250: $(PART)/3_2_stitch.odb
	signoff run signoff/psc_part_1250.toml -j $(THREADS) --early $(PART)/3_2_stitch.def --out $(BUILD)/signoff/early_psc_part_1250

# continuous integration: the partition through global placement and scan stitching, its
# floorplan check and the check's bad case, and equivalence of that netlist
.PHONY: part-ci
part-ci: place check-floorplan check-floorplan-fails part-equivalence

-include flow/psc_top.mk

# the signed top, and the stage of metal alone on the final top
include flow/signed.mk
include flow/metal_stage.mk

# continuous integration, every step with its own log under build/ci
ci:
	bash scripts/ci.sh


# the project's own checks beside the sign-off command
include tests/checks.mk
include tests/formal.mk
include tests/style.mk

# targets that the sign-off command does not measure, and the whole sign-off with hand-off views
include flow/targets.mk
include flow/flat_timing.mk
include flow/exceptions.mk
include tests/routed.mk
include flow/signoff.mk
include flow/pins.mk
include flow/accounting.mk
include flow/hold.mk
include flow/spares.mk
include flow/masks.mk
include flow/metal_reports.mk
include flow/release_equivalence.mk
include flow/period.mk
include flow/trial.mk
