DOCS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# pin table of the integration notes, from the routed top's abstract
DOCS_TOP_LEF ?= build/top/final/nhu_top.lef
DOCS_PIN_TABLE ?= doc/integration_pins.rst

.PHONY: pin-table
pin-table:
	cd $(DOCS_ROOT) && python3 scripts/pin_table.py --lef $(DOCS_TOP_LEF) --out $(DOCS_PIN_TABLE)

# spare groups of revision B, from the flow's tables
DOCS_CELL_LEF ?= $(NHU_PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
DOCS_SPARE_LISTING ?= doc/spare_groups.rst

.PHONY: spare-listing
spare-listing:
	cd $(DOCS_ROOT) && python3 scripts/spare_listing.py --lef $(DOCS_CELL_LEF) --out $(DOCS_SPARE_LISTING)
