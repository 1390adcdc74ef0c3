# top level: the four partitions as hardened blocks, the mesh SRAMs and the top logic
TOP := $(BUILD)/psc_top
TOP_RTL := rtl/psc_pkg.sv $(filter-out rtl/psc_pkg.sv rtl/psc_part.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC := $(wildcard constraints/psc_top/*.sdc)
TOP_MACROS := fakeram7_256x32

# The top reads the partition's routed views: its abstract and a timing view for each corner,
# with the clock insertion delay of its tree. Early views can be made from the partition's
# detailed placement, with ideal clocks, so that the top can be placed before the partition is
# routed (make top-part-views, then PART_VIEW_LEF=$(TOP)/part/psc_part.lef and the same for each
# Liberty file). Each corner is written in a session of its own, from the SDC without the clock
# port's driving cell, which would otherwise be counted into every arc.
PART_VIEW_LEF ?= $(PART_VIEWS)/psc_part.lef
PART_VIEW_LIB_SLOW ?= $(PART_VIEWS)/psc_part_slow.lib
PART_VIEW_LIB_TYPICAL ?= $(PART_VIEWS)/psc_part_typical.lib
PART_VIEW_LIB_FAST ?= $(PART_VIEWS)/psc_part_fast.lib

PART_VIEW_STAGE := $(PART)/3_3_detail
PART_VIEW_SDC := constraints/psc_part_view.sdc constraints/psc_part_ports.sdc
part_lefs = $(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(PART_MACROS),$(LEF_DIR)/$(macro).lef)
corner_libs = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))) \
    $(foreach macro,$(PART_MACROS),$(LIB_DIR)/$(macro).lib)
corner_tag = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))

part_abstract_env = LEF_FILES='$(part_lefs)' PART_DEF=$(PART_VIEW_STAGE).def OUT_LEF=$(TOP)/part/psc_part.lef
part_view_env = CLK_PERIOD=$(CLK_PERIOD) PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES='$(part_lefs)' PART_ODB=$(PART_VIEW_STAGE).odb \
    PART_SDC=$(word 1,$(PART_VIEW_SDC)) CORNER=$(1) LIB_FILES='$(call corner_libs,$(call corner_tag,$(1)))' \
    OUT_LIB=$(TOP)/part/psc_part_$(1).lib

$(TOP)/stamps/part_abstract: FORCE
	$(call stage_stamp,$@,flow/psc_top/part_abstract.tcl,$(part_abstract_env) $(versions))

$(TOP)/part/psc_part.lef: $(TOP)/stamps/part_abstract $(PART_VIEW_STAGE).odb
	@mkdir -p $(@D)
	$(call logged,$(TOP)/logs/part_abstract.log,$(part_abstract_env) $(LAYOUT_RUN) flow/psc_top/part_abstract.tcl)

part_corners := slow typical fast

$(foreach corner,$(part_corners),$(TOP)/stamps/part_view_$(corner)): $(TOP)/stamps/part_view_%: FORCE
	$(call stage_stamp,$@,flow/psc_top/part_view.tcl $(PART_VIEW_SDC),$(call part_view_env,$*) $(versions))

$(foreach corner,$(part_corners),$(TOP)/part/psc_part_$(corner).lib): $(TOP)/part/psc_part_%.lib: $(TOP)/stamps/part_view_% $(PART_VIEW_STAGE).odb
	@mkdir -p $(@D)
	$(call logged,$(TOP)/logs/part_view_$*.log,$(call part_view_env,$*) $(LAYOUT_RUN) flow/psc_top/part_view.tcl)

.PHONY: top-part-views
top-part-views: $(TOP)/part/psc_part.lef $(foreach corner,$(part_corners),$(TOP)/part/psc_part_$(corner).lib)

# synthesis, with the partition as a black box of its timing view
TOP_LIBS = $(slow_libs) $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib) $(PART_VIEW_LIB_SLOW)
top_synth_env = CLK_PERIOD=$(CLK_PERIOD) SYNTH_TOP=psc_top SYNTH_OUT_DIR=$(TOP)/synth THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
    SYNTH_LIBS='$(TOP_LIBS)' \
    SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(TOP_MACROS),$(LEF_DIR)/$(macro).lef) $(PART_VIEW_LEF)' \
    SYNTH_RC_TCL=$(PLATFORM_DIR)/setRC.tcl SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
    SYNTH_RTL='$(TOP_RTL)' SYNTH_SDC=constraints/psc_top/func.sdc

$(TOP)/stamps/synth: FORCE
	$(call stage_stamp,$@,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl,$(subst THREADS=$(THREADS),,$(top_synth_env)) $(versions))

$(TOP)/synth/synth.v: $(TOP)/stamps/synth $(PART_VIEW_LEF) $(PART_VIEW_LIB_SLOW) $(PART_VIEW_LIB_TYPICAL) $(PART_VIEW_LIB_FAST)
	$(call logged,$(TOP)/logs/1_synth.log,$(top_synth_env) $(SYNTHESIS_RUN))

# layout stages, each from the database of the one before
top_layout_settings = CLK_PERIOD=$(CLK_PERIOD) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(TOP) MACROS='$(TOP_MACROS)' \
    DONT_USE='$(DONT_USE)' HOLD_CELLS='$(HOLD_CELLS)' SDC_FUNC=constraints/psc_top/func.sdc SDC_SHIFT=constraints/psc_top/shift.sdc \
    NETLIST=$(TOP)/synth/synth.v PART_LEF=$(PART_VIEW_LEF) PART_LIB_SLOW=$(PART_VIEW_LIB_SLOW) \
    PART_LIB_TYPICAL=$(PART_VIEW_LIB_TYPICAL) PART_LIB_FAST=$(PART_VIEW_LIB_FAST)
top_layout_env = $(top_layout_settings) THREADS=$(THREADS)
top_flow_files = flow/common/setup.tcl tools/layout.tcl flow/psc_top/setup.tcl flow/psc_top/settings.tcl $(TOP_SDC) doc/psc_top_pins.csv

# $(call top_stage,STAGE,SCRIPT,PREVIOUS STAGE,FURTHER INPUT FILES)
define top_stage
$(TOP)/stamps/$(1): FORCE $(TOP)/stamps/$(3)
	$$(call stage_stamp,$$@,$(TOP)/stamps/$(3) $(top_flow_files) flow/psc_top/$(2).tcl $(4),$$(top_layout_settings) $$(versions))

$(TOP)/$(1).odb: $(TOP)/stamps/$(1) $(if $(filter synth,$(3)),$(TOP)/synth/synth.v,$(TOP)/$(3).odb)
	$$(call logged,$(TOP)/logs/$(1).log,$$(top_layout_env) $$(LAYOUT_RUN) flow/psc_top/$(2).tcl)

top-$(subst _,-,$(2)): $(TOP)/$(1).odb
.PHONY: top-$(subst _,-,$(2))
endef

$(eval $(call top_stage,2_1_floorplan,floorplan,synth))
$(eval $(call top_stage,2_2_partitions,partitions,2_1_floorplan))
$(eval $(call top_stage,2_3_macros,macros,2_2_partitions))
$(eval $(call top_stage,2_4_pins,pins,2_3_macros))
$(eval $(call top_stage,2_5_taps,taps,2_4_pins))
$(eval $(call top_stage,2_6_pdn,pdn,2_5_taps))
$(eval $(call top_stage,2_7_scan,scan_swap,2_6_pdn))
$(eval $(call top_stage,3_1_global,global_place,2_7_scan))
$(eval $(call top_stage,3_1_spares,spares,3_1_global,flow/common/spares.tcl flow/psc_top/revision.tcl))
$(eval $(call top_stage,3_2_stitch,scan_stitch,3_1_spares))
$(eval $(call top_stage,3_3_detail,detail_place,3_2_stitch))
$(eval $(call top_stage,4_1_cts,cts,3_3_detail,flow/psc_top/clock_report.tcl))
$(eval $(call top_stage,5_1_grt,global_route,4_1_cts,flow/psc_top/clock_report.tcl))
$(eval $(call top_stage,5_2_route,detail_route,5_1_grt))
$(eval $(call top_stage,5_3_eco,eco,5_2_route,flow/psc_top/clock_report.tcl))
$(eval $(call top_stage,6_1_fill,fill,5_3_eco))
$(eval $(call top_stage,final,final,6_1_fill,flow/psc_top/clock_report.tcl flow/psc_top/revision.tcl))

.PHONY: top-synth top-place top top-routed
top-synth: $(TOP)/synth/synth.v
top-place: top-detail-place
top-routed: top-final $(TOP)/final.gds $(TOP)/psc_top_routed.png
top: top-place $(TOP)/psc_top.png top-routed

# The routed top merged with the kit's cell layouts and with the partition's own GDS, which takes
# the place of its abstract as a child cell. The mesh SRAMs have no layout and stay black boxes.
# LEF paths are absolute, since the layout editor reads relative ones from the DEF's folder.
TOP_LEFS = $(abspath $(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(TOP_MACROS),$(LEF_DIR)/$(macro).lef) $(PART_VIEW_LEF))
TOP_CELL_GDS := $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP)/final.gds: $(TOP)/final.odb $(PART)/final.gds flow/common/gds_merge.py
	$(call logged,$(TOP)/logs/gds.log,$(GDS_MERGE_RUN) flow/common/gds_merge.py -rd def_file=$(TOP)/final.def \
	    -rd lef_files='$(TOP_LEFS)' -rd gds_files='$(TOP_CELL_GDS)' -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd block_files=$(abspath $(PART)/final.gds) -rd out_file=$@ -rd allow_empty='fakeram.*')

$(TOP)/psc_top_routed.png: $(TOP)/final.odb flow/psc_top/image.tcl
	$(call logged,$(TOP)/logs/image_routed.log,$(top_layout_settings) IMAGE_DEF=$(TOP)/final.def IMAGE_PNG=$@ IMAGE_RESOLUTION=0.25 $(VIEWER_RUN) flow/psc_top/image.tcl)

$(TOP)/psc_top.png: $(TOP)/3_3_detail.odb flow/psc_top/image.tcl
	$(call logged,$(TOP)/logs/image.log,$(top_layout_settings) IMAGE_DEF=$(TOP)/3_3_detail.def IMAGE_PNG=$@ IMAGE_RESOLUTION=0.25 $(VIEWER_RUN) flow/psc_top/image.tcl)

all: top

# floorplan and scan targets on the placed top, and a bad case that must fail
top_check_env = PLATFORM_DIR=$(PLATFORM_DIR) MACROS='$(TOP_MACROS)' PART_LEF=$(PART_VIEW_LEF) \
    SETTINGS=flow/psc_top/settings.tcl
TOP_CHECK_RUN = $(VIEWER_RUN) scripts/check_top_floorplan.tcl
.PHONY: check-top-floorplan check-top-floorplan-fails
check-top-floorplan: $(TOP)/3_3_detail.odb scripts/check_top_floorplan.tcl
	@mkdir -p $(TOP)/logs
	@$(top_check_env) CHECK_DEF=$(TOP)/3_3_detail.def $(TOP_CHECK_RUN) > $(TOP)/logs/check_top_floorplan.log 2>&1; \
	    status=$$?; grep "^PASS\|^FAIL" $(TOP)/logs/check_top_floorplan.log; \
	    grep -q "^top floorplan check: 0 failures" $(TOP)/logs/check_top_floorplan.log && [ $$status -eq 0 ] || \
	    { tail -5 $(TOP)/logs/check_top_floorplan.log; echo "the top floorplan check failed"; exit 1; }

check-top-floorplan-fails: $(PART_VIEW_LEF) scripts/check_top_floorplan.tcl tests/cases/psc_top_floorplan_bad.def
	@mkdir -p $(TOP)/logs
	@if $(top_check_env) CHECK_DEF=tests/cases/psc_top_floorplan_bad.def $(TOP_CHECK_RUN) \
	    > $(TOP)/logs/check_top_floorplan_bad.log 2>&1; then \
	    echo "the top floorplan check passed a bad floorplan"; exit 1; fi
	@grep -q "^top floorplan check: [1-9][0-9]* failures" $(TOP)/logs/check_top_floorplan_bad.log || \
	    { tail -5 $(TOP)/logs/check_top_floorplan_bad.log; echo "the top floorplan check did not run to its end on the bad case"; exit 1; }
	@grep "^FAIL" $(TOP)/logs/check_top_floorplan_bad.log
	@echo "the top floorplan check rejects the bad case, as it must"

# the early sign-off runs of both speed grades on the synthesized netlist, each in a folder of its own
.PHONY: top-early top-early-1250
top-early: $(TOP)/synth/synth.v
	signoff run signoff/psc_top.toml -j $(THREADS) --early $(TOP)/synth/synth.v --out $(BUILD)/signoff/early_psc_top

top-early-1250: $(TOP)/synth/synth.v
	signoff run signoff/psc_top_1250.toml -j $(THREADS) --early $(TOP)/synth/synth.v --out $(BUILD)/signoff/early_psc_top_1250

.PHONY: top-ci
top-ci: top-early top-early-1250 check-top-floorplan check-top-floorplan-fails

# the small picture in the README, from the routed top
.PHONY: readme-picture
readme-picture: $(TOP)/final.odb flow/psc_top/image.tcl
	$(call logged,$(TOP)/logs/readme_picture.log,$(top_layout_settings) IMAGE_DEF=$(TOP)/final.def IMAGE_PNG=$(abspath doc/psc_top.png) IMAGE_RESOLUTION=0.25 $(VIEWER_RUN) flow/psc_top/image.tcl)
