GRADE_CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# The project's checks on the 1.2 GHz grade. Release databases can stand in
# for the grade's: release_1.1 (release 1.0's partition and release 1.1's top)
# for a dry run, and release_1.0, whose top has four to eight hold buffers
# on every lane input, as the bad input of the lane input check. rev_b runs
# the same checks on revision B's databases, with its spare checks.
GRADE_CHECKS_DATA ?= grade

ifeq ($(GRADE_CHECKS_DATA),grade)
GRADE_CHECKS_REPLICA = $(GRADE_CHECKS_ROOT)/build/replica_1200
GRADE_CHECKS_TOP_FINAL = $(GRADE_CHECKS_ROOT)/build/top_1200/final
GRADE_CHECKS_DESIGN = designs/nhu_top_1200.json
GRADE_CHECKS_SDC = $(GRADE_CHECKS_ROOT)/constraints/nhu_top_1200_func.sdc
GRADE_CHECKS_REPLICA_SDC = $(GRADE_CHECKS_ROOT)/constraints/nhu_replica_1200_func.sdc
GRADE_CHECKS_SIGNOFF_REPLICA = build/signoff/replica_1200_full
GRADE_CHECKS_SIGNOFF_TOP = build/signoff/top_1200_full
GRADE_CHECKS_FLOW_REPLICA = $(GRADE_REPLICA_VARS)
GRADE_CHECKS_FLOW_TOP = $(GRADE_TOP_VARS)
GRADE_CHECKS_BUILD ?= $(GRADE_CHECKS_ROOT)/build/checks_1200
GRADE_CHECKS_PICTURES ?= $(GRADE_CHECKS_ROOT)/runs
else ifeq ($(GRADE_CHECKS_DATA),release_1.1)
GRADE_CHECKS_REPLICA = $(GRADE_CHECKS_ROOT)/build/replica
GRADE_CHECKS_TOP_FINAL = $(GRADE_CHECKS_ROOT)/build/top_1_1/final
GRADE_CHECKS_DESIGN = designs/nhu_top-underflow_block.json
GRADE_CHECKS_SDC = $(GRADE_CHECKS_ROOT)/constraints/nhu_top_func.sdc
GRADE_CHECKS_REPLICA_SDC = $(GRADE_CHECKS_ROOT)/constraints/nhu_replica_func.sdc
GRADE_CHECKS_SIGNOFF_REPLICA = build/signoff/replica_full
GRADE_CHECKS_SIGNOFF_TOP = build/signoff/eco_full
else ifeq ($(GRADE_CHECKS_DATA),release_1.0)
GRADE_CHECKS_REPLICA = $(GRADE_CHECKS_ROOT)/build/replica
GRADE_CHECKS_TOP_FINAL = $(GRADE_CHECKS_ROOT)/build/top/final
GRADE_CHECKS_DESIGN = designs/nhu_top.json
GRADE_CHECKS_SDC = $(GRADE_CHECKS_ROOT)/constraints/nhu_top_func.sdc
GRADE_CHECKS_REPLICA_SDC = $(GRADE_CHECKS_ROOT)/constraints/nhu_replica_func.sdc
GRADE_CHECKS_SIGNOFF_REPLICA = build/signoff/replica_full
GRADE_CHECKS_SIGNOFF_TOP = build/signoff/top_full
else ifeq ($(GRADE_CHECKS_DATA),rev_b)
GRADE_CHECKS_REPLICA = $(GRADE_CHECKS_ROOT)/build/replica_rev_b
GRADE_CHECKS_TOP_FINAL = $(GRADE_CHECKS_ROOT)/build/top_rev_b/final
GRADE_CHECKS_DESIGN = designs/nhu_top_rev_b.json
GRADE_CHECKS_SDC = $(GRADE_CHECKS_ROOT)/constraints/nhu_top_rev_b_func.sdc
GRADE_CHECKS_REPLICA_SDC = $(GRADE_CHECKS_ROOT)/constraints/nhu_replica_rev_b_func.sdc
GRADE_CHECKS_SIGNOFF_REPLICA = build/signoff/replica_rev_b_full
GRADE_CHECKS_SIGNOFF_TOP = build/signoff/top_rev_b_full
GRADE_CHECKS_FLOW_REPLICA = $(REV_B_REPLICA_VARS)
GRADE_CHECKS_FLOW_TOP = $(REV_B_TOP_VARS)
GRADE_CHECKS_SPARES = spare-check-replica-rev-b spare-check-top-rev-b
GRADE_CHECKS_BUILD ?= $(GRADE_CHECKS_ROOT)/build/checks_rev_b
GRADE_CHECKS_PICTURES ?= $(GRADE_CHECKS_ROOT)/runs
GRADE_CHECKS_PICTURE_PREFIX ?= checks_rev_b
# revision B's flat timing judges its targets too
GRADE_CHECKS_FLAT_TARGETS = --setup-target 30 --hold-target 5 --offset-limit 10
else ifeq ($(GRADE_CHECKS_DATA),rev_b1)
GRADE_CHECKS_REPLICA = $(GRADE_CHECKS_ROOT)/build/replica_rev_b
GRADE_CHECKS_TOP_FINAL = $(GRADE_CHECKS_ROOT)/build/top_rev_b1/final
GRADE_CHECKS_DESIGN = designs/nhu_top_rev_b-count_clear.json
GRADE_CHECKS_SDC = $(GRADE_CHECKS_ROOT)/constraints/nhu_top_rev_b_func.sdc
GRADE_CHECKS_REPLICA_SDC = $(GRADE_CHECKS_ROOT)/constraints/nhu_replica_rev_b_func.sdc
GRADE_CHECKS_SIGNOFF_REPLICA = build/signoff/replica_rev_b_full
GRADE_CHECKS_SIGNOFF_TOP = build/signoff/top_rev_b1_full
GRADE_CHECKS_FLOW_REPLICA = $(REV_B_REPLICA_VARS)
GRADE_CHECKS_FLOW_TOP = $(REV_B_TOP_VARS)
GRADE_CHECKS_SPARES = spare-check-replica-rev-b spare-check-top-rev-b1
GRADE_CHECKS_BUILD ?= $(GRADE_CHECKS_ROOT)/build/checks_rev_b1
GRADE_CHECKS_PICTURES ?= $(GRADE_CHECKS_ROOT)/runs
GRADE_CHECKS_PICTURE_PREFIX ?= checks_rev_b1
GRADE_CHECKS_FLAT_TARGETS = --setup-target 30 --hold-target 5 --offset-limit 10
else ifeq ($(GRADE_CHECKS_DATA),b4)
GRADE_CHECKS_REPLICA = $(GRADE_CHECKS_ROOT)/build/replica_b4
GRADE_CHECKS_TOP_FINAL = $(GRADE_CHECKS_ROOT)/build/top_b4/final
GRADE_CHECKS_DESIGN = designs/nhu_top_b4.json
GRADE_CHECKS_SDC = $(GRADE_CHECKS_ROOT)/constraints/nhu_top_rev_b_func.sdc
GRADE_CHECKS_REPLICA_SDC = $(GRADE_CHECKS_ROOT)/constraints/nhu_replica_b4_func.sdc
GRADE_CHECKS_SIGNOFF_REPLICA = build/signoff/replica_b4_full
GRADE_CHECKS_SIGNOFF_TOP = build/signoff/top_b4_full
GRADE_CHECKS_FLOW_REPLICA = $(B4_REPLICA_VARS)
GRADE_CHECKS_FLOW_TOP = $(B4_TOP_VARS)
GRADE_CHECKS_SPARES = spare-check-replica-b4 spare-check-top-b4
GRADE_CHECKS_BUILD ?= $(GRADE_CHECKS_ROOT)/build/checks_b4
GRADE_CHECKS_PICTURES ?= $(GRADE_CHECKS_ROOT)/runs
GRADE_CHECKS_PICTURE_PREFIX ?= checks_b4
GRADE_CHECKS_FLAT_TARGETS = --setup-target 30 --hold-target 5 --offset-limit 10 --sram-cells fakeram7_128x64 fakeram_256x128
# the derivative's table macros beside the top's staging buffers
GRADE_CHECKS_MACROS = NHU_MACRO_LIBS="$(NHU_LIB_DIR)/fakeram7_128x64.lib $(NHU_LIB_DIR)/fakeram_256x128.lib" \
  NHU_MACRO_LEFS="$(NHU_PLATFORM_DIR)/lef/fakeram7_128x64.lef $(NHU_PLATFORM_DIR)/lef/fakeram_256x128.lef" \
  CHECKS_MACRO_MODELS="$(GRADE_CHECKS_ROOT)/build/b4/src/tb/macros/fakeram7_128x64.sv $(GRADE_CHECKS_ROOT)/tb/macros/fakeram_256x128.sv" \
  FLAT_DERATE_SDC=$(GRADE_CHECKS_ROOT)/constraints/nhu_flat_derate_b4.sdc
else
$(error GRADE_CHECKS_DATA is grade, release_1.1, release_1.0, rev_b, rev_b1 or b4, not $(GRADE_CHECKS_DATA))
endif

# a stand-in writes nothing where the grade's results go
GRADE_CHECKS_BUILD ?= $(GRADE_CHECKS_ROOT)/build/checks_1200_$(GRADE_CHECKS_DATA)
GRADE_CHECKS_PICTURES ?= $(GRADE_CHECKS_BUILD)/pictures
GRADE_CHECKS_PICTURE_PREFIX ?= checks_1200

GRADE_CHECKS_REPLICA_FINAL = $(GRADE_CHECKS_REPLICA)/final
GRADE_CHECKS_REPLICA_VIEWS = $(GRADE_CHECKS_REPLICA)/views

GRADE_CHECKS_VARS = CHECKS_BUILD=$(GRADE_CHECKS_BUILD) FLAT_TARGETS="$(GRADE_CHECKS_FLAT_TARGETS)" \
  CHECKS_REPLICA_DEF=$(GRADE_CHECKS_REPLICA_FINAL)/nhu_replica.def \
  CHECKS_REPLICA_LEF=$(GRADE_CHECKS_REPLICA_VIEWS)/nhu_replica.lef \
  CHECKS_REPLICA_CHAINS=$(GRADE_CHECKS_REPLICA)/orfs/reports/asap7/nhu_replica/base/scan_chains.txt \
  CHECKS_TOP_DEF=$(GRADE_CHECKS_TOP_FINAL)/nhu_top.def \
  CHECKS_TOP_CHAINS=$(GRADE_CHECKS_BUILD)/scan_chains.txt \
  FOUR_STATE_DESIGN=$(GRADE_CHECKS_DESIGN) \
  FLAT_REPLICA_NETLIST=$(GRADE_CHECKS_REPLICA_FINAL)/nhu_replica.v \
  FLAT_REPLICA_SPEF_slow=$(GRADE_CHECKS_REPLICA_FINAL)/nhu_replica.spef \
  FLAT_REPLICA_SPEF_fast=$(GRADE_CHECKS_REPLICA_FINAL)/nhu_replica.spef \
  FLAT_TOP_NETLIST=$(GRADE_CHECKS_TOP_FINAL)/nhu_top.v \
  FLAT_TOP_SPEF_slow=$(GRADE_CHECKS_TOP_FINAL)/nhu_top.spef \
  FLAT_TOP_SPEF_fast=$(GRADE_CHECKS_TOP_FINAL)/nhu_top.spef \
  FLAT_SDC_func=$(GRADE_CHECKS_SDC) \
  CHECKS_PICTURES=$(GRADE_CHECKS_PICTURES) IR_MAPS_PREFIX=$(GRADE_CHECKS_PICTURE_PREFIX) \
  IR_MAPS_SIGNOFF_REPLICA=$(GRADE_CHECKS_SIGNOFF_REPLICA) IR_MAPS_SIGNOFF_TOP=$(GRADE_CHECKS_SIGNOFF_TOP) \
  $(GRADE_CHECKS_MACROS)

