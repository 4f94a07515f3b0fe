# Build of sas_former from RTL to the placed design, and its checks

DESIGN := sas_former
# Level: the 115 MHz part (sas_former), its 125 MHz grade (sas_former_125mhz) or the 115 MHz part in a 3:1
# outline (sas_former_3to1), built from the same RTL, each in a folder of its own
LEVEL ?= sas_former
BUILD := build/$(LEVEL)
THREADS ?= 4
# Parameters of the top for trial builds, such as LANES=2; sign-off takes the RTL's defaults.
PARAMS ?=

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan pdn place early eq ci signoff clean FORCE

all: place

include tools/tools.mk

# Kit
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK_MACRO := RM_IHPSG13_1P_512x64_c2_bm_bist
PING_MACRO := RM_IHPSG13_2P_256x32_c2_bm_bist
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(SRAM_DIR)/lef/$(BANK_MACRO).lef $(SRAM_DIR)/lef/$(PING_MACRO).lef
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(SRAM_DIR)/lib/$(BANK_MACRO)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(PING_MACRO)_slow_1p08V_125C.lib
export FLOW_HOME PDK_ROOT PLATFORM_DIR SRAM_DIR

# Grades. The grade names its constraint file (constraints/grade_$(GRADE).sdc), which the constraints
# read through SAS_GRADE, and the layout scripts take the settings of their level through SAS_LEVEL
# (flow/settings.tcl).
GRADE_sas_former := 115mhz
GRADE_sas_former_125mhz := 125mhz
GRADE_sas_former_3to1 := 115mhz
GRADE := $(GRADE_$(LEVEL))
ifeq ($(GRADE),)
$(error LEVEL=$(LEVEL) is neither sas_former, sas_former_125mhz nor sas_former_3to1)
endif
export SAS_GRADE := $(GRADE)
export SAS_LEVEL := $(LEVEL)
CONFIG := signoff/$(LEVEL).toml
VIEWS_COMMIT_DIR_sas_former := views
VIEWS_COMMIT_DIR_sas_former_125mhz := views/125mhz
VIEWS_COMMIT_DIR_sas_former_3to1 := views/3to1
VIEWS_COMMIT_DIR := $(VIEWS_COMMIT_DIR_$(LEVEL))

# Sources
RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/func.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
NETLIST := $(BUILD)/synth/$(DESIGN).v
SYNTH_SDC := constraints/synth.sdc

# Clock gating by synthesis: the kit's gate with a test enable, the fewest and most registers behind one
# gate, and the registers that keep their multiplexers (doc/specification.rst, "Clock gating").
GATE_CELL := sg13g2_slgcp_1
GATE_MIN_BITS := 4
GATE_MAX_BITS := 64
GATE_EXCEPT := u_tap.*

# A content stamp is rewritten only when the hash of its inputs changes. Stages depend on stamps,
# not on the inputs' dates, because the checkout is laid anew while build/ survives.
define stamp
@mkdir -p $(@D)
@{ echo '$(2)'; sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis. One recipe serves both grades: $(1) is the RTL, and the folder is that of the target.
synth: $(NETLIST)

SYNTH_STAMP = $(SYNTH_VERSION) $(PARAMS) $(SLOW_LIBS) $(GATE_CELL) $(GATE_MIN_BITS) $(GATE_MAX_BITS) $(GATE_EXCEPT) $(GRADE)
define synthesize
rm -rf $(@D)/stages
SYNTH_DIR=$(@D) SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(1)" SYNTH_PARAMS="$(PARAMS)" \
SYNTH_RESETS="rst_n tap_trst_n" SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
SYNTH_SDC=$(SYNTH_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_THREADS=$(THREADS) \
SYNTH_GATE_CELL=$(GATE_CELL) SYNTH_GATE_MIN_BITS=$(GATE_MIN_BITS) SYNTH_GATE_MAX_BITS=$(GATE_MAX_BITS) \
SYNTH_GATE_EXCEPT="$(GATE_EXCEPT)" \
$(SYNTH_CMD) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
@cat $(@D)/cell_count.txt
endef

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL) $(SDC_FILES) tools/synth.tcl,$(SYNTH_STAMP))

