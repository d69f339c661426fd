REV_B_CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Spare groups of revision B's levels against their tables, on the routed
# database unless SPARE_CHECK_DB names another. SPARE_CHECK_PLACED=1 lets a
# placed database, before the tree, keep the spare flops' clocks on the port
# net. SPARE_CHECK_EDIT names a script that edits the database first, for a
# bad input.
SPARE_CHECK_BUILD ?= $(REV_B_CHECKS_ROOT)/build/checks_rev_b
SPARE_CHECK_DB ?=
SPARE_CHECK_EDIT ?=
SPARE_CHECK_PLACED ?=
SPARE_CHECK_REPLICA_DB = $(REV_B_CHECKS_ROOT)/build/replica_rev_b/orfs/results/asap7/nhu_replica/base/6_final.odb
SPARE_CHECK_TOP_DB = $(REV_B_CHECKS_ROOT)/build/top_rev_b/orfs/results/asap7/nhu_top/base/6_final.odb

# $(call spare-check,LEVEL,DATABASE,TABLE,LANE_BUFFERS)
define spare-check
	rm -rf $(SPARE_CHECK_BUILD)/$(1)
	mkdir -p $(SPARE_CHECK_BUILD)/$(1)
	CHECK_DB=$(2) CHECK_TABLE=$(3) CHECK_EDIT=$(SPARE_CHECK_EDIT) CHECK_PLACED=$(SPARE_CHECK_PLACED) \
	  CHECK_LANE_BUFFERS=$(4) CHECK_REPORT=$(SPARE_CHECK_BUILD)/$(1)/report.txt \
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
.PHONY: spare-check-replica-rev-b spare-check-top-rev-b
spare-check-replica-rev-b:
	$(call spare-check,nhu_replica_rev_b,$(or $(SPARE_CHECK_DB),$(SPARE_CHECK_REPLICA_DB)),$(REV_B_CHECKS_ROOT)/flow/nhu_replica/spares_rev_b.tsv,0)

spare-check-top-rev-b:
	$(call spare-check,nhu_top_rev_b,$(or $(SPARE_CHECK_DB),$(SPARE_CHECK_TOP_DB)),$(REV_B_CHECKS_ROOT)/flow/nhu_top/spares_rev_b.tsv,1)
