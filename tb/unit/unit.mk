# Unit benches in the simulator, one build folder a run under build/unit

ifeq ($(filter %tools/tools.mk,$(MAKEFILE_LIST)),)
include tools/tools.mk
endif

.PHONY: unit FORCE

PDK_ROOT ?= /opt/pdk
UNIT_BUILD := build/unit
UNIT_JOBS ?= 2
# Seconds a run may take, since not every bench has a watchdog
UNIT_TIMEOUT ?= 600

# Sources. Every bench sees all of the RTL and the kit models, and elaborates only what its top uses.
UNIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
UNIT_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_MODELS := $(UNIT_CELLS)/sg13g2_udp.v $(UNIT_CELLS)/sg13g2_stdcell.v \
               $(UNIT_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(UNIT_SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
               $(UNIT_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(UNIT_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
UNIT_RTL = $(sort $(wildcard rtl/*.sv))
UNIT_FLAGS := --binary --timing -j $(UNIT_JOBS) -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL

# Models are compiled without optimization. The larger benches spend minutes in the C++ compiler at
# the default level, and every run takes about a second.
UNIT_OPT ?= -O0
UNIT_FLAGS += --MAKEFLAGS "OPT_FAST=$(UNIT_OPT) OPT_SLOW=$(UNIT_OPT) OPT_GLOBAL=$(UNIT_OPT)"

# Runs. A run is a bench, or a bench and a variant after a slash.
UNIT_BENCHES := $(patsubst tb/unit/%.sv,%,$(sort $(wildcard tb/unit/*_tb.sv)))
UNIT_RUNS := $(filter-out gridder_tb,$(UNIT_BENCHES)) gridder_tb/lanes4 gridder_tb/lanes2
unit_bench = $(firstword $(subst /, ,$(1)))

# Options of a run and set-up of a bench
gridder_tb/lanes4_options = -GLANES=4
gridder_tb/lanes2_options = -GLANES=2
fft_engine_tb_setup = python3 tb/unit/fft_vectors.py $(@D)/vectors > $(@D)/setup.log 2>&1
fft_engine_tb_plusargs = +vectors=$(@D)/vectors

unit: $(foreach run,$(UNIT_RUNS),$(UNIT_BUILD)/$(run)/result)
	@echo "== unit benches"
	@cat $^
	@passed=$$(grep -l '^[^ ]* PASS ' $^ | wc -l); \
	echo "$$passed of $(words $^) runs passed"; \
	test $$passed -eq $(words $^)

# A run passes when its bench exits 0 and prints its pass line, either "BENCH PASS" or "PASS <bench>".
# A failing run records its first error and the next run goes on, so that every bench is reported.
$(UNIT_BUILD)/%/result: FORCE
	@rm -rf $(@D)/obj $(@D)/*.log $@
	@mkdir -p $(@D)
	@echo "== $*"
	@bench=$(call unit_bench,$*); \
	start=$$(date +%s); \
	if ! $(VERILATOR) $(UNIT_FLAGS) --top-module $$bench $($*_options) -Mdir $(@D)/obj -o $$bench \
	        tb/unit/$$bench.sv $(UNIT_RTL) $(UNIT_MODELS) > $(@D)/build.log 2>&1; then \
	    verdict="FAIL build: $$(grep -m1 '%Error' $(@D)/build.log)"; \
	elif ! $(if $($(call unit_bench,$*)_setup),$($(call unit_bench,$*)_setup),true); then \
	    verdict="FAIL set-up: $$(tail -1 $(@D)/setup.log)"; \
	else \
	    built=$$(date +%s); \
	    timeout $(UNIT_TIMEOUT) $(@D)/obj/$$bench $($(call unit_bench,$*)_plusargs) > $(@D)/run.log 2>&1; \
	    status=$$?; \
	    finished=$$(date +%s); \
	    times="build $$((built - start)) s, run $$((finished - built)) s"; \
	    if [ $$status -eq 0 ] && grep -Eq "^(BENCH PASS|PASS $$bench)([ :]|$$)" $(@D)/run.log; then \
	        verdict="PASS ($$times)"; \
	    else \
	        verdict="FAIL exit $$status ($$times): $$(grep -m1 -E '%Error|FAIL' $(@D)/run.log)"; \
	    fi; \
	fi; \
	echo "$* $$verdict" | tee $@

FORCE:
