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

check-floorplan: $(BUILD)/place/place.odb
	python3 flow/check_floorplan.py --def $(BUILD)/place/place.def
