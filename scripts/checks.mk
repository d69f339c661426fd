CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# spare flops that a metal change put on a scan chain
CHAIN_SPARES ?=
export CHAIN_SPARES
include $(CHECKS_ROOT)/tools/sim.mk
FLOW_HOME ?= /opt/orfs/flow
ifndef NHU_SLOW_LIBS
include $(CHECKS_ROOT)/flow/common/asap7.mk
endif

CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks
CHECKS_PICTURES ?= $(CHECKS_ROOT)/runs

# each level's routed layout once it exists, else its placed one
CHECKS_REPLICA_DEF ?= $(firstword $(wildcard $(CHECKS_ROOT)/build/replica/final/nhu_replica.def) \
  $(CHECKS_ROOT)/build/replica/placed.def)
CHECKS_TOP_DEF ?= $(firstword $(wildcard $(CHECKS_ROOT)/build/top/final/nhu_top.def) \
  $(CHECKS_ROOT)/build/top/placed.def)
CHECKS_REPLICA_LEF ?= $(CHECKS_ROOT)/build/replica/views/nhu_replica.lef
CHECKS_REPLICA_CHAINS ?= $(CHECKS_ROOT)/build/replica/orfs/reports/asap7/nhu_replica/base/scan_chains.txt
CHECKS_TOP_CHAINS ?= $(CHECKS_ROOT)/build/top/orfs/reports/asap7/nhu_top/base/scan_chains.txt

