# Scan shift through every chain of a stitched netlist, and through copies with a broken chain

ifeq ($(filter %tools/tools.mk,$(MAKEFILE_LIST)),)
include tools/tools.mk
endif

.PHONY: scan-sim

# The chains are stitched at placement, and later stages keep them, so any later netlist can be given.
SCAN_STAGE ?= place
SCAN_NETLIST ?= $(BUILD)/$(SCAN_STAGE)/$(SCAN_STAGE).v
SCAN_CHAINS ?= $(BUILD)/place/scan_chains.json
SCAN_FAULTS := $(sort $(wildcard tests/cases/scan_faults/*.txt))

scan-sim: $(SCAN_STAGE)
	python3 verify/scan_shift.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(BUILD)/scan_sim/$(SCAN_STAGE) \
	    --simulator "$(SIM_NETLIST_CMD)" $(addprefix --fault ,$(SCAN_FAULTS))
