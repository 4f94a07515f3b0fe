# ECO 1: patched copies of the RTL and the bench, their synthesis and their bench in sign-off

.PHONY: eco-rtl eco-synth eco-bench eco-unit

ECO_BUILD := build/sas_former_eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_NETLIST := $(ECO_BUILD)/synth/$(DESIGN).v
ECO_CONFIG := signoff/sas_former_eco1.toml

# Patches. The bench patch is optional until it is written, and a missing one leaves the bench as it is.
# A hunk that needs fuzz, is already applied or finds no file fails the copy.
ECO_RTL_PATCH := eco/eco1_rtl.patch
ECO_TB_PATCH := eco/eco1_tb.patch
ECO_PATCH := patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=-

# Copied sources: the RTL, the bench files of design.json and the bench's SRAM models for the netlist runs
ECO_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ECO_MODELS = $(sort $(wildcard tb/models/*.sv))
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
# The unit bench of cfg_regs, which the bench patch brings to the new ID and the clear of DROP_COUNT
ECO_UNIT_BENCH := tb/unit/cfg_regs_tb.sv

# Patched copies
eco-rtl: $(ECO_SRC)/sources.sha

$(ECO_SRC)/inputs.sha: FORCE
	$(call stamp,$(RTL) $(ECO_BENCH) $(ECO_MODELS) $(ECO_UNIT_BENCH) $(ECO_RTL_PATCH) $(wildcard $(ECO_TB_PATCH)),$(ECO_PATCH))

# The copies are patched in a folder of their own and take the place of the last ones only when every
# hunk applied, so that a failed patch leaves no copy for sign-off to read.
$(ECO_SRC)/sources.sha: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $@ $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp --parents $(RTL) $(ECO_BENCH) $(ECO_MODELS) $(ECO_UNIT_BENCH) $(ECO_SRC).new/
	$(ECO_PATCH) -d $(ECO_SRC).new < $(ECO_RTL_PATCH)
	$(if $(wildcard $(ECO_TB_PATCH)),$(ECO_PATCH) -d $(ECO_SRC).new < $(ECO_TB_PATCH),@echo "$(ECO_TB_PATCH) not found: the bench copy is unchanged")
	mv $(ECO_SRC).new/* $(ECO_SRC)/
	rmdir $(ECO_SRC).new
	cd $(ECO_SRC) && find . -type f ! -name '*.sha*' | sort | xargs sha256sum > $(@F).new
	mv $@.new $@

# Synthesis of the patched RTL, by the Makefile's recipe with the copies in place of rtl/
eco-synth: $(ECO_NETLIST)

$(ECO_BUILD)/synth/inputs.sha: $(ECO_SRC)/sources.sha FORCE
	$(call stamp,$(ECO_RTL) $(SDC_FILES) tools/synth.tcl,$(SYNTH_STAMP))

$(ECO_NETLIST): $(ECO_BUILD)/synth/inputs.sha
	$(call synthesize,$(ECO_RTL))

# Bench of the patched copies in sign-off
eco-bench: $(ECO_SRC)/sources.sha
	signoff run $(ECO_CONFIG) --only design,bench --out build/signoff/eco1_bench

# Unit bench of cfg_regs, patched, on the patched RTL, as tb/unit/unit.mk runs a unit bench
ECO_UNIT_DIR := $(ECO_BUILD)/unit/cfg_regs_tb

eco-unit: $(ECO_SRC)/sources.sha
	@rm -rf $(ECO_UNIT_DIR)/obj $(ECO_UNIT_DIR)/*.log $(ECO_UNIT_DIR)/result
	@mkdir -p $(ECO_UNIT_DIR)
	@if ! $(VERILATOR) $(UNIT_FLAGS) --top-module cfg_regs_tb -Mdir $(ECO_UNIT_DIR)/obj -o cfg_regs_tb \
	        $(ECO_SRC)/$(ECO_UNIT_BENCH) $(ECO_RTL) $(UNIT_MODELS) > $(ECO_UNIT_DIR)/build.log 2>&1; then \
	    verdict="FAIL build: $$(grep -m1 '%Error' $(ECO_UNIT_DIR)/build.log)"; \
	else \
	    timeout $(UNIT_TIMEOUT) $(ECO_UNIT_DIR)/obj/cfg_regs_tb > $(ECO_UNIT_DIR)/run.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -Eq '^PASS cfg_regs_tb([ :]|$$)' $(ECO_UNIT_DIR)/run.log; then \
	        verdict=PASS; \
	    else \
	        verdict="FAIL exit $$status: $$(grep -m1 -E '%Error|FAIL' $(ECO_UNIT_DIR)/run.log)"; \
	    fi; \
	fi; \
	echo "cfg_regs_tb on ECO 1's copies: $$verdict" | tee $(ECO_UNIT_DIR)/result; \
	test "$$verdict" = PASS

# Sign-off of ECO 1, the floorplan check of its DEF, the netlist simulations of its netlist and the unit
# bench of cfg_regs on the patched copies. Each runs, whatever the others give. The netlist benches take
# the patched drivers, which expect the new ID, and the capture simulation takes the patched synthesis as
# its reference.
.PHONY: eco1 eco-signoff
eco1: eco-layout

eco-signoff: eco-layout eco-views eco-synth
	@status=0; \
	signoff run $(ECO_CONFIG) || status=1; \
	python3 flow/check_floorplan.py --stage final --eco --def $(ECO_BUILD)/final/final.def --tree-def $(BUILD)/tree/tree.def \
	    || status=1; \
	$(MAKE) --no-print-directory verify VERIFY_NETLIST=$(ECO_BUILD)/final/final.v VERIFY_STAGE=eco1 \
	    VERIFY_DIR=build/verify/eco1 VERIFY_DRIVERS="$(addprefix $(ECO_SRC)/,$(VERIFY_DRIVERS))" \
	    CAPTURE_REFERENCE=$(ECO_NETLIST) || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_STAGE=eco1 SCAN_NETLIST=$(ECO_BUILD)/final/final.v || status=1; \
	$(MAKE) --no-print-directory eco-unit || status=1; \
	exit $$status
