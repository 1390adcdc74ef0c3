# synthesis
SYNTHESIS := gatesyn
SYNTHESIS_RUN = $(SYNTHESIS) tools/synth.tcl
SYNTHESIS_REFERENCE = $(SYNTHESIS) ref --threads $(THREADS)

# layout, and the open layout viewer for pictures
LAYOUT := laypnr
LAYOUT_RUN = LAYOUT_EXTENSIONS=tools/layout.tcl $(LAYOUT) -exit
VIEWER := openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -threads $(THREADS) -exit

# the open timer, which reads the hand-off constraints as chip integration would
TIMER := sta
TIMER_RUN = $(TIMER) -no_splash -no_init -threads $(THREADS) -exit

# parasitics of the hand-off set, in the open layout tool's extractor, whose SPEF is the one that
# sign-off reads; the router's own extraction gives about 7.5% more wire capacitance
EXTRACTION_RUN = $(VIEWER) -no_init -threads $(THREADS) -exit

# merge of the routed layout with the cell layouts, in the open layout editor
GDS_MERGE := klayout
GDS_MERGE_RUN = $(GDS_MERGE) -zz -r

# equivalence
EQUIVALENCE := eqcheck
EQUIVALENCE_RUN = $(EQUIVALENCE) --config

# simulation in four states, with the testbench's plusargs after the command
# $(call simulation_command,TOP,FILE LIST,DEFINES)
SIMULATOR := poppy
SIMULATION_RUN = $(SIMULATOR) sim --threads $(THREADS) --build-threads $(THREADS) --seed 1 --timescale 1ns/1ps
simulation_command = $(SIMULATION_RUN) --top $(1) $(foreach define,$(3),+define+$(define)) -f $(2)

# a netlist with the kit's cell models, whose timing checks are left out
gate_simulation_command = $(call simulation_command,$(1),$(2),$(3)) -nospecify

# versions, which count in the stage hashes
TOOL_VERSIONS = $(shell $(SYNTHESIS) --version; $(LAYOUT) --version; $(EQUIVALENCE) --version)

# equivalence job of a netlist after scan insertion: scan_en held low, scan_out off both sides
# $(call equivalence_job,FOLDER,TOP,LIBERTY FILES)
define equivalence_job
{ echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(3),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: 1800"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'equivalence.log'"; } > $(1)/job.yaml
endef
