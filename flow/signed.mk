# The top that the project's checks and the hand-off take, with the sources that it was built
# from. A change of metal alone on the final top is signed off by pointing SIGNED_TOP at the metal
# stage's folder, with SIGNED_CHANGES at its change list and SIGNED_MASKS at its mask comparison.
SIGNED_TOP ?= $(TOP)
SIGNED_ID ?= 50534305
SIGNED_CHANGES ?=
SIGNED_MASKS ?=
signed_top_routed = $(if $(filter $(TOP),$(SIGNED_TOP)),top-routed,metal-layout)
signed_layout_settings = $(patsubst BUILD_DIR=%,BUILD_DIR=$(SIGNED_TOP),$(top_layout_settings))

# the change list's spare flip-flops, and its spares with the unit of each as NAME=UNIT
# $(call metal_spare_flops,CHANGE LIST)
metal_spare_flops = python3 -c 'import json, re, sys; \
    spares = json.load(open(sys.argv[1]))["spares"]; \
    print(" ".join(sorted(spare["instance"] for spare in spares if re.fullmatch(r"spare_c[0-9]+_flop", spare["instance"]))))' $(1)
metal_spare_units = $(shell python3 -c 'import json, sys; \
    print(" ".join(spare["instance"] + "=" + spare["unit"] for spare in json.load(open(sys.argv[1]))["spares"]))' $(1))
