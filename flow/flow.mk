# Reports and pictures of the layout stages, which the Makefile defines

OPENROAD ?= openroad

.PHONY: timing ir-estimate picture check-floorplan

# Placed timing at the slow corner. Setup may still miss here, so the report counts as made once it is
# complete. Unconstrained endpoints are left to sign-off's early run.
timing: $(BUILD)/place/timing.rpt

$(BUILD)/place/timing.rpt: $(BUILD)/place/place.odb flow/report_timing.tcl
	TIMING_DB=$< TIMING_REPORT=$@ SDC=$(SDC) THREADS=$(THREADS) \
	    $(PNR_CMD) flow/report_timing.tcl > $(BUILD)/place/timing.log 2>&1; \
	    grep -q '^# end' $@ || { tail -20 $(BUILD)/place/timing.log; exit 1; }
	@grep '^WNS\|^TNS' $@

# Power and static drop at the typical corner, fed at the taps
ir-estimate: $(BUILD)/place/ir.rpt

$(BUILD)/place/ir.rpt: $(BUILD)/place/place.odb flow/ir_estimate.tcl
	TIMING_DB=$< IR_REPORT=$@ SDC=$(SDC) THREADS=$(THREADS) \
	    $(PNR_CMD) flow/ir_estimate.tcl > $(BUILD)/place/ir.log 2>&1 || { tail -20 $(BUILD)/place/ir.log; exit 1; }
	@grep '^==\|Worstcase IR' $@

# Placement with the TopMetal1 straps and the always-on regions
picture: $(BUILD)/place/place.png

$(BUILD)/place/place.png: $(BUILD)/place/place.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/place/place.def PICTURE_PNG=$@ PICTURE_RESOLUTION=2 \
	    PICTURE_HIDE="Metal1 Metal2 Metal3 Metal4 Metal5" QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init flow/picture.tcl > $(BUILD)/place/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/place/picture.log; exit 1; }

# The final layout without its power grid and routing, so that the cells and the always-on regions show,
# and the clock and scan enable distribution over its floorplan. Each pattern of CLOCK_PICTURE_NETS gets a
# colour of its own, and those of SCAN_EN_PICTURE_NETS share one. Both run the viewer offscreen (-gui),
# because highlights and labels are drawn only there.
.PHONY: picture-routed picture-clock
CLOCK_PICTURE_NETS ?= clk_trunk_* clk_htree_* clk_tap_* clk_aon_*
SCAN_EN_PICTURE_NETS ?= scan_en_trunk_* scan_en_tap_* scan_en_aon_*
PICTURE_CMD = QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_init -threads $(THREADS) flow/picture_floorplan.tcl
picture-routed: $(BUILD)/final/routed.png
picture-clock: $(BUILD)/final/clock_tree.png

$(BUILD)/final/routed.png: $(BUILD)/final/final.odb flow/picture_floorplan.tcl
	PICTURE_DEF=$(BUILD)/final/final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=2.5 \
	    $(PICTURE_CMD) > $(BUILD)/final/routed_picture.log 2>&1 || { tail -20 $(BUILD)/final/routed_picture.log; exit 1; }

$(BUILD)/final/clock_picture.sha: FORCE
	$(call stamp,flow/picture_floorplan.tcl,$(CLOCK_PICTURE_NETS) / $(SCAN_EN_PICTURE_NETS))

$(BUILD)/final/clock_tree.png: $(BUILD)/final/final.odb $(BUILD)/final/clock_picture.sha
	PICTURE_DEF=$(BUILD)/final/final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=2 \
	    PICTURE_NETS="$(foreach pattern,$(CLOCK_PICTURE_NETS),{$(pattern)}) {$(SCAN_EN_PICTURE_NETS)}" \
	    $(PICTURE_CMD) > $(BUILD)/final/clock_tree.log 2>&1 || { tail -20 $(BUILD)/final/clock_tree.log; exit 1; }
	@grep '^Nets' $(BUILD)/final/clock_tree.log

check-floorplan: $(BUILD)/place/place.odb
	python3 flow/check_floorplan.py --def $(BUILD)/place/place.def

# Stages after placement
LAYOUT_STAGES += tree cts route eco final
SIGNOFF_STAGE = final

$(eval $(call layout_stage,tree,tree,$(BUILD)/place/place.odb))
$(eval $(call layout_stage,cts,cts,$(BUILD)/tree/tree.odb))
$(eval $(call layout_stage,route,route,$(BUILD)/cts/cts.odb))
$(eval $(call layout_stage,eco,eco,$(BUILD)/route/route.odb))
$(eval $(call layout_stage,final,final,$(BUILD)/eco/eco.odb))

# GDS, streamed by KLayout from the DEF's folder with the kit's cell and SRAM layouts
KLAYOUT ?= klayout
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(BANK_MACRO).gds $(SRAM_DIR)/gds/$(PING_MACRO).gds
.PHONY: gds
gds: $(BUILD)/final/final.gds
final: $(BUILD)/final/final.gds

$(BUILD)/final/final.gds: $(BUILD)/final/final.odb flow/gds.py
	cd $(@D) && $(KLAYOUT) -zz -r $(CURDIR)/flow/gds.py -rd def_file=final.def -rd gds_file=final.gds -rd top=$(DESIGN) \
	    -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd cell_files="$(CELL_GDS)" \
	    > gds.log 2>&1 || { tail -20 gds.log; exit 1; }
	@grep '^Ports\|^Cells\|^Macro' $(@D)/gds.log

# Hand-off views. Each corner's timing view is written in a session of its own, and the constraints leave out
# the drivers of the inputs, which the top provides.
# The functional models are named by corner alone, those of shift and capture by mode and corner.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
.PHONY: views
VIEW_MODES := func shift capture mbist
VIEW_TEST_MODES := shift capture
VIEW_TEST_CORNERS := slow fast
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
             $(foreach mode,$(VIEW_TEST_MODES),$(foreach corner,$(VIEW_TEST_CORNERS),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).lib))
views: $(VIEWS)/$(DESIGN).lef $(VIEW_LIBS) $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef) \
       $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).upf $(VIEWS)/$(DESIGN).gds

$(VIEWS)/$(DESIGN)_%.sdc: $(BUILD)/final/final.odb
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(BUILD)/final/final_$*.sdc > $@

# $(1) name of the model, $(2) mode, $(3) corner
define view_model
$(VIEWS)/$(DESIGN)_$(1).lib: $(BUILD)/final/final.odb $(VIEWS)/$(DESIGN)_$(2).sdc flow/views.tcl
	@mkdir -p $(VIEWS)/$(1)
	VIEWS_DIR=$(VIEWS) VIEW_MODE=$(2) VIEW_CORNER=$(3) FINAL_DIR=$(BUILD)/final THREADS=$(THREADS) \
	    $$(call pnr_stage,views,flow/views.tcl,$(VIEWS)/$(1)) > $(VIEWS)/$(1)/views.log 2>&1 \
	    || { tail -20 $(VIEWS)/$(1)/views.log; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(corner),func,$(corner))))
$(foreach mode,$(VIEW_TEST_MODES),$(foreach corner,$(VIEW_TEST_CORNERS),$(eval $(call view_model,$(mode)_$(corner),$(mode),$(corner)))))

$(VIEWS)/$(DESIGN).lef: $(VIEWS)/$(DESIGN)_$(firstword $(VIEW_CORNERS)).lib
	test -f $@

$(VIEWS)/$(DESIGN)_%.spef: $(BUILD)/final/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/final/final_$*.spef $@

$(VIEWS)/$(DESIGN).v: $(BUILD)/final/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/final/final.v $@

$(VIEWS)/$(DESIGN).upf: constraints/$(DESIGN).upf
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).gds: $(BUILD)/final/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Committed copies of the abstract and the timing models, with the mark that the build writes
VIEWS_COMMITTED := $(VIEWS)/$(DESIGN).lef $(VIEW_LIBS)
.PHONY: views-commit
views-commit: $(VIEWS_COMMITTED)
	@mkdir -p $(VIEWS_COMMIT_DIR)
	cp $^ $(VIEWS_COMMIT_DIR)/

# Read-back of the views as the top level reads them. The router links each model with the abstract under a
# top, one model a session, and the GDS is then compared with the abstract. The router runs with
# OpenROAD's options alone, because with those of the stages it stops at the pins that the functional models
# leave without arcs (scan_out), which the script lists itself.
READBACK_LEF ?= $(VIEWS)/$(DESIGN).lef
READBACK_LIBS ?= $(VIEW_LIBS)
READBACK_GDS ?= $(VIEWS)/$(DESIGN).gds
PYTHON_EXE ?= python3
.PHONY: views-check
views-check: $(READBACK_LEF) $(READBACK_LIBS) $(READBACK_GDS) views/readback.tcl views/readback.py
	@mkdir -p $(VIEWS)/readback
	@status=0; \
	for lib in $(READBACK_LIBS); do \
	    log=$(VIEWS)/readback/$$(basename $$lib .lib).log; \
	    READBACK_LEF=$(READBACK_LEF) READBACK_LIB=$$lib READBACK_TOP=tests/cases/views/$(DESIGN)_top.v THREADS=$(THREADS) \
	        $(PNR) -exit -no_init -no_splash -threads $(THREADS) views/readback.tcl > $$log 2>&1 || status=1; \
	    grep '^Pins\|^FAIL\|^Model\|setup slack\|hold slack\|^Read-back' $$log; \
	done; \
	$(PYTHON_EXE) views/readback.py --lef $(READBACK_LEF) --gds $(READBACK_GDS) --map $(PLATFORM_DIR)/sg13g2.map || status=1; \
	exit $$status

# Clock and scan_en distribution of a stage's layout at the slow and fast corners in every mode. The final
# stage's extracted parasitics are read, and the other stages are estimated. The report runs as a stage does,
# with no checks of its own, because it reads the libraries of two corners.
CLOCK_STAGE ?= final
CLOCK_SPEF_final = $(BUILD)/final/final
.PHONY: clock-report
clock-report: $(BUILD)/$(CLOCK_STAGE)/clock.rpt

$(BUILD)/$(CLOCK_STAGE)/clock.rpt: $(BUILD)/$(CLOCK_STAGE)/$(CLOCK_STAGE).odb flow/clock_report.tcl
	@mkdir -p $(@D)/clock
	CLOCK_DB=$< CLOCK_SPEF=$(CLOCK_SPEF_$(CLOCK_STAGE)) CLOCK_REPORT=$@ SDC=$(SDC) THREADS=$(THREADS) \
	    $(call pnr_stage,clock,flow/clock_report.tcl,$(@D)/clock) > $(@D)/clock.log 2>&1 \
	    || { tail -20 $(@D)/clock.log; exit 1; }
	@sed -n '/^# summary/,/^$$/p' $@
