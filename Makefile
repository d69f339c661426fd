.DEFAULT_GOAL := help
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

include tools/flow.mk
-include tools/flow_top.mk
-include model/model.mk
-include tb/unit.mk
include scripts/checks.mk
-include tools/eco.mk
-include tools/handoff.mk
-include tools/grade.mk
-include tools/rev_b.mk
-include tools/count_clear.mk
-include tools/b4.mk
include mend/mend.mk
-include scripts/grade_checks.mk
-include scripts/rev_b_checks.mk
-include scripts/correlation.mk
-include scripts/b4_bench.mk
include scripts/docs.mk

.PHONY: help
help:
	@echo "make ci        checks that CI runs on every landing"
	@echo "make bench     every run of the testbench"
	@echo "make model     the protocol models"
	@echo "make signoff   every level of both grades, of revisions B and B1 and of the four-bank derivative to GDS and the sign-off command"

# testbench runs on the RTL
.PHONY: bench
bench:
	tb/run_bench.sh

# function checks of the sign-off command
.PHONY: signoff-function
signoff-function: mend-src
	$(SIGNOFF) run signoff/nhu_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_function_top
	$(SIGNOFF) run signoff/nhu_replica.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_function_replica
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_function_eco

# Constraints and taps before routing, every level of every configuration.
# The partitions run on their placed DEF (the other three in ci-grade,
# ci-rev-b and ci-b4), the tops on their synthesized netlists with the
# partition as a black box, all six at once.
EARLY_TOP_CORES ?= 2
EARLY_TOPS = nhu_top nhu_top-underflow_block nhu_top_1200 nhu_top_rev_b nhu_top_rev_b-count_clear nhu_top_b4
EARLY_NETLIST_nhu_top = $(TOP_NETLIST)
EARLY_NETLIST_nhu_top-underflow_block = build/top_1_1/synth/nhu_top.v
EARLY_NETLIST_nhu_top_1200 = build/top_1200/synth/nhu_top.v
EARLY_NETLIST_nhu_top_rev_b = build/top_rev_b/synth/nhu_top.v
EARLY_NETLIST_nhu_top_rev_b-count_clear = build/top_rev_b1/synth/nhu_top.v
EARLY_NETLIST_nhu_top_b4 = build/top_b4/synth/nhu_top.v

.PHONY: early early-tops-synth early-tops $(addprefix early-,$(EARLY_TOPS))
early: place-replica
	$(SIGNOFF) run signoff/nhu_replica.toml --early $(REPLICA_BUILD)/placed.def -j $(SIGNOFF_CORES) --out build/signoff/ci_early_replica
	$(MAKE) early-tops-synth
	$(MAKE) -j 6 early-tops

early-tops-synth: synth-top synth-top-1-1 synth-top-1200 synth-top-rev-b synth-top-rev-b1 synth-top-b4

early-tops: $(addprefix early-,$(EARLY_TOPS))

$(addprefix early-,$(EARLY_TOPS)): early-%:
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/$*.toml --early $(EARLY_NETLIST_$*) -j $(EARLY_TOP_CORES) --out build/signoff/ci_early_$* > build/signoff/ci_early_$*.log 2>&1 \
	  || { cat build/signoff/ci_early_$*.log; exit 1; }
	@grep "^SIGNOFF" build/signoff/ci_early_$*.log

# The 1.2 GHz grade in CI: the testbench at 833 ps, and the partition
# through placement with its checks, equivalence and early sign-off run.
.PHONY: ci-grade
ci-grade: mend-src
	$(SIGNOFF) run signoff/nhu_top_1200.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci_function_top_1200
	$(GRADE_MAKE) ci-flow $(GRADE_REPLICA_VARS)
	$(SIGNOFF) run signoff/nhu_replica_1200.toml --early build/replica_1200/placed.def -j $(SIGNOFF_CORES) --out build/signoff/ci_early_replica_1200

# Revision B in CI: its partition through placement with its checks,
# equivalence, the spare check on the placed database and the early sign-off
# run.
.PHONY: ci-rev-b
ci-rev-b: mend-src
	$(REV_B_MAKE) ci-flow $(REV_B_REPLICA_VARS)
	$(MAKE) spare-check-replica-rev-b SPARE_CHECK_DB=build/replica_rev_b/orfs/results/asap7/nhu_replica/base/3_place.odb SPARE_CHECK_PLACED=1
	$(SIGNOFF) run signoff/nhu_replica_rev_b.toml --early build/replica_rev_b/placed.def -j $(SIGNOFF_CORES) --out build/signoff/ci_early_replica_rev_b