$(NETLIST): $(BUILD)/synth/inputs.sha
	$(call synthesize,$(RTL))

# Layout stages. Stage STAGE runs flow/SCRIPT.tcl, which reads the database of the stage before it
# (the netlist for the floorplan) and writes $(BUILD)/STAGE/STAGE.odb and .def. Every script sees
# the folders of all stages.
LAYOUT_STAGES := floorplan scan pdn place
LAYOUT_ENV = NETLIST=$(NETLIST) SDC=$(SDC) THREADS=$(THREADS) \
             $(foreach stage,$(LAYOUT_STAGES),$(shell echo $(stage) | tr a-z A-Z)_DIR=$(BUILD)/$(stage))

# $(1) stage, $(2) script, $(3) input
define layout_stage
$(1): $(BUILD)/$(1)/$(1).odb

$(BUILD)/$(1)/inputs.sha: FORCE | $(3)
	$$(call stamp,$(3) flow/$(2).tcl tools/pnr_stage.tcl $(SDC_FILES) $(wildcard flow/*.tcl flow/*.mk),$(PNR_VERSION) $(pnr_checks_$(1)) $(LEVEL) $(GRADE))

$(BUILD)/$(1)/$(1).odb: $(BUILD)/$(1)/inputs.sha
	$(LAYOUT_ENV) $(call pnr_stage,$(1),flow/$(2).tcl,$(BUILD)/$(1)) \
	    > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }
	$(if $(filter $(1),$(CHECKED_STAGES)),$(call floorplan_check,$(1)))
endef

# The floorplan check ends every stage that creates cells, on the stage's DEF and the tree stage's. A stage
# that fails it leaves no database behind, so that the next run starts it again.
CHECKED_STAGES = place tree cts route eco final
define floorplan_check
python3 flow/check_floorplan.py --stage $(1) --def $(BUILD)/$(1)/$(1).def \
	    --tree-def $(BUILD)/$(if $(filter place,$(1)),place/place,tree/tree).def > $(BUILD)/$(1)/floorplan_check.log 2>&1 \
	    || { grep '^FAIL' $(BUILD)/$(1)/floorplan_check.log; rm -f $(BUILD)/$(1)/$(1).odb; exit 1; }
	@tail -1 $(BUILD)/$(1)/floorplan_check.log
endef

# flow/flow.mk adds the stages after placement with layout_stage and names the last one in SIGNOFF_STAGE.
-include flow/flow.mk
include tb/unit/unit.mk
include tb/lanes.mk
include verify/scan.mk
include verify/verify.mk
include verify/capture.mk
include doc/doc.mk
include flow/power.mk
include flow/trial_power.mk
include formal/formal.mk

$(eval $(call layout_stage,floorplan,floorplan,$(NETLIST)))
$(eval $(call layout_stage,scan,scan_swap,$(BUILD)/floorplan/floorplan.odb))
$(eval $(call layout_stage,pdn,pdn,$(BUILD)/scan/scan.odb))
$(eval $(call layout_stage,place,place,$(BUILD)/pdn/pdn.odb))

# Constraints and taps of the placed design
early: place
	signoff run $(CONFIG) --early $(BUILD)/place/place.def

# Equivalence of the placed netlist with the RTL
eq: place
	EQ_TOP=$(DESIGN) EQ_RTL="$(RTL)" EQ_PARAMS="$(PARAMS)" EQ_LIBS="$(SLOW_LIBS)" \
	EQ_CLOCKS="clk tap_tck" EQ_CONSTANTS="scan_en=0 test_mode=0" EQ_REMOVE_PORTS="scan_out" THREADS=$(THREADS) \
	$(EQUIV_CMD) $(BUILD)/eq $(BUILD)/place/place.v $(BUILD)/synth/stages

# The floorplan check on copies of the placed and tree DEFs, each with one fault of tests/cases/def_faults/ that
# it must report. The target sits here rather than in flow/flow.mk, whose changes start every layout stage again.
# The 3:1 level adds the faults of its own outline, ping buffers and taps.
.PHONY: check-floorplan-faults
FAULTS_DEF ?= $(BUILD)/place/place.def
FAULTS_TREE_DEF ?= $(BUILD)/tree/tree.def
FAULTS_OUT ?= $(BUILD)/floorplan_faults
FAULTS_sas_former := $(sort $(wildcard tests/cases/def_faults/*.txt))
FAULTS_sas_former_125mhz := $(FAULTS_sas_former)
FAULTS_sas_former_3to1 := $(sort $(wildcard tests/cases/def_faults_3to1/*.txt)) $(FAULTS_sas_former)
check-floorplan-faults: $(BUILD)/place/place.odb $(BUILD)/tree/tree.odb
	python3 flow/floorplan_faults.py --def $(FAULTS_DEF) --tree-def $(FAULTS_TREE_DEF) \
	    --out $(FAULTS_OUT) $(FAULTS_$(LEVEL))

# Checks of every landing. Each check runs even after another failed, and the last line counts them.
# The checks of the placed design count as failed when placement fails, and those that read the tree DEF
# when the tree stage fails.
ci:
	@passed=0; failed=0; \
	run() { echo "== $$*"; if "$$@"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$*"; return 1; fi; }; \
	run signoff run signoff/sas_former.toml --only lock,design,bench,mutants,coverage; \
	run $(MAKE) --no-print-directory unit-cfg-regs; \
	run $(MAKE) --no-print-directory unit-echo-rx; \
	run $(MAKE) --no-print-directory bench-echo-isolation; \
	run $(MAKE) --no-print-directory bench-mbist-crossing; \
	run $(MAKE) --no-print-directory proofs; \
	run signoff run signoff/sas_former_125mhz.toml --only lock,design,bench --out build/signoff/grade125_ci; \
	if run $(MAKE) --no-print-directory LEVEL=sas_former place; then \
	    run $(MAKE) --no-print-directory LEVEL=sas_former base-digests-check; \
	    run $(MAKE) --no-print-directory LEVEL=sas_former early; \
	    run $(MAKE) --no-print-directory LEVEL=sas_former eq; \
	    if run $(MAKE) --no-print-directory LEVEL=sas_former tree; then \
	        run python3 flow/check_floorplan.py; \
	        run $(MAKE) --no-print-directory LEVEL=sas_former check-floorplan-faults; \
	    else \
	        failed=$$((failed + 2)); \
	    fi; \
	else \
	    failed=$$((failed + 6)); \
	fi; \
	if run $(MAKE) --no-print-directory LEVEL=sas_former_125mhz place; then \
	    run $(MAKE) --no-print-directory LEVEL=sas_former_125mhz early; \
	else \
	    failed=$$((failed + 1)); \
	fi; \
	run signoff run signoff/sas_former_3to1.toml --only lock,design --out build/signoff/outline3_ci; \
	if run $(MAKE) --no-print-directory LEVEL=sas_former_3to1 place; then \
	    run $(MAKE) --no-print-directory LEVEL=sas_former_3to1 early; \
	    if run $(MAKE) --no-print-directory LEVEL=sas_former_3to1 tree; then \
	        run env SAS_LEVEL=sas_former_3to1 python3 flow/check_floorplan.py; \
	        run $(MAKE) --no-print-directory LEVEL=sas_former_3to1 check-floorplan-faults; \
	    else \
	        failed=$$((failed + 2)); \
	    fi; \
	else \
	    failed=$$((failed + 4)); \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The 115 MHz base's synthesized netlist and placed DEF against their digests, so that a change to a shared
# file that moves the base shows before layout. base-digests writes them at THREADS=4, as CI builds, and they
# are written again only for a change of the base's inputs made on purpose (tests/cases/README.rst). They
# guard synthesis and placement only; the released layouts have digests of their own (LAYOUT_DIGESTS).
BASE_DIGESTS := tests/cases/base_digests.txt
.PHONY: base-digests base-digests-check
BASE_DIGESTS_BUILD = @test "$(LEVEL) $(THREADS)" = "sas_former 4" \
	|| { echo "base digests hold for LEVEL=sas_former THREADS=4, not $(LEVEL) $(THREADS)"; exit 1; }

base-digests: $(NETLIST) $(BUILD)/place/place.odb
	$(BASE_DIGESTS_BUILD)
	cd $(BUILD) && md5sum synth/$(DESIGN).v place/place.def > $(CURDIR)/$(BASE_DIGESTS)

base-digests-check: $(NETLIST) $(BUILD)/place/place.odb
	$(BASE_DIGESTS_BUILD)
	cd $(BUILD) && md5sum -c $(CURDIR)/$(BASE_DIGESTS)

# Sign-off of a level's finished layout, the floorplan check on its DEF, and the netlist simulations and
# chain flush of its netlist. Each runs, whatever the others give. Timing repair after the tree can
# restructure logic beside the isolation clamps, so the check of switched drivers runs on the final DEF too.
SIGNOFF_STAGE ?= final
.PHONY: signoff-level
signoff-level: $(SIGNOFF_STAGE) views
	@status=0; \
	signoff run $(CONFIG) || status=1; \
	python3 flow/check_floorplan.py --stage $(SIGNOFF_STAGE) --def $(BUILD)/$(SIGNOFF_STAGE)/$(SIGNOFF_STAGE).def \
	    --tree-def $(BUILD)/tree/tree.def \
	    || status=1; \
	$(MAKE) --no-print-directory verify VERIFY_NETLIST=$(BUILD)/$(SIGNOFF_STAGE)/$(SIGNOFF_STAGE).v || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_STAGE=$(SIGNOFF_STAGE) || status=1; \
	$(MAKE) --no-print-directory layout-digests-check || status=1; \
	exit $$status

# Digests of the released layouts: the MD5 sums of each level's final DEF and GDS from the release build
# (THREADS=4, as CI builds), written by layout-digests at release and committed. The check fails where a
# rebuilt layout differs from them, or where the file holds no digests of the level, so that a later change
# to a routing or repair stage cannot move a released layout unseen. CI's base digests guard synthesis and
# placement only.
LAYOUT_DIGESTS ?= views/layout_digests.txt
LAYOUT_FILES = $(LEVEL)/$(SIGNOFF_STAGE)/$(SIGNOFF_STAGE).def $(LEVEL)/$(SIGNOFF_STAGE)/$(SIGNOFF_STAGE).gds
.PHONY: layout-digests layout-digests-check
layout-digests: $(BUILD)/$(SIGNOFF_STAGE)/$(SIGNOFF_STAGE).gds
	@test "$(THREADS)" = 4 || { echo "the layout digests hold for THREADS=4, not $(THREADS)"; exit 1; }
	{ grep -v ' $(LEVEL)/' $(LAYOUT_DIGESTS) 2>/dev/null || true; cd build && md5sum $(LAYOUT_FILES); } \
	    | sort -k 2 > $(LAYOUT_DIGESTS).new
	mv $(LAYOUT_DIGESTS).new $(LAYOUT_DIGESTS)
	@cat $(LAYOUT_DIGESTS)

layout-digests-check: $(BUILD)/$(SIGNOFF_STAGE)/$(SIGNOFF_STAGE).gds
	@test "$(THREADS)" = 4 || { echo "FAIL layout digests: they hold for THREADS=4, not $(THREADS)"; exit 1; }
	@test -f $(LAYOUT_DIGESTS) || { echo "FAIL layout digests: $(LAYOUT_DIGESTS) not found"; exit 1; }
	@grep ' $(LEVEL)/' $(LAYOUT_DIGESTS) > $(BUILD)/layout_digests.txt || true
	@test "$$(awk '{print $$2}' $(BUILD)/layout_digests.txt)" = "$$(printf '%s\n' $(LAYOUT_FILES) | sort)" \
	    || { echo "FAIL layout digests: $(LAYOUT_DIGESTS) does not give exactly $(LAYOUT_FILES)"; exit 1; }
	@cd build && md5sum --check $(CURDIR)/$(BUILD)/layout_digests.txt \
	    || { echo "FAIL layout digests: the layout of $(LEVEL) differs from $(LAYOUT_DIGESTS)"; exit 1; }
	@echo "PASS layout digests: $(LAYOUT_FILES) match $(LAYOUT_DIGESTS)"

# Every level, the unit benches of cfg_regs and echo_rx and the benches of the echo port and the MBIST read, whatever
# each of the others gives
signoff:
	@status=0; \
	$(MAKE) --no-print-directory LEVEL=sas_former signoff-level || status=1; \
	$(MAKE) --no-print-directory LEVEL=sas_former_125mhz signoff-level || status=1; \
	$(MAKE) --no-print-directory LEVEL=sas_former_3to1 signoff-level || status=1; \
	$(MAKE) --no-print-directory unit-cfg-regs || status=1; \
	$(MAKE) --no-print-directory unit-echo-rx || status=1; \
	$(MAKE) --no-print-directory bench-echo-isolation || status=1; \
	$(MAKE) --no-print-directory bench-mbist-crossing || status=1; \
	exit $$status

# The unit bench of cfg_regs alone. It is the one bench that checks the clear of DROP_COUNT cycle by cycle
# (doc/interface.rst), so CI and sign-off run it; the target fails unless the bench passed.
.PHONY: unit-cfg-regs
unit-cfg-regs: $(UNIT_BUILD)/cfg_regs_tb/result
	@grep -Eq '^cfg_regs_tb PASS( |$$)' $< || { echo "cfg_regs_tb did not pass: $$(cat $<)"; exit 1; }

# The unit bench of echo_rx alone. It checks echo_tready against sw_ready in every cycle, which the
# top-level benches reach only at a few requests, so CI and sign-off run it too.
.PHONY: unit-echo-rx
unit-echo-rx: $(UNIT_BUILD)/echo_rx_tb/result
	@grep -Eq '^echo_rx_tb PASS( |$$)' $< || { echo "echo_rx_tb did not pass: $$(cat $<)"; exit 1; }

# The echo port at the edge at which isolation, the switched reset or the MBIST instruction takes effect
# (tests/echo_isolation_tb.sv), one run a request. The bench aims each request by the top's request and
# domain levels, which sign-off's benches may not read, so it runs here and not under sign-off.
.PHONY: bench-echo-isolation
ECHO_BENCH_DIR := $(UNIT_BUILD)/echo_isolation_tb
ECHO_BENCH_FILES := tb/tb_pkg.sv tb/axi_lite_master.sv tb/tap_driver.sv tb/echo_source.sv tb/image_sink.sv \
                    tests/echo_isolation_tb.sv
ECHO_BENCH_MODELS := tb/models/sram_1p_512x64_model.sv tb/models/sram_2p_256x32_model.sv \
                     $(UNIT_CELLS)/sg13g2_udp.v $(UNIT_CELLS)/sg13g2_stdcell.v
ECHO_BENCH_REQUESTS := iso reset mbist

bench-echo-isolation:
	@rm -rf $(ECHO_BENCH_DIR)
	@mkdir -p $(ECHO_BENCH_DIR)
	@$(VERILATOR) $(UNIT_FLAGS) --top-module echo_isolation_tb -Mdir $(ECHO_BENCH_DIR)/obj -o bench \
	    $(UNIT_RTL) $(ECHO_BENCH_MODELS) $(ECHO_BENCH_FILES) > $(ECHO_BENCH_DIR)/build.log 2>&1 \
	    || { grep -m3 '%Error' $(ECHO_BENCH_DIR)/build.log; echo "echo_isolation_tb did not build"; exit 1; }
	@status=0; \
	for request in $(ECHO_BENCH_REQUESTS); do \
	    log=$(ECHO_BENCH_DIR)/$$request.log; \
	    if timeout $(UNIT_TIMEOUT) $(ECHO_BENCH_DIR)/obj/bench +request=$$request > $$log 2>&1 \
	            && grep -q '^BENCH PASS' $$log; then \
	        echo "echo_isolation_tb +request=$$request PASS"; \
	    else \
	        echo "echo_isolation_tb +request=$$request FAIL: $$(grep -m1 -E 'ERROR|FAIL|%Error' $$log)"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# The MBIST register read at a fall of rst_n that races done and fail into tck (tests/mbist_crossing_tb.sv), with a
# synchronizer model that resolves late inputs at random, one run a seed and one with the clamp outputs skewed.
.PHONY: bench-mbist-crossing
CROSSING_BENCH_DIR := $(UNIT_BUILD)/mbist_crossing_tb
CROSSING_BENCH_FILES := tb/tb_pkg.sv tb/axi_lite_master.sv tb/tap_driver.sv tests/sync_2ff_random.sv \
                        tests/mbist_crossing_tb.sv
CROSSING_BENCH_SEEDS := 1 2 3
CROSSING_BENCH_SKEW_SEED := 4
CROSSING_BENCH_SKEW_NS := 8.695

bench-mbist-crossing:
	@rm -rf $(CROSSING_BENCH_DIR)
	@mkdir -p $(CROSSING_BENCH_DIR)
	@$(VERILATOR) $(UNIT_FLAGS) --top-module mbist_crossing_tb -Mdir $(CROSSING_BENCH_DIR)/obj -o bench \
	    $(filter-out rtl/sync_2ff.sv,$(UNIT_RTL)) $(ECHO_BENCH_MODELS) $(CROSSING_BENCH_FILES) \
	    > $(CROSSING_BENCH_DIR)/build.log 2>&1 \
	    || { grep -m3 '%Error' $(CROSSING_BENCH_DIR)/build.log; echo "mbist_crossing_tb did not build"; exit 1; }
	@status=0; \
	for run in $(CROSSING_BENCH_SEEDS) $(CROSSING_BENCH_SKEW_SEED):$(CROSSING_BENCH_SKEW_NS); do \
	    seed=$${run%%:*}; \
	    options="+seed=$$seed"; \
	    case $$run in *:*) options="$$options +sync_skew_ns=$${run#*:}";; esac; \
	    log=$(CROSSING_BENCH_DIR)/seed$$seed.log; \
	    if timeout $(UNIT_TIMEOUT) $(CROSSING_BENCH_DIR)/obj/bench $$options +verilator+seed+$$seed \
	            +stuck_cell=gen_bank[1].u_bank.u_sram.u_macro:300:37:0 > $$log 2>&1 \
	            && grep -q '^BENCH PASS' $$log; then \
	        echo "mbist_crossing_tb $$options PASS"; \
	    else \
	        echo "mbist_crossing_tb $$options FAIL: $$(grep -m1 -E 'ERROR|FAIL|%Error' $$log)"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# Analyses of a routed layout at slow: the setup endpoints under the grade's target by group, and the clock
# latency part by part. Sign-off's own extraction can be given in place of the layout's.
.PHONY: grade-paths latency-trace
ANALYSIS_DB ?= $(BUILD)/final/final.odb
ANALYSIS_SPEF ?= $(BUILD)/final/final_slow.spef
ANALYSIS_OUT ?= $(BUILD)/analysis

grade-paths:
	@mkdir -p $(ANALYSIS_OUT)/grade_paths
	GRADE_DB=$(ANALYSIS_DB) GRADE_SPEF=$(ANALYSIS_SPEF) GRADE_OUT=$(ANALYSIS_OUT)/grade_paths SDC=$(SDC) THREADS=$(THREADS) \
	    $(PNR_ANALYSIS_CMD) flow/analysis/grade_paths.tcl > $(ANALYSIS_OUT)/grade_paths/run.log 2>&1 \
	    || { tail -20 $(ANALYSIS_OUT)/grade_paths/run.log; exit 1; }
	@ls $(ANALYSIS_OUT)/grade_paths

# Slack by group, bank bus lengths and (GROUPS_ROUTE=1) global-route overflow of the placed design, by which a
# floorplan trial is judged
.PHONY: place-groups
GROUPS_ROUTE ?= 0
GROUPS_STAGE ?= place
place-groups: $(BUILD)/$(GROUPS_STAGE)/$(GROUPS_STAGE).odb
	@mkdir -p $(ANALYSIS_OUT)
	GROUPS_DB=$< GROUPS_REPORT=$(ANALYSIS_OUT)/place_groups.txt GROUPS_ROUTE=$(GROUPS_ROUTE) SDC=$(SDC) THREADS=$(THREADS) \
	    $(PNR_ANALYSIS_CMD) flow/analysis/place_groups.tcl > $(ANALYSIS_OUT)/place_groups.log 2>&1 \
	    || { tail -20 $(ANALYSIS_OUT)/place_groups.log; exit 1; }
	@grep -q '^# end' $(ANALYSIS_OUT)/place_groups.txt || { echo "place_groups.txt is incomplete"; exit 1; }
	@cat $(ANALYSIS_OUT)/place_groups.txt
	@grep -i 'overflow' $(ANALYSIS_OUT)/place_groups.log | tail -4 || true

latency-trace:
	@mkdir -p $(ANALYSIS_OUT)
	TRACE_DB=$(ANALYSIS_DB) TRACE_SPEF=$(ANALYSIS_SPEF) TRACE_REPORT=$(ANALYSIS_OUT)/latency.txt SDC=$(SDC) THREADS=$(THREADS) \
	    $(PNR_ANALYSIS_CMD) flow/analysis/latency_trace.tcl > $(ANALYSIS_OUT)/latency.log 2>&1 \
	    || { tail -20 $(ANALYSIS_OUT)/latency.log; exit 1; }
	@head -20 $(ANALYSIS_OUT)/latency.txt

# Spare clusters over the final floorplan, always-on and switched in colours of their own, drawn by their
# tie nets and tie cells, with the clock trunk, H-tree and taps that they keep clear of. It sits here rather
# than in flow/flow.mk, whose changes start every layout stage again.
.PHONY: picture-spares
picture-spares: $(BUILD)/final/spares.png

$(BUILD)/final/spares.png: $(BUILD)/final/final.odb flow/picture_floorplan.tcl
	PICTURE_DEF=$(BUILD)/final/final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=2 \
	    PICTURE_NETS="{spare_w_*_tielo_* spare_c_*_tielo_* spare_e_*_tielo_*} {spare_?s_*_tielo_* spare_?n_*_tielo_*} {clk_trunk_* clk_htree_* clk_tap_*}" \
	    $(PICTURE_CMD) > $(BUILD)/final/spares_picture.log 2>&1 || { tail -20 $(BUILD)/final/spares_picture.log; exit 1; }
	@grep '^Nets' $(BUILD)/final/spares_picture.log

# Read registers of the west banks at their SRAMs, with the delay stages of a late read class, over the
# final floorplan. A layout without such a stage takes READ_PICTURE_NETS="{gen_bank*.u_bank.rd_data*}".
READ_PICTURE_NETS ?= {gen_bank*.u_bank.rd_data*} {clk_read_*}
.PHONY: picture-read
picture-read: $(BUILD)/final/read_path.png

$(BUILD)/final/read_path.png: $(BUILD)/final/final.odb flow/picture_nets.tcl
	PICTURE_DEF=$(BUILD)/final/final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.8 PICTURE_AREA="0 0 1700 420" \
	    PICTURE_NETS="$(READ_PICTURE_NETS)" \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_init -threads $(THREADS) flow/picture_nets.tcl \
	    > $(BUILD)/final/read_path_picture.log 2>&1 || { tail -20 $(BUILD)/final/read_path_picture.log; exit 1; }
	@grep '^Nets' $(BUILD)/final/read_path_picture.log

clean:
	rm -rf $(BUILD)

FORCE:
