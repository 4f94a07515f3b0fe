# ECO 1 in metal alone on the release 1.5 layout: the check of the base against its masks, the layout
# change, its GDS and its hand-off views

.PHONY: eco-base-digests eco-base-check eco-layout eco-views eco-views-commit eco-floorplan-check

ECO_BUILD ?= $(BUILD)_eco1
ECO_BASE ?= $(BUILD)/final
ECO_BASE_TREE ?= $(BUILD)/tree/tree.def
ECO_BASE_LEF ?= $(VIEWS)/$(DESIGN).lef
ECO_DIGESTS ?= eco/base_digests.txt
ECO_FINAL = $(ECO_BUILD)/final
ECO_VIEWS = $(ECO_BUILD)/views

# Digests of the base's final DEF and GDS, written once for the release 1.5 masks and committed
eco-base-digests: $(ECO_BASE)/final.gds
	cd $(ECO_BASE) && md5sum final.def final.gds > $(abspath $(ECO_DIGESTS))
	@cat $(ECO_DIGESTS)

# The ECO is built on exactly the base of the masks, so a rebuilt base that differs from them stops it.
eco-base-check: $(ECO_BASE)/final.gds
	@cd $(ECO_BASE) && md5sum --check --quiet $(abspath $(ECO_DIGESTS)) \
	    || { echo "$(ECO_BASE) is not the base of the release 1.5 masks ($(ECO_DIGESTS))"; exit 1; }
	@echo "$(ECO_BASE): final.def and final.gds match $(ECO_DIGESTS)"

# Layout change, run as a stage on the base's final database. The base check runs first, and only the
# inputs' stamp decides whether the change is made again.
eco-layout: eco-base-check $(ECO_FINAL)/final.gds

$(ECO_FINAL)/inputs.sha: FORCE | $(ECO_BASE)/final.gds
	$(call stamp,$(ECO_BASE)/final.odb $(ECO_BASE)/final.spef eco/layout.tcl tools/pnr_stage.tcl $(SDC_FILES) $(wildcard flow/*.tcl),$(PNR_VERSION) $(pnr_checks_eco1))

$(ECO_FINAL)/final.odb: $(ECO_FINAL)/inputs.sha | eco-base-check
	ECO_BASE_DIR=$(ECO_BASE) ECO_FINAL_DIR=$(ECO_FINAL) SDC=$(SDC) THREADS=$(THREADS) \
	    $(call pnr_stage,eco1,eco/layout.tcl,$(ECO_FINAL)) > $(ECO_FINAL)/eco1.log 2>&1 \
	    || { tail -20 $(ECO_FINAL)/eco1.log; exit 1; }
	@grep '^ECO 1' $(ECO_FINAL)/eco1.log

# GDS, streamed as the base's
$(ECO_FINAL)/final.gds: $(ECO_FINAL)/final.odb flow/gds.py
	cd $(@D) && $(KLAYOUT) -zz -r $(CURDIR)/flow/gds.py -rd def_file=final.def -rd gds_file=final.gds -rd top=$(DESIGN) \
	    -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd cell_files="$(CELL_GDS)" \
	    > gds.log 2>&1 || { tail -20 gds.log; exit 1; }
	@grep '^Ports\|^Cells\|^Macro' $(@D)/gds.log

# The floorplan check of the final stage, which allows the ECO's spares in use
eco-floorplan-check: $(ECO_FINAL)/final.odb
	python3 flow/check_floorplan.py --stage final --eco --def $(ECO_FINAL)/final.def --tree-def $(ECO_BASE_TREE)

# Hand-off views, made as the base's from the ECO's final folder. A top that was built with the base's
# abstract takes the ECO in its place only if the two are equal, so the views end with that comparison.
ECO_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/$(DESIGN)_$(corner).lib) \
                 $(foreach mode,$(VIEW_TEST_MODES),$(foreach corner,$(VIEW_TEST_CORNERS),$(ECO_VIEWS)/$(DESIGN)_$(mode)_$(corner).lib))
ECO_VIEW_FILES := $(ECO_VIEWS)/$(DESIGN).lef $(ECO_VIEW_LIBS) \
                  $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/$(DESIGN)_$(corner).spef) \
                  $(foreach mode,$(VIEW_MODES),$(ECO_VIEWS)/$(DESIGN)_$(mode).sdc) \
                  $(ECO_VIEWS)/$(DESIGN).v $(ECO_VIEWS)/$(DESIGN).upf $(ECO_VIEWS)/$(DESIGN).gds

eco-views: $(ECO_VIEW_FILES) $(ECO_BASE_LEF)
	@cmp $(ECO_VIEWS)/$(DESIGN).lef $(ECO_BASE_LEF) \
	    || { echo "the abstract of ECO 1 differs from the base's ($(ECO_BASE_LEF))"; exit 1; }
	@echo "$(ECO_VIEWS)/$(DESIGN).lef equals $(ECO_BASE_LEF)"

$(ECO_VIEWS)/$(DESIGN)_%.sdc: $(ECO_FINAL)/final.odb
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(ECO_FINAL)/final_$*.sdc > $@

# $(1) name of the model, $(2) mode, $(3) corner
define eco_view_model
$(ECO_VIEWS)/$(DESIGN)_$(1).lib: $(ECO_FINAL)/final.odb $(ECO_VIEWS)/$(DESIGN)_$(2).sdc flow/views.tcl
	@mkdir -p $(ECO_VIEWS)/$(1)
	VIEWS_DIR=$(ECO_VIEWS) VIEW_MODE=$(2) VIEW_CORNER=$(3) FINAL_DIR=$(ECO_FINAL) THREADS=$(THREADS) \
	    $$(call pnr_stage,views,flow/views.tcl,$(ECO_VIEWS)/$(1)) > $(ECO_VIEWS)/$(1)/views.log 2>&1 \
	    || { tail -20 $(ECO_VIEWS)/$(1)/views.log; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_view_model,$(corner),func,$(corner))))
$(foreach mode,$(VIEW_TEST_MODES),$(foreach corner,$(VIEW_TEST_CORNERS),$(eval $(call eco_view_model,$(mode)_$(corner),$(mode),$(corner)))))

$(ECO_VIEWS)/$(DESIGN).lef: $(ECO_VIEWS)/$(DESIGN)_$(firstword $(VIEW_CORNERS)).lib
	test -f $@

$(ECO_VIEWS)/$(DESIGN)_%.spef: $(ECO_FINAL)/final.odb
	@mkdir -p $(@D)
	cp $(ECO_FINAL)/final_$*.spef $@

$(ECO_VIEWS)/$(DESIGN).v: $(ECO_FINAL)/final.odb
	@mkdir -p $(@D)
	cp $(ECO_FINAL)/final.v $@

$(ECO_VIEWS)/$(DESIGN).upf: constraints/$(DESIGN).upf
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/$(DESIGN).gds: $(ECO_FINAL)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Committed copies of the ECO's abstract and timing models
eco-views-commit: $(ECO_VIEWS)/$(DESIGN).lef $(ECO_VIEW_LIBS)
	@mkdir -p views/eco1
	cp $^ views/eco1/

# The nets of ECO 1 over the west end of the floorplan: its new nets with the spares that drive them, and
# the nets of the registers that it reads
.PHONY: picture-eco
picture-eco: $(ECO_FINAL)/eco1.png

$(ECO_FINAL)/eco1.png: $(ECO_FINAL)/final.odb eco/picture.tcl
	PICTURE_DEF=$(ECO_FINAL)/final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.4 PICTURE_AREA="0 190 260 800" \
	    PICTURE_NETS="{eco1_*} {u_cfg_regs.write_word* u_cfg_regs.read_word* u_cfg_regs.write_*_full u_cfg_regs.read_address_full u_cfg_regs.ping_dropped_sampled}" \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_init -threads $(THREADS) eco/picture.tcl \
	    > $(ECO_FINAL)/eco1_picture.log 2>&1 || { tail -20 $(ECO_FINAL)/eco1_picture.log; exit 1; }
	@grep '^Nets' $(ECO_FINAL)/eco1_picture.log