# Revision B1 in CI: sign-off's function checks of the patched sources and
# the B1 cases of the patched testbench on the release 1.1 RTL.
.PHONY: ci-rev-b1
ci-rev-b1: mend-src
	$(SIGNOFF) run $(B1_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_function_rev_b1

# The four-bank derivative in CI: sign-off's function checks of its
# sources, its unit benches, the random-traffic comparison with revision B1,
# the access rate of every macro in the peak workload, and its partition
# through placement with its checks, equivalence and the early sign-off run.
.PHONY: ci-b4 b4-unit
ci-b4: mend-src
	$(SIGNOFF) run signoff/nhu_top_b4.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_function_b4
	$(MAKE) b4-unit b4-random b4-access
	$(MAKE) ci-flow-b4
	$(SIGNOFF) run signoff/nhu_replica_b4.toml --early build/replica_b4/placed.def -j $(SIGNOFF_CORES) --out build/signoff/ci_early_replica_b4

b4-unit: b4-src
	$(MAKE) -f $(B4_SRC)/tb/unit.mk unit UNIT_OUT=$(B4_BUILD)/unit

.PHONY: ci
ci: signoff-function ci-flow early unit eco-unit eco-bench-released ci-grade ci-rev-b ci-rev-b1 b1-bench-released ci-b4 mend-bench-released

# Each release 1.1 case of the patched testbench, run alone on the released
# RTL, must fail. ECO_BENCH_RTL names another RTL, for a bad input.
ECO_BENCH_RTL ?= $(NHU_ROOT)/rtl
ECO_CASES = run=underflow idle queued check broadcast flip flip_queued drain replay false_one false_two \
  run=underflow_meet clear_meet clear_commit lane_enable parity readback ring_reset core_reset

.PHONY: eco-bench-released
eco-bench-released: eco-src
	rm -rf $(ECO_BUILD)/bench_released
	mkdir -p $(ECO_BUILD)/bench_released
	scripts/eco_bench_released.sh $(ECO_SRC) $(ECO_BENCH_RTL) $(ECO_BUILD)/bench_released $(ECO_CASES)

# Each revision B1 case of the patched testbench, run alone on the release
# 1.1 RTL, must fail.
B1_BENCH_RTL ?= $(ECO_SRC)/rtl
B1_CASES = run=count_clear revision lost_wait lost_check live_write update_meet early_clear ring_cut reset_clear

.PHONY: b1-bench-released
b1-bench-released: b1-src eco-src
	rm -rf $(B1_BUILD)/bench_released
	mkdir -p $(B1_BUILD)/bench_released
	scripts/eco_bench_released.sh $(B1_SRC) $(B1_BENCH_RTL) $(B1_BUILD)/bench_released $(B1_CASES)

# Each case of the mends, alone on a copy's RTL without the mends, must
# fail: in the patched testbench of each of the four copies, where revision
# B1 and the derivative carry them in their count_clear run. MEND_RTL names
# another RTL for every copy, for a bad input.
MEND_CASE_NAMES = lane_hold drain_lower ring_edges core_edges
MEND_RTL ?=

.PHONY: mend-bench-released
mend-bench-released: mend-src
	status=0; \
	for lineage in $(MEND_LINEAGES); do \
	  case $$lineage in release_1_0) rtl=$(NHU_ROOT)/rtl run=mend;; release_1_1) rtl=$(ECO_SRC)/rtl run=mend;; \
	    rev_b1) rtl=$(B1_SRC)/rtl run=count_clear;; b4) rtl=$(B4_SRC)/rtl run=count_clear;; esac; \
	  rm -rf $(MEND_BUILD)/$$lineage/bench_released; \
	  mkdir -p $(MEND_BUILD)/$$lineage/bench_released; \
	  echo "$$lineage:"; \
	  scripts/eco_bench_released.sh $(MEND_BUILD)/$$lineage/src $(or $(MEND_RTL),$$rtl) $(MEND_BUILD)/$$lineage/bench_released run=$$run $(MEND_CASE_NAMES) \
	    || status=1; \
	done; \
	exit $$status

# The grade's partition pins, from release 1.0's routed partition; the
# table is committed.
.PHONY: frozen-pins
frozen-pins: $(REPLICA_FINAL)/nhu_replica.gds
	python3 scripts/frozen_pins.py --def $(REPLICA_FINAL)/nhu_replica.def --out flow/nhu_replica/frozen_pins.tsv

# The ECO's frozen table and its list of added and removed cells, both
# committed, from the netlist stage's cell report.
.PHONY: eco-frozen
eco-frozen: $(ECO_RESULTS)/eco_1_netlist.odb
	python3 scripts/eco_frozen.py --cells $(ECO_BUILD)/eco_1_netlist.txt --start build/top/final/nhu_top.def \
	  --out $(ECO_DIR)/frozen.toml --list $(ECO_DIR)/cells.tsv

# unit benches and proofs on the patched copy of release 1.1
.PHONY: eco-unit
eco-unit: eco-src
	$(MAKE) -f $(ECO_SRC)/tb/unit.mk unit UNIT_OUT=$(ECO_BUILD)/unit

