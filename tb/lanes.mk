# Top-level testbench on the four-lane build

ifeq ($(filter %tools/tools.mk,$(MAKEFILE_LIST)),)
include tools/tools.mk
endif

.PHONY: bench-lanes4

PDK_ROOT ?= /opt/pdk
THREADS ?= 4
LANES4_BUILD := build/lanes4/bench

# The bench sets no parameter of the design, so the top is compiled from a copy of
# rtl/sas_former.sv whose LANES default is 4. Files and runs are those of design.json.
LANES4_TOP := $(LANES4_BUILD)/sas_former.sv
LANES4_RTL = $(filter-out rtl/sas_former.sv,$(sort $(wildcard rtl/*.sv))) $(LANES4_TOP)
LANES4_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
LANES4_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
# The SRAM models are the bench's own, as in sign-off, because one run holds a stuck cell in them.
LANES4_MODELS := $(LANES4_CELLS)/sg13g2_udp.v $(LANES4_CELLS)/sg13g2_stdcell.v \
                 tb/models/sram_1p_512x64_model.sv tb/models/sram_2p_256x32_model.sv
LANES4_OPT ?= -O1
LANES4_FLAGS := --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL \
                --x-initial unique --x-assign unique \
                --MAKEFLAGS "OPT_FAST=$(LANES4_OPT) OPT_SLOW=$(LANES4_OPT) OPT_GLOBAL=$(LANES4_OPT)"
# Every run gets the core clock's period last, as in sign-off.
LANES4_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# A run passes when its last line, the simulator's own report aside, is BENCH PASS and no line
# reports a failure. Every run is made, and the last line counts them.
bench-lanes4:
	@rm -rf $(LANES4_BUILD)
	@mkdir -p $(LANES4_BUILD)/runs
	sed 's/parameter int LANES = 2$$/parameter int LANES = 4/' rtl/sas_former.sv > $(LANES4_TOP)
	@grep -q 'parameter int LANES = 4$$' $(LANES4_TOP) || { echo "LANES default not found in rtl/sas_former.sv"; exit 1; }
	$(VERILATOR) $(LANES4_FLAGS) --top-module sas_former_tb -Mdir $(LANES4_BUILD)/obj -o bench \
	    $(LANES4_MODELS) $(LANES4_RTL) $(LANES4_BENCH) > $(LANES4_BUILD)/build.log 2>&1 \
	    || { grep -m5 '%Error' $(LANES4_BUILD)/build.log; exit 1; }
	@passed=0; failed=0; \
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(LANES4_BUILD)/runs.txt; \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	    log="$(LANES4_BUILD)/runs/$$name.log"; \
	    $(LANES4_BUILD)/obj/bench $$plusargs +period_ns=$(LANES4_PERIOD) > "$$log" 2>&1 < /dev/null; \
	    status=$$?; \
	    last=$$(grep -v '^- ' "$$log" | grep -v '^\s*$$' | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -Eq 'BENCH FAIL|%Error|Assertion failed' "$$log"; then \
	        passed=$$((passed + 1)); echo "PASS $$name"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $$name: $$(grep -m1 -E 'ERROR|BENCH FAIL|%Error' "$$log")"; \
	    fi; \
	    grep '^FIGURE' "$$log" | sed 's/^/    /'; \
	done < $(LANES4_BUILD)/runs.txt; \
	echo "LANES = 4: $$passed runs passed, $$failed failed"; \
	test $$failed -eq 0
