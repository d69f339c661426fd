DOCS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# pin table of the integration notes, from the routed top's abstract
DOCS_TOP_LEF ?= build/top/final/nhu_top.lef
DOCS_PIN_TABLE ?= doc/integration_pins.rst

.PHONY: pin-table
pin-table:
	cd $(DOCS_ROOT) && python3 scripts/pin_table.py --lef $(DOCS_TOP_LEF) --out $(DOCS_PIN_TABLE)