# Every level of both speed grades, of revisions B and B1 and of the
# four-bank derivative from its sources to GDS and views, the
# whole sign-off run of each level, the floorplan checks on the routed
# databases, the project's own checks on every top and the hand-off's bad
# inputs on the sets of revision B1 and the derivative. A failure of one
# step does not stop the others. With SIGNOFF_RECORD=--record the runs write
# their figures to runs/signoff.csv.
SIGNOFF_OUT = build/signoff
SIGNOFF_RECORD ?=

.PHONY: layouts signoff
layouts:
	$(MAKE) final-replica views-replica
	$(MAKE) gds-top views-top
	$(MAKE) final-replica-1200 views-replica-1200
	$(MAKE) gds-top-1200 views-top-1200
	$(MAKE) final-replica-rev-b views-replica-rev-b
	$(MAKE) gds-top-rev-b views-top-rev-b
	$(MAKE) final-replica-b4 views-replica-b4
	$(MAKE) gds-top-b4 views-top-b4
	$(MAKE) gds-top-1-1 views-top-1-1
	$(MAKE) gds-top-rev-b1 views-top-rev-b1

signoff: layouts
	status=0; \
	$(SIGNOFF) run signoff/nhu_replica.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/replica_full || status=1; \
	$(SIGNOFF) run signoff/nhu_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/top_full || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/eco_full || status=1; \
	$(SIGNOFF) run signoff/nhu_replica_1200.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/replica_1200_full || status=1; \
	$(SIGNOFF) run signoff/nhu_top_1200.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/top_1200_full || status=1; \
	$(SIGNOFF) run signoff/nhu_replica_rev_b.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/replica_rev_b_full || status=1; \
	$(SIGNOFF) run signoff/nhu_top_rev_b.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/top_rev_b_full || status=1; \
	$(SIGNOFF) run $(B1_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/top_rev_b1_full || status=1; \
	$(SIGNOFF) run signoff/nhu_replica_b4.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/replica_b4_full || status=1; \
	$(SIGNOFF) run signoff/nhu_top_b4.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/top_b4_full || status=1; \
	$(MAKE) check-floorplan REPLICA_CHECK_DB=$(REPLICA_RESULTS)/6_final.odb || status=1; \
	$(MAKE) check-floorplan-top TOP_CHECK_DB=$(TOP_RESULTS)/6_final.odb || status=1; \
	$(MAKE) project-checks IR_MAPS_SIGNOFF_REPLICA=$(SIGNOFF_OUT)/replica_full IR_MAPS_SIGNOFF_TOP=$(SIGNOFF_OUT)/top_full || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) eco-bench-released || status=1; \
	$(MAKE) grade-checks || status=1; \
	$(MAKE) rev-b-checks || status=1; \
	$(MAKE) rev-b1-checks || status=1; \
	$(MAKE) b1-bench-released || status=1; \
	$(MAKE) b4-checks || status=1; \
	$(MAKE) handoff-cases HANDOFF_SET=rev_b1 || status=1; \
	$(MAKE) handoff-cases HANDOFF_SET=b4 || status=1; \
	exit $$status

# The project's checks on release 1.1's top: its floorplan, scan shift through
# the chains traced in its own database, the four-state run of the patched
# RTL, flat timing with the partition, the Vt share and the drop maps from
# its own sign-off run.
ECO_CONFIG = signoff/nhu_top-$(ECO_NAME).toml
ECO_CHECKS = $(ECO_BUILD)/checks

.PHONY: eco-checks
eco-checks:
	status=0; \
	$(MAKE) check-floorplan-top TOP_CHECK_DB=$(R11_TOP_BUILD)/final/nhu_top.odb || status=1; \
	$(MAKE) scan-chains SCAN_CHAINS_DEF=$(R11_TOP_BUILD)/final/nhu_top.def SCAN_CHAINS_REPORT=$(ECO_CHECKS)/scan_chains.txt || status=1; \
	$(MAKE) project-checks CHECKS_BUILD=$(ECO_CHECKS) CHECKS_TOP_DEF=$(R11_TOP_BUILD)/final/nhu_top.def \
	  CHECKS_TOP_CHAINS=$(ECO_CHECKS)/scan_chains.txt FOUR_STATE_DESIGN=designs/nhu_top-$(ECO_NAME).json \
	  FLAT_TOP_NETLIST=$(R11_TOP_BUILD)/final/nhu_top.v FLAT_TOP_SPEF_slow=$(R11_TOP_BUILD)/final/nhu_top.spef FLAT_TOP_SPEF_fast=$(R11_TOP_BUILD)/final/nhu_top.spef \
	  CHECKS_PICTURES=$(ECO_BUILD)/pictures \
	  IR_MAPS_SIGNOFF_REPLICA=$(SIGNOFF_OUT)/replica_full IR_MAPS_SIGNOFF_TOP=$(SIGNOFF_OUT)/eco_full || status=1; \
	exit $$status