GRADE_CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
GRADE_CHECKS = scan-chains scan-shift four-state flat-timing vt-share ir-maps lane-inputs hold-cells reset-paths

# revision B's spare checks run in the same loop
ifdef GRADE_CHECKS_SPARES
GRADE_CHECKS += $(GRADE_CHECKS_SPARES)
GRADE_CHECKS_VARS += SPARE_CHECK_BUILD=$(GRADE_CHECKS_BUILD)
endif

# Each check runs in its own make, so a failure stops none of the others.
# The scan chains are traced in the grade top's own database before the
# shift runs through them. The grade's routed partition netlist is proved
# equal to its RTL, because its chains and repairs change after the clock
# tree.
.PHONY: grade-checks
grade-checks: mend-src
	@failed=""; \
	$(GRADE_CHECKS_MAKE) check-floorplan $(GRADE_CHECKS_FLOW_REPLICA) REPLICA_CHECK_DB=$(GRADE_CHECKS_REPLICA_FINAL)/nhu_replica.odb \
	  || failed="$$failed check-floorplan"; \
	$(GRADE_CHECKS_MAKE) check-floorplan-top $(GRADE_CHECKS_FLOW_TOP) TOP_CHECK_DB=$(GRADE_CHECKS_TOP_FINAL)/nhu_top.odb \
	  || failed="$$failed check-floorplan-top"; \
	$(if $(GRADE_CHECKS_FLOW_REPLICA),$(GRADE_CHECKS_MAKE) equiv-replica $(GRADE_CHECKS_FLOW_REPLICA) EQUIV_STAGE=6_final \
	  || failed="$$failed equiv-replica";) \
	for check in $(GRADE_CHECKS); do \
	  $(GRADE_CHECKS_MAKE) $$check $(GRADE_CHECKS_VARS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "grade-checks on $(GRADE_CHECKS_DATA): FAIL$$failed"; exit 1; fi; \
	echo "grade-checks on $(GRADE_CHECKS_DATA): PASS"

# the grade's checks and the spare checks on revision B's databases
.PHONY: rev-b-checks
rev-b-checks:
	$(GRADE_CHECKS_MAKE) grade-checks GRADE_CHECKS_DATA=rev_b

# the same on revision B1's top
.PHONY: rev-b1-checks
rev-b1-checks:
	$(GRADE_CHECKS_MAKE) grade-checks GRADE_CHECKS_DATA=rev_b1

# the same on the four-bank derivative's levels
.PHONY: b4-checks
b4-checks: mend-src
	$(GRADE_CHECKS_MAKE) grade-checks GRADE_CHECKS_DATA=b4

# No cell but the port buffer between a lane input port and its partition
# pin, with each path's delay at SS and FF from the top's parasitics.
# LANE_INPUTS_EDIT names a script that edits the top first, for a test
# input, and then no delays are taken, because the parasitics no longer
# match.
LANE_INPUTS_BUILD = $(GRADE_CHECKS_BUILD)/lane_inputs
LANE_INPUTS_LOG = $(LANE_INPUTS_BUILD)/lane_inputs.log
LANE_INPUTS_DEF ?= $(GRADE_CHECKS_TOP_FINAL)/nhu_top.def
LANE_INPUTS_SPEF ?= $(GRADE_CHECKS_TOP_FINAL)/nhu_top.spef
LANE_INPUTS_SDC ?= $(GRADE_CHECKS_SDC)
LANE_INPUTS_EDIT ?=
LANE_INPUTS_LIBS_slow = $(if $(LANE_INPUTS_EDIT),,$(CHECKS_LIBS_slow) $(GRADE_CHECKS_REPLICA_VIEWS)/nhu_replica_slow.lib)
LANE_INPUTS_LIBS_fast = $(if $(LANE_INPUTS_EDIT),,$(CHECKS_LIBS_fast) $(GRADE_CHECKS_REPLICA_VIEWS)/nhu_replica_fast.lib)

.PHONY: lane-inputs
lane-inputs:
	rm -rf $(LANE_INPUTS_BUILD)
	mkdir -p $(LANE_INPUTS_BUILD)
	CHECK_LEFS="$(CHECKS_LEFS) $(GRADE_CHECKS_REPLICA_VIEWS)/nhu_replica.lef" CHECK_DEF=$(LANE_INPUTS_DEF) \
	  CHECK_LIBS_slow="$(LANE_INPUTS_LIBS_slow)" CHECK_LIBS_fast="$(LANE_INPUTS_LIBS_fast)" \
	  CHECK_SPEF=$(LANE_INPUTS_SPEF) CHECK_SDC=$(LANE_INPUTS_SDC) CHECK_EDIT=$(LANE_INPUTS_EDIT) \
	  CHECK_REPORT=$(LANE_INPUTS_BUILD)/report.txt \
	  $(CHECKS_LAYOUT) $(GRADE_CHECKS_ROOT)/scripts/lane_inputs.tcl > $(LANE_INPUTS_LOG) 2>&1; \
	status=$$?; \
	grep "^FAIL" $(LANE_INPUTS_LOG) | head -12; \
	grep "^lane_inputs" $(LANE_INPUTS_LOG) || tail -5 $(LANE_INPUTS_LOG); \
	grep -q "^lane_inputs: PASS" $(LANE_INPUTS_LOG) || status=1; \
	if grep -qE "STA-(1647|1650|1651|1652|1653|1654|1655)|has no (node|pin|net)" $(LANE_INPUTS_LOG); then \
	  echo "FAIL $(LANE_INPUTS_SPEF) does not match $(LANE_INPUTS_DEF)"; status=1; fi; \
	echo "every port and cell in $(LANE_INPUTS_BUILD)/report.txt"; \
	exit $$status

# Hold cells of both levels by the class of the worst hold path through each
# at FF. GRADE_CHECKS_DATA selects the releases' databases, and each path can
# be given on its own for a new layout. HOLD_CELLS_EDIT names a script that
# edits the partition's database first, for a bad input.
HOLD_CELLS_BUILD ?= $(GRADE_CHECKS_BUILD)/hold_cells
HOLD_CELLS_REPLICA_FINAL ?= $(GRADE_CHECKS_REPLICA_FINAL)
HOLD_CELLS_REPLICA_VIEWS ?= $(GRADE_CHECKS_REPLICA_VIEWS)
HOLD_CELLS_REPLICA_SDC ?= $(GRADE_CHECKS_REPLICA_SDC)
HOLD_CELLS_TOP_FINAL ?= $(GRADE_CHECKS_TOP_FINAL)
HOLD_CELLS_TOP_SDC ?= $(GRADE_CHECKS_SDC)
HOLD_CELLS_EDIT ?=

.PHONY: hold-cells
hold-cells:
	rm -rf $(HOLD_CELLS_BUILD)
	mkdir -p $(HOLD_CELLS_BUILD)
	CHECK_LEFS="$(CHECKS_LEFS)" CHECK_LIBS="$(CHECKS_LIBS_fast)" CHECK_EDIT=$(HOLD_CELLS_EDIT) \
	  CHECK_DEF=$(HOLD_CELLS_REPLICA_FINAL)/nhu_replica.def CHECK_SPEF=$(HOLD_CELLS_REPLICA_FINAL)/nhu_replica.spef \
	  CHECK_SDC=$(HOLD_CELLS_REPLICA_SDC) \
	  $(CHECKS_LAYOUT) $(GRADE_CHECKS_ROOT)/scripts/hold_cells.tcl > $(HOLD_CELLS_BUILD)/nhu_replica.log 2>&1 || true
	CHECK_LEFS="$(CHECKS_LEFS) $(HOLD_CELLS_REPLICA_VIEWS)/nhu_replica.lef" \
	  CHECK_LIBS="$(CHECKS_LIBS_fast) $(HOLD_CELLS_REPLICA_VIEWS)/nhu_replica_fast.lib" \
	  CHECK_DEF=$(HOLD_CELLS_TOP_FINAL)/nhu_top.def CHECK_SPEF=$(HOLD_CELLS_TOP_FINAL)/nhu_top.spef \
	  CHECK_SDC=$(HOLD_CELLS_TOP_SDC) \
	  $(CHECKS_LAYOUT) $(GRADE_CHECKS_ROOT)/scripts/hold_cells.tcl > $(HOLD_CELLS_BUILD)/nhu_top.log 2>&1 || true
	python3 $(GRADE_CHECKS_ROOT)/scripts/hold_cells.py --cells-dir $(HOLD_CELLS_BUILD) \
	  --logs $(HOLD_CELLS_BUILD)/nhu_replica.log $(HOLD_CELLS_BUILD)/nhu_top.log \
	  --data $(HOLD_CELLS_REPLICA_FINAL)/nhu_replica.def $(HOLD_CELLS_TOP_FINAL)/nhu_top.def \
	  > $(HOLD_CELLS_BUILD)/summary.txt; status=$$?; cat $(HOLD_CELLS_BUILD)/summary.txt; exit $$status
