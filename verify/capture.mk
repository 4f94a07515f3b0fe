# Scan capture of a stitched netlist against the synthesized netlist, and of copies with a test fault

ifeq ($(filter %tools/tools.mk,$(MAKEFILE_LIST)),)
include tools/tools.mk
endif

.PHONY: verify-capture

# Any netlist after stitching can be given. Its registers must keep the names of the synthesized netlist,
# which gives the expected response.
CAPTURE_STAGE ?= $(SIGNOFF_STAGE)
CAPTURE_NETLIST ?= $(BUILD)/$(CAPTURE_STAGE)/$(CAPTURE_STAGE).v
CAPTURE_REFERENCE ?= $(BUILD)/synth/$(DESIGN).v
CAPTURE_CHAINS ?= $(BUILD)/place/scan_chains.json
CAPTURE_DIR ?= $(BUILD)/capture_sim/$(CAPTURE_STAGE)
CAPTURE_FAULTS := $(sort $(wildcard tests/cases/capture_faults/*.txt))

# A netlist from outside the build folder is taken as it is, so no stage is built for it.
verify-capture: $(if $(filter $(BUILD)/%,$(CAPTURE_NETLIST)),$(CAPTURE_STAGE))
	python3 verify/capture.py $(CAPTURE_NETLIST) --reference $(CAPTURE_REFERENCE) --chains $(CAPTURE_CHAINS) \
	    --out $(CAPTURE_DIR) --name $(CAPTURE_STAGE) --simulator "$(SIM_NETLIST_CMD)" \
	    $(addprefix --fault ,$(CAPTURE_FAULTS))
