REV_B_CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Spare groups of revision B's levels against their tables, on the routed
# database unless SPARE_CHECK_DB names another. SPARE_CHECK_PLACED=1 lets a
# placed database, before the tree, keep the spare flops' clocks on the port
# net. SPARE_CHECK_EDIT names scripts that edit the database first, in order,
# for a bad input.
SPARE_CHECK_BUILD ?= $(REV_B_CHECKS_ROOT)/build/checks_rev_b
SPARE_CHECK_DB ?=
SPARE_CHECK_EDIT ?=
SPARE_CHECK_PLACED ?=
SPARE_CHECK_REPLICA_DB = $(REV_B_CHECKS_ROOT)/build/replica_rev_b/orfs/results/asap7/nhu_replica/base/6_final.odb
SPARE_CHECK_TOP_DB = $(REV_B_CHECKS_ROOT)/build/top_rev_b/orfs/results/asap7/nhu_top/base/6_final.odb
SPARE_CHECK_B1_DB = $(REV_B_CHECKS_ROOT)/build/top_rev_b1/final/nhu_top.odb

# $(call spare-check,LEVEL,DATABASE,TABLE,LANE_BUFFERS,MAPPING)
define spare-check
	rm -rf $(SPARE_CHECK_BUILD)/$(1)
	mkdir -p $(SPARE_CHECK_BUILD)/$(1)
	CHECK_DB=$(2) CHECK_TABLE=$(3) CHECK_EDIT="$(SPARE_CHECK_EDIT)" CHECK_PLACED=$(SPARE_CHECK_PLACED) \
	  CHECK_LANE_BUFFERS=$(4) CHECK_MAPPING=$(5) CHECK_REPORT=$(SPARE_CHECK_BUILD)/$(1)/report.txt \
	  $(CHECKS_LAYOUT) $(REV_B_CHECKS_ROOT)/scripts/spare_check.tcl > $(SPARE_CHECK_BUILD)/$(1)/spare_check.log 2>&1; \
	status=$$?; \
	grep "^FAIL" $(SPARE_CHECK_BUILD)/$(1)/spare_check.log | head -20; \
	grep "^spare_check" $(SPARE_CHECK_BUILD)/$(1)/spare_check.log || tail -5 $(SPARE_CHECK_BUILD)/$(1)/spare_check.log; \
	grep -q "^spare_check: PASS" $(SPARE_CHECK_BUILD)/$(1)/spare_check.log || status=1; \
	echo "report in $(SPARE_CHECK_BUILD)/$(1)/report.txt"; \
	exit $$status
endef

# the top leaves its lane port buffers and the repeaters on the scan hops
# between partitions out of the reach rule
.PHONY: spare-check-replica-rev-b spare-check-top-rev-b spare-check-top-rev-b1
spare-check-replica-rev-b:
	$(call spare-check,nhu_replica_rev_b,$(or $(SPARE_CHECK_DB),$(SPARE_CHECK_REPLICA_DB)),$(REV_B_CHECKS_ROOT)/flow/nhu_replica/spares_rev_b.tsv,0)

spare-check-top-rev-b:
	$(call spare-check,nhu_top_rev_b,$(or $(SPARE_CHECK_DB),$(SPARE_CHECK_TOP_DB)),$(REV_B_CHECKS_ROOT)/flow/nhu_top/spares_rev_b.tsv,1)

# revision B1's top, implemented again with revision B's spare table
spare-check-top-rev-b1:
	$(call spare-check,nhu_top_rev_b-count_clear,$(or $(SPARE_CHECK_DB),$(SPARE_CHECK_B1_DB)),$(REV_B_CHECKS_ROOT)/flow/nhu_top/spares_rev_b.tsv,1)

# the four-bank derivative's levels against their own tables
.PHONY: spare-check-replica-b4 spare-check-top-b4
spare-check-replica-b4:
	$(call spare-check,nhu_replica_b4,$(or $(SPARE_CHECK_DB),$(REV_B_CHECKS_ROOT)/build/replica_b4/orfs/results/asap7/nhu_replica/base/6_final.odb),$(REV_B_CHECKS_ROOT)/flow/nhu_replica/spares_b4.tsv,0)