CHECKS_LEFS = $(NHU_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(NHU_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(NHU_MACRO_LEFS)
CHECKS_LIBS_slow = $(NHU_SLOW_LIBS) $(NHU_MACRO_LIBS)
CHECKS_LIBS_fast = $(subst _SS_,_FF_,$(NHU_SLOW_LIBS)) $(NHU_MACRO_LIBS)
CHECKS_MACRO_MODELS ?= $(CHECKS_ROOT)/tb/macros/fakeram_256x64.sv $(CHECKS_ROOT)/tb/macros/fakeram_256x128.sv

.PHONY: project-checks scan-shift four-state flat-timing vt-share ir-maps reset-paths
project-checks: scan-shift four-state flat-timing vt-share ir-maps reset-paths

# Scan shift through every chain of the stitched netlists, partition alone
# and top with its four copies. SCAN_SHIFT_EDIT names a script that edits
# the partition's database first, for a bad input.
SCAN_BUILD = $(CHECKS_BUILD)/scan_shift
SCAN_SHIFT_EDIT ?=
SCAN_SHIFT_SEED ?= 1

scan-shift:
	rm -rf $(SCAN_BUILD)
	mkdir -p $(SCAN_BUILD)/nhu_replica $(SCAN_BUILD)/nhu_top
	CHECK_LEFS="$(CHECKS_LEFS)" CHECK_DEF=$(CHECKS_REPLICA_DEF) CHECK_EDIT=$(SCAN_SHIFT_EDIT) \
	  CHECK_NETLIST=$(SCAN_BUILD)/nhu_replica.v $(CHECKS_LAYOUT) $(CHECKS_ROOT)/scripts/scan_shift.tcl \
	  > $(SCAN_BUILD)/nhu_replica_netlist.log 2>&1 || { tail -5 $(SCAN_BUILD)/nhu_replica_netlist.log; exit 1; }
	CHECK_LEFS="$(CHECKS_LEFS) $(CHECKS_REPLICA_LEF)" CHECK_DEF=$(CHECKS_TOP_DEF) \
	  CHECK_NETLIST=$(SCAN_BUILD)/nhu_top.v $(CHECKS_LAYOUT) $(CHECKS_ROOT)/scripts/scan_shift.tcl \
	  > $(SCAN_BUILD)/nhu_top_netlist.log 2>&1 || { tail -5 $(SCAN_BUILD)/nhu_top_netlist.log; exit 1; }

	python3 $(CHECKS_ROOT)/scripts/scan_shift.py prepare --out $(SCAN_BUILD)/nhu_replica --chains 8 \
	  --netlist $(SCAN_BUILD)/nhu_replica.v --report $(CHECKS_REPLICA_CHAINS) --copies 1 \
	  --lib $(NHU_SLOW_LIBS) --model $(CHECKS_MACRO_MODELS) \
	  --bench $(CHECKS_ROOT)/tb/scan/scan_chain_check.sv $(CHECKS_ROOT)/tb/scan/nhu_replica_shift_tb.sv
	python3 $(CHECKS_ROOT)/scripts/scan_shift.py prepare --out $(SCAN_BUILD)/nhu_top --chains 9 \
	  --netlist $(SCAN_BUILD)/nhu_top.v $(SCAN_BUILD)/nhu_replica.v \
	  --report $(CHECKS_REPLICA_CHAINS) $(CHECKS_TOP_CHAINS) --copies 4 1 \
	  --lib $(NHU_SLOW_LIBS) --model $(CHECKS_MACRO_MODELS) \
	  --bench $(CHECKS_ROOT)/tb/scan/scan_chain_check.sv $(CHECKS_ROOT)/tb/scan/nhu_top_shift_tb.sv

	status=0; \
	for level in nhu_replica nhu_top; do \
	  $(call checks_simulate,$(SCAN_BUILD)/$$level/files.f,$${level}_shift_tb,$(SCAN_SHIFT_SEED)) \
	    > $(SCAN_BUILD)/$$level/sim.log 2>&1; \
	  python3 $(CHECKS_ROOT)/scripts/scan_shift.py judge --level $$level --log $(SCAN_BUILD)/$$level/sim.log \
	    --status $$? --chains $$(sed -n 's/^localparam int CHAINS = \([0-9]*\);/\1/p' $(SCAN_BUILD)/$$level/scan_chains.svh) \
	    || status=1; \
	done; \
	exit $$status

# Four-state run of the top's RTL: control outputs never unknown after
# reset, idle and under traffic. FOUR_STATE_PATCH is applied to a copy of the
# RTL, for a bad input.
FOUR_STATE_BUILD = $(CHECKS_BUILD)/four_state
FOUR_STATE_PATCH ?=
FOUR_STATE_SEED ?= 1
FOUR_STATE_DESIGN ?= designs/nhu_top.json

four-state:
	python3 $(CHECKS_ROOT)/scripts/four_state.py prepare --out $(FOUR_STATE_BUILD) --patch "$(FOUR_STATE_PATCH)" \
	  --design $(FOUR_STATE_DESIGN) \
	  --model $(CHECKS_MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_L.sv \
	  --bench tb/four_state/nhu_four_state_tb.sv
	$(call checks_simulate,$(FOUR_STATE_BUILD)/files.f,nhu_four_state_tb,$(FOUR_STATE_SEED)) \
	  > $(FOUR_STATE_BUILD)/sim.log 2>&1; \
	python3 $(CHECKS_ROOT)/scripts/four_state.py judge --log $(FOUR_STATE_BUILD)/sim.log --status $$?

# Flat timing of both levels in one session a corner and mode, on each
# level's final netlist and SPEF once they exist. Without them
# (FLAT_REPLICA_NETLIST, FLAT_REPLICA_SPEF_slow, _fast, and the same for the
# top), a level is timed on placement parasitics from its layout.
# FLAT_REPLICA_EDIT names a script that edits the partition's layout first,
# for a bad input, and then the partition is timed from its layout.
FLAT_BUILD = $(CHECKS_BUILD)/flat_timing
FLAT_REPLICA_EDIT ?=
ifeq ($(FLAT_REPLICA_EDIT),)
FLAT_REPLICA_NETLIST ?= $(if $(wildcard $(CHECKS_ROOT)/build/replica/final/nhu_replica.spef),$(CHECKS_ROOT)/build/replica/final/nhu_replica.v)
FLAT_REPLICA_SPEF_slow ?= $(CHECKS_ROOT)/build/replica/final/nhu_replica.spef
FLAT_REPLICA_SPEF_fast ?= $(CHECKS_ROOT)/build/replica/final/nhu_replica.spef
endif
FLAT_TOP_NETLIST ?= $(if $(wildcard $(CHECKS_ROOT)/build/top/final/nhu_top.spef),$(CHECKS_ROOT)/build/top/final/nhu_top.v)
FLAT_TOP_SPEF_slow ?= $(CHECKS_ROOT)/build/top/final/nhu_top.spef
FLAT_TOP_SPEF_fast ?= $(CHECKS_ROOT)/build/top/final/nhu_top.spef

FLAT_LEVEL = CHECK_STAGE=level PLATFORM_DIR=$(NHU_PLATFORM_DIR) CHECK_LIBS="$(CHECKS_LIBS_slow)"
ifeq ($(FLAT_REPLICA_NETLIST),)
FLAT_REPLICA_STEP = $(FLAT_LEVEL) CHECK_LEFS="$(CHECKS_LEFS)" CHECK_DEF=$(CHECKS_REPLICA_DEF) CHECK_EDIT=$(FLAT_REPLICA_EDIT) \
  CHECK_SPEF=$(FLAT_BUILD)/nhu_replica.spef CHECK_NETLIST=$(FLAT_BUILD)/nhu_replica.v \
  $(CHECKS_LAYOUT) $(CHECKS_ROOT)/scripts/flat_timing.tcl > $(FLAT_BUILD)/nhu_replica_level.log 2>&1
override FLAT_REPLICA_NETLIST = $(FLAT_BUILD)/nhu_replica.v
FLAT_REPLICA_SPEF_slow = $(FLAT_BUILD)/nhu_replica.spef
FLAT_REPLICA_SPEF_fast = $(FLAT_BUILD)/nhu_replica.spef
endif
ifeq ($(FLAT_TOP_NETLIST),)
FLAT_TOP_STEP = $(FLAT_LEVEL) CHECK_LEFS="$(CHECKS_LEFS) $(CHECKS_REPLICA_LEF)" CHECK_DEF=$(CHECKS_TOP_DEF) \
  CHECK_SPEF=$(FLAT_BUILD)/nhu_top.spef CHECK_NETLIST=$(FLAT_BUILD)/nhu_top.v \
  $(CHECKS_LAYOUT) $(CHECKS_ROOT)/scripts/flat_timing.tcl > $(FLAT_BUILD)/nhu_top_level.log 2>&1
override FLAT_TOP_NETLIST = $(FLAT_BUILD)/nhu_top.v
FLAT_TOP_SPEF_slow = $(FLAT_BUILD)/nhu_top.spef
FLAT_TOP_SPEF_fast = $(FLAT_BUILD)/nhu_top.spef
endif

# the top's constraints of each mode, which a speed grade replaces
FLAT_SDC_func ?= $(CHECKS_ROOT)/constraints/nhu_top_func.sdc
FLAT_SDC_shift ?= $(CHECKS_ROOT)/constraints/nhu_top_shift.sdc

# The partitions' SRAM derate, which the top's constraints leave out, is
# read after the mode's constraints in both grades.
FLAT_DERATE_SDC ?= $(CHECKS_ROOT)/constraints/nhu_flat_derate.sdc

# clocks stay ideal until both levels have their trees
FLAT_CLOCKS ?= $(if $(filter %placed.def %3_place.def,$(CHECKS_REPLICA_DEF) $(CHECKS_TOP_DEF)),ideal,propagated)

define flat-session
	CHECK_STAGE=flat CHECK_CLOCKS=$(FLAT_CLOCKS) CHECK_CORNER=$(1) CHECK_MODE=$(2) CHECK_LEFS="$(CHECKS_LEFS)" CHECK_LIBS="$(CHECKS_LIBS_$(1))" \
	  CHECK_REPLICA_NETLIST=$(FLAT_REPLICA_NETLIST) CHECK_REPLICA_SPEF=$(FLAT_REPLICA_SPEF_$(1)) \
	  CHECK_TOP_NETLIST=$(FLAT_TOP_NETLIST) CHECK_TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) \
	  CHECK_SDC=$(FLAT_SDC_$(2)) CHECK_FLAT_SDC="$(FLAT_DERATE_SDC)" \
	  $(CHECKS_LAYOUT) $(CHECKS_ROOT)/scripts/flat_timing.tcl > $(FLAT_BUILD)/$(2)_$(1).log 2>&1 || true

endef

flat-timing:
	rm -rf $(FLAT_BUILD)
	mkdir -p $(FLAT_BUILD)
	$(if $(FLAT_REPLICA_STEP),$(FLAT_REPLICA_STEP) || { tail -5 $(FLAT_BUILD)/nhu_replica_level.log; exit 1; })
	$(if $(FLAT_TOP_STEP),$(FLAT_TOP_STEP) || { tail -5 $(FLAT_BUILD)/nhu_top_level.log; exit 1; })
	$(foreach corner,slow fast,$(foreach mode,func shift,$(call flat-session,$(corner),$(mode))))
	python3 $(CHECKS_ROOT)/scripts/flat_timing.py $(FLAT_TARGETS) --data "$(notdir $(CHECKS_REPLICA_DEF)) and $(notdir $(CHECKS_TOP_DEF))" \
	  --logs $(foreach corner,slow fast,$(foreach mode,func shift,$(FLAT_BUILD)/$(mode)_$(corner).log)) \
	  > $(FLAT_BUILD)/summary.txt; status=$$?; cat $(FLAT_BUILD)/summary.txt; exit $$status

# Registers that take a reset synchronizer's output straight, whose reset
# assertion is therefore untimed, on the top's final netlist at SS. Only
# the register stage behind each synchronizer may.
RESET_PATHS_BUILD = $(CHECKS_BUILD)/reset_paths
RESET_PATHS_REPLICA_LIB ?= $(dir $(CHECKS_REPLICA_LEF))nhu_replica_slow.lib

reset-paths:
	rm -rf $(RESET_PATHS_BUILD)
	mkdir -p $(RESET_PATHS_BUILD)
	CHECK_LEFS="$(CHECKS_LEFS) $(CHECKS_REPLICA_LEF)" CHECK_LIBS="$(CHECKS_LIBS_slow) $(RESET_PATHS_REPLICA_LIB)" \
	  CHECK_DEF=$(CHECKS_TOP_DEF) CHECK_SPEF=$(FLAT_TOP_SPEF_slow) CHECK_SDC=$(FLAT_SDC_func) \
	  CHECK_REPORT=$(RESET_PATHS_BUILD)/report.tsv \
	  $(CHECKS_LAYOUT) $(CHECKS_ROOT)/scripts/reset_paths.tcl > $(RESET_PATHS_BUILD)/reset_paths.log 2>&1; \
	status=$$?; \
	grep "^reset_paths" $(RESET_PATHS_BUILD)/reset_paths.log || tail -5 $(RESET_PATHS_BUILD)/reset_paths.log; \
	grep -q "^reset_paths: PASS" $(RESET_PATHS_BUILD)/reset_paths.log || status=1; \
	exit $$status

# SLVT share of each level and of the block
vt-share:
	python3 $(CHECKS_ROOT)/scripts/vt_share.py --replica $(CHECKS_REPLICA_DEF) --top $(CHECKS_TOP_DEF)

# Static drop maps of both rails at 1.25 times peak power. The partition
# runs first, because the top draws its power at the partition's landings.
# Given both levels' sign-off folders (IR_MAPS_SIGNOFF_REPLICA, _TOP), the
# maps are drawn from their analysis at the workload's power instead, scaled
# by 1.25 because the drop is linear in the load. IR_MAPS_REPLICA_EDIT names
# a script that edits the partition's layout first, for a bad input.
IR_MAPS_BUILD = $(CHECKS_BUILD)/ir_maps
IR_MAPS_ENV = PLATFORM_DIR=$(NHU_PLATFORM_DIR) CHECK_LIBS="$(CHECKS_LIBS_slow)"
IR_MAPS_SIGNOFF_REPLICA ?=
IR_MAPS_SIGNOFF_TOP ?=
IR_MAPS_REPLICA_EDIT ?=
IR_MAPS_PREFIX ?= checks

ifeq ($(IR_MAPS_SIGNOFF_REPLICA)$(IR_MAPS_SIGNOFF_TOP),)
IR_MAPS_REPLICA_DIR = $(IR_MAPS_BUILD)/nhu_replica
IR_MAPS_TOP_DIR = $(IR_MAPS_BUILD)/nhu_top
IR_MAPS_SCALE = 1.0
else
IR_MAPS_REPLICA_DIR = $(IR_MAPS_SIGNOFF_REPLICA)/ir
IR_MAPS_TOP_DIR = $(IR_MAPS_SIGNOFF_TOP)/ir
IR_MAPS_SCALE = 1.25
endif

ir-maps:
	rm -rf $(IR_MAPS_BUILD)
	mkdir -p $(IR_MAPS_BUILD)
ifeq ($(IR_MAPS_SCALE),1.0)
	$(IR_MAPS_ENV) CHECK_LEVEL=nhu_replica CHECK_OUT=$(IR_MAPS_BUILD)/nhu_replica CHECK_LEFS="$(CHECKS_LEFS)" CHECK_EDIT=$(IR_MAPS_REPLICA_EDIT) \
	  CHECK_DEF=$(CHECKS_REPLICA_DEF) CHECK_SDC=$(CHECKS_ROOT)/constraints/nhu_replica_func.sdc \
	  $(CHECKS_LAYOUT) $(CHECKS_ROOT)/scripts/ir_maps.tcl > $(IR_MAPS_BUILD)/nhu_replica.log 2>&1 \
	  || { tail -5 $(IR_MAPS_BUILD)/nhu_replica.log; exit 1; }
	$(IR_MAPS_ENV) CHECK_LEVEL=nhu_top CHECK_OUT=$(IR_MAPS_BUILD)/nhu_top CHECK_LEFS="$(CHECKS_LEFS) $(CHECKS_REPLICA_LEF)" \
	  CHECK_DEF=$(CHECKS_TOP_DEF) CHECK_SDC=$(CHECKS_ROOT)/constraints/nhu_top_func.sdc \
	  CHECK_REPLICA_POWER=$(IR_MAPS_BUILD)/nhu_replica/power.txt \
	  $(CHECKS_LAYOUT) $(CHECKS_ROOT)/scripts/ir_maps.tcl > $(IR_MAPS_BUILD)/nhu_top.log 2>&1 \
	  || { tail -5 $(IR_MAPS_BUILD)/nhu_top.log; exit 1; }
	grep -h "^power" $(IR_MAPS_BUILD)/nhu_replica.log $(IR_MAPS_BUILD)/nhu_top.log
endif
	python3 $(CHECKS_ROOT)/scripts/ir_maps.py --pictures $(CHECKS_PICTURES) --prefix $(IR_MAPS_PREFIX) --scale $(IR_MAPS_SCALE) \
	  --replica-dir $(IR_MAPS_REPLICA_DIR) --replica-def $(CHECKS_REPLICA_DEF) \
	  --top-dir $(IR_MAPS_TOP_DIR) --top-def $(CHECKS_TOP_DEF) > $(IR_MAPS_BUILD)/summary.txt; \
	status=$$?; cat $(IR_MAPS_BUILD)/summary.txt; exit $$status

# Chain report of a routed top, traced in its own database, for the scan
# shift check of a database that the flow's stitch step did not write.
SCAN_CHAINS_DEF ?= $(CHECKS_TOP_DEF)
SCAN_CHAINS_REPORT ?= $(CHECKS_BUILD)/scan_chains.txt
SCAN_CHAINS_EDIT ?=

.PHONY: scan-chains
scan-chains:
	@mkdir -p $(dir $(SCAN_CHAINS_REPORT))
	CHECK_LEFS="$(CHECKS_LEFS) $(CHECKS_REPLICA_LEF)" CHECK_DEF=$(SCAN_CHAINS_DEF) CHECK_HEAD_INSTANCE=u_replica3 \
	  CHECK_PARTITION_CHAINS=8 CHECK_PORT_HEADS="scan_in[8]" CHECK_REPORT=$(SCAN_CHAINS_REPORT) CHECK_EDIT=$(SCAN_CHAINS_EDIT) \
	  $(CHECKS_LAYOUT) $(CHECKS_ROOT)/scripts/scan_chains.tcl > $(SCAN_CHAINS_REPORT).log 2>&1 \
	  || { tail -5 $(SCAN_CHAINS_REPORT).log; exit 1; }
	grep "^scan_chains" $(SCAN_CHAINS_REPORT).log | tail -1
