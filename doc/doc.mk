# Generated parts of the documents

.PHONY: integration-tables gating-table

# The tables follow the routed layout as it stands, and never start a layout stage.
INTEGRATION_DEF ?= $(BUILD)/final/final.def
INTEGRATION_CHAINS ?= $(BUILD)/place/scan_chains.json

integration-tables: doc/integration_tables.rst

doc/integration_tables.rst: $(INTEGRATION_DEF) $(INTEGRATION_CHAINS) doc/integration_tables.py
	python3 doc/integration_tables.py --def $(INTEGRATION_DEF) --chains $(INTEGRATION_CHAINS) --out $@

# The gating table follows the last synthesis, and never starts one.
GATING_REGISTERS ?= $(BUILD)/synth/registers.txt

gating-table: doc/gating_table.rst

doc/gating_table.rst: $(GATING_REGISTERS) doc/gating_table.py
	python3 doc/gating_table.py --registers $(GATING_REGISTERS) --out $@

# Enable activity and power of the gates, from the last whole sign-off run and the layout it judged
SIGNOFF_DIR ?= build/signoff/$(DESIGN)
GATING_RUN ?= the last sign-off run
.PHONY: gating-power

gating-power:
	python3 doc/gating_power.py --activity $(SIGNOFF_DIR)/activity/activity.tcl --power $(SIGNOFF_DIR)/power/instances.tsv \
	    --def $(INTEGRATION_DEF) --run "$(GATING_RUN)" --out doc/gating_power.rst

# The spare table follows the placed layout as it stands, and never starts a layout stage.
SPARE_DEF ?= $(BUILD)/place/place.def
SPARE_REPORT ?= $(BUILD)/place/spares.rpt
.PHONY: spare-table

spare-table: doc/spare_table.rst

doc/spare_table.rst: $(SPARE_DEF) $(SPARE_REPORT) doc/spare_table.py
	python3 doc/spare_table.py --def $(SPARE_DEF) --report $(SPARE_REPORT) --lef $(CELL_LEF) --out $@
