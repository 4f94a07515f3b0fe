# Generated parts of the documents

.PHONY: integration-tables

# The tables follow the routed layout as it stands, and never start a layout stage.
INTEGRATION_DEF ?= $(BUILD)/final/final.def
INTEGRATION_CHAINS ?= $(BUILD)/place/scan_chains.json

integration-tables: doc/integration_tables.rst

doc/integration_tables.rst: $(INTEGRATION_DEF) $(INTEGRATION_CHAINS) doc/integration_tables.py
	python3 doc/integration_tables.py --def $(INTEGRATION_DEF) --chains $(INTEGRATION_CHAINS) --out $@