spare-check-top-b4:
	$(call spare-check,nhu_top_b4,$(or $(SPARE_CHECK_DB),$(REV_B_CHECKS_ROOT)/build/top_b4/orfs/results/asap7/nhu_top/base/6_final.odb),$(REV_B_CHECKS_ROOT)/flow/nhu_top/spares_b4.tsv,1)

# Bad inputs of the mapping on revision B's placed partition, which CI
# builds: a fixture of three used spares must pass, and each bad input must
# fail with its own message. The good case runs first, so that a broken
# fixture stops the target before any bad input can pass by accident.
SPARE_CASES_BUILD = $(SPARE_CHECK_BUILD)/mapping_cases
SPARE_CASES_DB = $(REV_B_CHECKS_ROOT)/build/replica_rev_b/orfs/results/asap7/nhu_replica/base/3_place.odb
SPARE_CASES = $(REV_B_CHECKS_ROOT)/tests/cases/spare_mapping
SPARE_CASE_MISSING_ROW = spare_g01_flop: used but in no mapping row
SPARE_CASE_UNCONNECTED_ROW = spare_g01_nand1: input A on spare_g01_hi, not b1_fixture_decode as its mapping row says
SPARE_CASE_UNUSED_LOADED = spare_g01_xor: unused, its inputs tied, but loaded

# $(call spare-case,NAME,EDITS,MAPPING,EXPECTED), EXPECTED being the start of
# the FAIL line that a bad input must give, or empty for one that must pass
define spare-case
	mkdir -p $(SPARE_CASES_BUILD)/$(1)
	CHECK_DB=$(SPARE_CASES_DB) CHECK_TABLE=$(REV_B_CHECKS_ROOT)/flow/nhu_replica/spares_rev_b.tsv \
	  CHECK_EDIT="$(2)" CHECK_MAPPING=$(3) CHECK_PLACED=1 CHECK_LANE_BUFFERS=0 \
	  CHECK_REPORT=$(SPARE_CASES_BUILD)/$(1)/report.txt \
	  $(CHECKS_LAYOUT) $(REV_B_CHECKS_ROOT)/scripts/spare_check.tcl > $(SPARE_CASES_BUILD)/$(1)/spare_check.log 2>&1; \
	status=$$?; \
	log=$(SPARE_CASES_BUILD)/$(1)/spare_check.log; \
	$(if $(4),[ $$status -eq 1 ] && grep -q "^spare_check: FAIL" $$log && grep -F "FAIL $(4)" $$log,[ $$status -eq 0 ] && grep -x "spare_check: PASS" $$log) \
	  || { echo "$(1): expected $(if $(4),FAIL $(4),PASS), exit status $$status"; tail -8 $$log; exit 1; }
endef

.PHONY: spare-check-b1-cases
spare-check-b1-cases:
	@test -f $(SPARE_CASES_DB) || { echo "no placed partition $(SPARE_CASES_DB), which make ci-rev-b builds"; exit 1; }
	rm -rf $(SPARE_CASES_BUILD)
	$(call spare-case,fixture,$(SPARE_CASES)_fixture.tcl,$(SPARE_CASES)_fixture.tsv,)
	$(call spare-case,missing_row,$(SPARE_CASES)_fixture.tcl,$(SPARE_CASES)_missing_row.tsv,$(SPARE_CASE_MISSING_ROW))
	$(call spare-case,unconnected_row,$(SPARE_CASES)_fixture.tcl,$(SPARE_CASES)_unconnected_row.tsv,$(SPARE_CASE_UNCONNECTED_ROW))
	$(call spare-case,unused_loaded,$(SPARE_CASES)_fixture.tcl $(SPARE_CASES)_unused_loaded.tcl,$(SPARE_CASES)_fixture.tsv,$(SPARE_CASE_UNUSED_LOADED))
