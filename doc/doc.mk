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
