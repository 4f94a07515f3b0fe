# Power of a placed or tree-stage layout under the workload's activity on the stage's own netlist, by which a
# power trial is judged

.PHONY: power-trial

POWER_STAGE ?= place
POWER_DB ?= $(BUILD)/$(POWER_STAGE)/$(POWER_STAGE).odb
POWER_OUT ?= $(BUILD)/power_trial/$(POWER_STAGE)
# The netlist that the stage wrote beside its database, else one written from the database. Placement
# adds scan pins, repair buffers and spares, so the synthesized netlist's activity reaches only about 80%
# of the placed design's pins.
POWER_NETLIST ?= $(firstword $(wildcard $(BUILD)/$(POWER_STAGE)/$(POWER_STAGE).v) $(POWER_OUT)/netlist.v)
POWER_PERIOD_NS ?= $(shell sed -n 's/^set grade_clk_period *//p' constraints/grade_$(GRADE).sdc)
POWER_SCOPE ?= activity_window/sas_former_tb/dut
POWER_MIN_SHARE ?= 95
# Options of the simulator for these runs alone, such as its thread count
POWER_SIM_ARGS ?=
POWER_BENCH := tb/tb_pkg.sv tb/axi_lite_master.sv tb/tap_driver.sv tb/echo_source.sv tb/image_sink.sv tb/sas_former_tb.sv
POWER_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
POWER_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
POWER_MODELS := $(POWER_CELLS)/sg13g2_udp.v $(POWER_CELLS)/sg13g2_stdcell.v \
                $(POWER_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(POWER_SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                $(POWER_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(POWER_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
# $(1) top, $(2) folder of the run
power_sim = $(subst {top},$(1),$(subst {files},$(2)/files.f,$(SIM_NETLIST_CMD))) $(POWER_SIM_ARGS) \
	+test=workload +period_ns=$(POWER_PERIOD_NS) +cases=tests/cases

power-trial: $(POWER_OUT)/accepted.txt
	@cat $<

$(POWER_OUT)/netlist.v: $(POWER_DB) verify/activity_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR_ANALYSIS_CMD) verify/activity_netlist.tcl > $(@D)/netlist.log 2>&1 \
	    || { tail -20 $(@D)/netlist.log; exit 1; }

# Workload run at the level's period. The bench must pass, and its figures give the scatter window, which
# spans 1,024 cycles.
$(POWER_OUT)/workload/window.txt: $(POWER_NETLIST) $(POWER_DB) $(POWER_BENCH) constraints/grade_$(GRADE).sdc
	@test -n "$(POWER_PERIOD_NS)" || { echo "no grade_clk_period in constraints/grade_$(GRADE).sdc"; exit 1; }
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@printf '%s\n' $(POWER_MODELS) $(POWER_NETLIST) $(POWER_BENCH) > $(@D)/files.f
	$(call power_sim,sas_former_tb,$(@D)) > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; exit 1; }
	@grep -q '^BENCH PASS' $(@D)/run.log || { grep -m5 'ERROR\|FAIL' $(@D)/run.log; exit 1; }
	awk -v period=$(POWER_PERIOD_NS) '/^FIGURE scatter_start_ns/ {start = $$3} /^FIGURE scatter_end_ns/ {end = $$3} \
	    END {if (start == "" || end == "" || (end - start - 1024 * period) ^ 2 > 1) exit 1; print start, end, period}' \
	    $(@D)/run.log > $@ || { echo "no scatter window of 1,024 cycles at $(POWER_PERIOD_NS) ns in $(@D)/run.log"; exit 1; }
	@cat $@

# The same run again under verify/activity_window.sv, dumped over the window alone and ended at its close
$(POWER_OUT)/activity/window.vcd.gz: $(POWER_OUT)/workload/window.txt verify/activity_window.sv
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@printf '%s\n' $(POWER_MODELS) $(POWER_NETLIST) $(POWER_BENCH) verify/activity_window.sv > $(@D)/files.f
	read start end period < $<; \
	$(call power_sim,activity_window,$(@D)) +activity_vcd=$(@D)/window.vcd \
	    +activity_from_ns=$$start +activity_to_ns=$$end > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; exit 1; }
	@grep '^ACTIVITY window' $(@D)/run.log || { tail -20 $(@D)/run.log; exit 1; }
	gzip -f $(@D)/window.vcd

$(POWER_OUT)/accepted.txt: $(POWER_OUT)/activity/window.vcd.gz $(POWER_DB) flow/power_trial.tcl $(SDC_FILES)
	@rm -f $@
	POWER_DB=$(POWER_DB) POWER_ACTIVITY=$< POWER_SCOPE=$(POWER_SCOPE) POWER_STAGE=$(POWER_STAGE) POWER_OUT=$(@D) \
	    POWER_MIN_SHARE=$(POWER_MIN_SHARE) SDC=$(SDC) THREADS=$(THREADS) \
	    $(PNR_ANALYSIS_CMD) flow/power_trial.tcl > $(@D)/power_trial.log 2>&1 \
	    || { grep -h '^TRIAL\|rror' $(@D)/power.log $(@D)/power_trial.log; exit 1; }
	grep '^PINS\|^ANNOTATED\|^SHARE\|^PERIOD\|^FIGURE\|^TRIAL' $(@D)/power.log > $@
