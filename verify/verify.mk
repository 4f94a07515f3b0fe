# Netlist simulations of the outputs after reset, the power cycle of the switched domain and the memory test

ifeq ($(filter %tools/tools.mk,$(MAKEFILE_LIST)),)
include tools/tools.mk
endif

.PHONY: verify verify-reset-x verify-power-cycle verify-mbist FORCE

PDK_ROOT ?= /opt/pdk
VERIFY_TIMEOUT ?= 3600

# The netlist of any stage can be given. A layout stage's database beside its netlist gives the supply of
# every cell, and the synthesized netlist gets the membership that the floorplan will give it.
VERIFY_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
VERIFY_STAGE := $(notdir $(patsubst %/,%,$(dir $(VERIFY_NETLIST))))
VERIFY_DB := $(if $(filter synth,$(VERIFY_STAGE)),,$(basename $(VERIFY_NETLIST)).odb)
VERIFY_SOURCE := $(if $(VERIFY_DB),$(VERIFY_DB),$(VERIFY_NETLIST))
VERIFY_DIR := build/verify/$(LEVEL)/$(VERIFY_STAGE)

# Kit models and the drivers of the top-level testbench
VERIFY_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
VERIFY_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
VERIFY_MODELS := $(VERIFY_CELLS)/sg13g2_udp.v $(VERIFY_CELLS)/sg13g2_stdcell.v \
                 $(VERIFY_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(VERIFY_SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 $(VERIFY_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(VERIFY_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
VERIFY_DRIVERS := tb/tb_pkg.sv tb/axi_lite_master.sv tb/tap_driver.sv tb/echo_source.sv tb/image_sink.sv

# Bad inputs that each bench must fail on, and the cell that the memory test must flag
VERIFY_FAULTS_reset_x := reset_tied_off scan_out_ungated
VERIFY_FAULTS_power_cycle := clamp_bypassed status_clamp_bypassed
VERIFY_FAULT_FILE = tests/cases/netlist_faults/$(1).txt
VERIFY_STUCK := +stuck_macro=3 +stuck_address=77 +stuck_bit=5 +stuck_value=0

# Supply of every instance
$(VERIFY_DIR)/supplies.txt: $(VERIFY_SOURCE) verify/power_domains.tcl flow/domains.tcl flow/settings.tcl
	@mkdir -p $(@D)
	DOMAIN_LIST=$@ DOMAIN_DB=$(VERIFY_DB) DOMAIN_NETLIST=$(VERIFY_NETLIST) THREADS=$(THREADS) \
	    $(PNR_CMD) verify/power_domains.tcl > $(@D)/supplies.log 2>&1 || { tail -20 $(@D)/supplies.log; exit 1; }

# Netlists with a fault, and the generated parts of the benches for each netlist
verify_netlist = $(if $(filter netlist,$(1)),$(VERIFY_NETLIST),$(VERIFY_DIR)/$(1)/netlist.v)

$(VERIFY_DIR)/%/netlist.v: tests/cases/netlist_faults/%.txt $(VERIFY_NETLIST) verify/netlist_fault.py verify/netlist.py
	@mkdir -p $(@D)
	python3 verify/netlist_fault.py $< $(VERIFY_NETLIST) $@

$(VERIFY_DIR)/%/supply.svh: $(VERIFY_DIR)/supplies.txt verify/make_bench.py verify/netlist.py
	python3 verify/make_bench.py --netlist $(call verify_netlist,$*) --domains $< --models $(VERIFY_MODELS) --out $(@D)

$(foreach fault,$(VERIFY_FAULTS_reset_x) $(VERIFY_FAULTS_power_cycle),$(eval $(VERIFY_DIR)/$(fault)/supply.svh: $(VERIFY_DIR)/$(fault)/netlist.v))
$(VERIFY_DIR)/netlist/supply.svh: $(VERIFY_NETLIST)

# Runs. A run passes when its bench passes, and a run on a fault when its bench fails with the message
# that the fault file expects. Every run is made again each time, and a failed one does not stop the rest.
# $(1) run, $(2) bench, $(3) netlist (netlist or a fault), $(4) plusargs
define verify_run
VERIFY_RUNS += $(VERIFY_DIR)/$(1)/result

$(VERIFY_DIR)/$(1)/result: $(VERIFY_DIR)/$(3)/supply.svh verify/$(2).sv verify/harness.svh $(VERIFY_DRIVERS) FORCE
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@printf '%s\n' $(VERIFY_MODELS) $(VERIFY_DRIVERS) $(call verify_netlist,$(3)) verify/$(2).sv \
	    +incdir+verify +incdir+$(VERIFY_DIR)/$(3) > $$(@D)/files.f
	@echo "== $(VERIFY_STAGE) $(1)"
	@expect="$(if $(filter netlist,$(3)),,$$$$(sed -n 's/^expect //p' $(call VERIFY_FAULT_FILE,$(3))))"; \
	start=$$$$(date +%s); \
	timeout $(VERIFY_TIMEOUT) $(subst {top},$(2),$(subst {files},$$(@D)/files.f,$(SIM_NETLIST_CMD))) \
	    +cases=tests/cases $(4) > $$(@D)/run.log 2>&1; \
	status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	if [ -z "$$$$expect" ]; then \
	    if [ $$$$status -eq 0 ] && grep -q '^BENCH PASS' $$(@D)/run.log; then \
	        verdict="PASS ($$$$seconds s): $$$$(sed -n 's/^RESULT: //p' $$(@D)/run.log | paste -sd '|' | sed 's/|/; /g')"; \
	    else \
	        verdict="FAIL exit $$$$status ($$$$seconds s): $$$$(grep -m1 -E 'ERROR|FATAL|rror' $$(@D)/run.log)"; \
	    fi; \
	elif [ $$$$status -ne 0 ] && grep -Eq "^ERROR.*$$$$expect" $$(@D)/run.log; then \
	    verdict="PASS, failed as expected ($$$$seconds s): $$$$(grep -m1 -E "^ERROR.*$$$$expect" $$(@D)/run.log)"; \
	else \
	    verdict="FAIL, expected a failure on '$$$$expect' (exit $$$$status, $$$$seconds s): $$$$(grep -m1 -E 'ERROR|FATAL|PASS' $$(@D)/run.log)"; \
	fi; \
	echo "$(VERIFY_STAGE) $(1) $$$$verdict" | tee $$@
endef

$(eval $(call verify_run,reset_x,reset_x_tb,netlist,))
$(foreach fault,$(VERIFY_FAULTS_reset_x),$(eval $(call verify_run,reset_x.$(fault),reset_x_tb,$(fault),)))
$(eval $(call verify_run,power_cycle,power_cycle_tb,netlist,))
$(foreach fault,$(VERIFY_FAULTS_power_cycle),$(eval $(call verify_run,power_cycle.$(fault),power_cycle_tb,$(fault),)))
$(eval $(call verify_run,mbist,mbist_tb,netlist,))
$(eval $(call verify_run,mbist.stuck_cell,mbist_tb,netlist,$(VERIFY_STUCK)))

verify_report = @cat $(1); passed=$$(cat $(1) | grep -cE '^[^ ]+ [^ ]+ PASS'); \
    echo "$$passed of $(words $(1)) runs passed"; test $$passed -eq $(words $(1))

verify-reset-x: $(filter $(VERIFY_DIR)/reset_x%,$(VERIFY_RUNS))
	$(call verify_report,$^)

verify-power-cycle: $(filter $(VERIFY_DIR)/power_cycle%,$(VERIFY_RUNS))
	$(call verify_report,$^)

verify-mbist: $(filter $(VERIFY_DIR)/mbist%,$(VERIFY_RUNS))
	$(call verify_report,$^)

# The capture simulation needs the chains, so it runs on a netlist of placement or later.
ifeq ($(VERIFY_STAGE),synth)
VERIFY_CAPTURE = echo "capture simulation not run: the synthesized netlist has no scan chains"; false
else
VERIFY_CAPTURE = $(MAKE) --no-print-directory verify-capture CAPTURE_NETLIST=$(VERIFY_NETLIST) CAPTURE_STAGE=$(VERIFY_STAGE)
endif

verify: $(VERIFY_RUNS)
	@echo "== netlist simulations of $(VERIFY_NETLIST)"
	@status=0; \
	echo "== $(VERIFY_STAGE) capture"; \
	$(VERIFY_CAPTURE) || status=1; \
	cat $^; passed=$$(cat $^ | grep -cE '^[^ ]+ [^ ]+ PASS'); \
	echo "$$passed of $(words $^) runs passed"; \
	test $$passed -eq $(words $^) || status=1; \
	exit $$status

FORCE:
