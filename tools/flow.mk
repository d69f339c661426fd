FLOW_HOME ?= /opt/orfs/flow
NHU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(NHU_ROOT)/flow/common/asap7.mk

NUM_CORES ?= 8
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad

# partition paths
REPLICA_BUILD ?= $(NHU_ROOT)/build/replica
REPLICA_CONFIG = $(NHU_ROOT)/flow/nhu_replica/config.mk
REPLICA_SDC = $(NHU_ROOT)/constraints/nhu_replica_func.sdc
REPLICA_DESIGN = $(NHU_ROOT)/designs/nhu_replica.json
REPLICA_RTL ?= $(addprefix $(NHU_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REPLICA_DESIGN)))
REPLICA_SYNTH = $(REPLICA_BUILD)/synth
REPLICA_NETLIST = $(REPLICA_SYNTH)/nhu_replica.v
REPLICA_STAMPS = $(REPLICA_BUILD)/stamps
REPLICA_RESULTS = $(REPLICA_BUILD)/orfs/results/asap7/nhu_replica/base
REPLICA_LOGS = $(REPLICA_BUILD)/orfs/logs/asap7/nhu_replica/base
REPLICA_REPORTS = $(REPLICA_BUILD)/orfs/reports/asap7/nhu_replica/base
REPLICA_EQUIV = $(REPLICA_BUILD)/equiv
REPLICA_FINAL = $(REPLICA_BUILD)/final

REPLICA_ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(REPLICA_CONFIG) WORK_HOME=$(REPLICA_BUILD)/orfs FLOW_VARIANT=base \
  OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES=$(REPLICA_NETLIST)

# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content and never on a new date.
define content-stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# scripts that only the grade's flow runs
ROUTE_ECO_SCRIPTS = $(addprefix $(NHU_ROOT)/flow/common/,route_eco.tcl timing_setup.tcl write_layout_def.tcl scan_order.tcl) \
  $(NHU_ROOT)/scripts/extract_spef.tcl $(NHU_ROOT)/tools/timing_setup_tool.tcl $(NHU_ROOT)/tools/repair_tool.tcl \
  $(NHU_ROOT)/flow/nhu_replica/pre_global_route.tcl

REPLICA_SYNTH_INPUTS = $(REPLICA_RTL) $(REPLICA_SDC) $(NHU_ROOT)/tools/synth.tcl $(NHU_ROOT)/flow/common/asap7.mk $(REPLICA_CONFIG)
REPLICA_FLOORPLAN_INPUTS = $(REPLICA_NETLIST) $(REPLICA_SDC) $(REPLICA_CONFIG) \
  $(filter-out %/views.tcl $(ROUTE_ECO_SCRIPTS),$(wildcard $(NHU_ROOT)/flow/common/*.tcl)) $(NHU_ROOT)/flow/nhu_replica/floorplan.tcl \
  $(NHU_ROOT)/flow/nhu_replica/pdn.tcl $(REPLICA_FLOORPLAN_EXTRA)
REPLICA_PLACE_INPUTS = $(REPLICA_STAMPS)/floorplan $(NHU_ROOT)/flow/nhu_replica/pins.tcl \
  $(NHU_ROOT)/flow/nhu_replica/pins_frozen.tcl $(NHU_ROOT)/flow/nhu_replica/frozen_pins.tsv $(REPLICA_PLACE_EXTRA)

$(eval $(call content-stamp,$(REPLICA_STAMPS)/synth,$(REPLICA_SYNTH_INPUTS)))
$(eval $(call content-stamp,$(REPLICA_STAMPS)/floorplan,$(REPLICA_FLOORPLAN_INPUTS)))
$(eval $(call content-stamp,$(REPLICA_STAMPS)/place,$(REPLICA_PLACE_INPUTS)))

# synthesis, slow corner
.PHONY: synth-replica
synth-replica: $(REPLICA_NETLIST)

$(REPLICA_NETLIST): $(REPLICA_STAMPS)/synth
	@mkdir -p $(REPLICA_SYNTH)
	SYNTH_TOP=nhu_replica SYNTH_OUT=$(REPLICA_SYNTH) SYNTH_RTL="$(REPLICA_RTL)" SYNTH_SDC=$(REPLICA_SDC) \
	SYNTH_LIBS="$(NHU_SLOW_LIBS)" SYNTH_MACRO_LIBS="$(NHU_MACRO_LIBS)" SYNTH_DONT_USE="$(NHU_DONT_USE)" \
	SYNTH_BLACKBOXES= NUM_CORES=$(NUM_CORES) \
	$(GATESYN) --run-record $(REPLICA_SYNTH)/run.json $(NHU_ROOT)/tools/synth.tcl > $(REPLICA_SYNTH)/synth.log 2>&1 \
	  || { tail -30 $(REPLICA_SYNTH)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(REPLICA_SYNTH)/synth.log || true

# floorplan: netlist in, macros, scan swap, taps and grid
.PHONY: floorplan-replica
floorplan-replica: $(REPLICA_RESULTS)/2_floorplan.odb

$(REPLICA_RESULTS)/2_floorplan.odb: $(REPLICA_STAMPS)/floorplan
	@mkdir -p $(REPLICA_RESULTS)
	cp $(REPLICA_NETLIST) $(REPLICA_RESULTS)/1_2_yosys.v
	cp $(REPLICA_SDC) $(REPLICA_RESULTS)/1_2_yosys.sdc
	$(REPLICA_ORFS) do-1_synth do-floorplan

# placement: pins, global placement with scan stitching, repair, legalization
.PHONY: place-replica place-gp-replica
place-gp-replica: $(REPLICA_RESULTS)/3_3_place_gp.odb
place-replica: $(REPLICA_RESULTS)/3_place.odb

$(REPLICA_RESULTS)/3_3_place_gp.odb: $(REPLICA_RESULTS)/2_floorplan.odb $(REPLICA_STAMPS)/place
	$(REPLICA_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(REPLICA_RESULTS)/3_place.odb: $(REPLICA_RESULTS)/3_3_place_gp.odb
	$(REPLICA_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(REPLICA_RESULTS)/3_place.def $(REPLICA_BUILD)/placed.def

# clock tree: SRAM clocks on the register tree, then setup and hold repair at both corners
REPLICA_CTS_INPUTS = $(REPLICA_STAMPS)/place $(NHU_ROOT)/flow/nhu_replica/pre_cts.tcl \
  $(NHU_ROOT)/flow/nhu_replica/post_cts.tcl $(if $(REPLICA_ROUTE_ECO),$(ROUTE_ECO_SCRIPTS))
$(eval $(call content-stamp,$(REPLICA_STAMPS)/cts,$(REPLICA_CTS_INPUTS)))

.PHONY: cts-replica
cts-replica: $(REPLICA_RESULTS)/4_cts.odb

$(REPLICA_RESULTS)/4_cts.odb: $(REPLICA_RESULTS)/3_place.odb $(REPLICA_STAMPS)/cts
	$(REPLICA_ORFS) do-4_1_cts do-4_cts

# Equivalence gates: a stage named in REPLICA_EQUIV_GATES (4_cts after the
# scan order, 5_route after the last repair) is proven before the next
# stage starts.
REPLICA_EQUIV_GATES ?=
replica-gate = $(if $(filter $(1),$(REPLICA_EQUIV_GATES)),$(REPLICA_EQUIV)/$(1).txt)

# global route with repair at both corners, detailed route, fill cells
.PHONY: grt-replica route-replica final-replica
grt-replica: $(REPLICA_RESULTS)/5_1_grt.odb
route-replica: $(REPLICA_RESULTS)/5_route.odb
final-replica: $(REPLICA_FINAL)/nhu_replica.gds

$(REPLICA_RESULTS)/5_1_grt.odb: $(REPLICA_RESULTS)/4_cts.odb $(call replica-gate,4_cts)
	$(REPLICA_ORFS) do-5_1_grt

$(REPLICA_RESULTS)/5_route.odb: $(REPLICA_RESULTS)/5_1_grt.odb $(if $(REPLICA_ROUTE_ECO),$(ROUTE_ECO_SCRIPTS))
	$(REPLICA_ORFS) do-5_2_route do-5_3_fillcell
ifeq ($(REPLICA_ROUTE_ECO),)
	$(REPLICA_ORFS) do-5_route do-5_route.sdc
else
	$(call route-eco,$(REPLICA_ORFS),$(REPLICA_RESULTS),$(REPLICA_LOGS),$(ROUTE_ECO_LEFS),$(REPLICA_SDC))
endif
	@grep -h "DRT-0199\|DRT-9910" $(REPLICA_LOGS)/5_2_route.log | tail -2

# The last repair on the routed database, with the open extractor's
# parasitics of the layout: $(1) the flow's command, $(2) its results and
# $(3) its logs, $(4) the LEFs of the layout, $(5) the mode's SDC.
ROUTE_ECO_LEFS = $(NHU_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(NHU_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(NHU_MACRO_LEFS)
ROUTE_ECO_SETUP_MARGIN ?= 5
ROUTE_ECO_HOLD_KEEP ?= 8
ROUTE_ECO_HOLD_MARGIN ?= 2
ROUTE_ECO_PORT_MARGIN ?= 60

define route-eco
	LAYOUT_DB=$(2)/5_3_fillcell.odb LAYOUT_DEF=$(2)/5_3_fillcell.def \
	  $(LAYPNR) -exit -no_splash $(NHU_ROOT)/flow/common/write_layout_def.tcl > $(3)/5_4_route_eco_def.log 2>&1 \
	  || { tail -5 $(3)/5_4_route_eco_def.log; exit 1; }
	EXTRACT_LEFS="$(4)" EXTRACT_DEF=$(2)/5_3_fillcell.def EXTRACT_WIRE_RC=$(NHU_PLATFORM_DIR)/setRC.tcl \
	  EXTRACT_RULES=$(NHU_PLATFORM_DIR)/rcx_patterns.rules EXTRACT_SPEF=$(2)/5_3_fillcell.spef \
	  $(OPENROAD) -no_splash -no_init -threads $(NUM_CORES) -exit $(NHU_ROOT)/scripts/extract_spef.tcl \
	  > $(3)/5_4_route_eco_extract.log 2>&1 || { tail -5 $(3)/5_4_route_eco_extract.log; exit 1; }
	rm -f $(2)/5_4_route_eco.odb
	$(1) run RUN_SCRIPT=$(NHU_ROOT)/flow/common/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco \
	  ROUTE_ECO_START=5_3_fillcell ROUTE_ECO_SDC=5_1_grt.sdc ROUTE_ECO_SPEF=$(2)/5_3_fillcell.spef NHU_TIMING_SDC=$(5) \
	  NHU_TIMING_TOOL_TCL=$(NHU_ROOT)/tools/timing_setup_tool.tcl \
	  ROUTE_ECO_SETUP_MARGIN=$(ROUTE_ECO_SETUP_MARGIN) ROUTE_ECO_HOLD_KEEP=$(ROUTE_ECO_HOLD_KEEP) ROUTE_ECO_HOLD_MARGIN=$(ROUTE_ECO_HOLD_MARGIN) ROUTE_ECO_PORT_MARGIN=$(ROUTE_ECO_PORT_MARGIN) > /dev/null
	@test -f $(2)/5_4_route_eco.odb || { tail -30 $(3)/5_4_route_eco.log; echo "route eco failed"; exit 1; }
	@grep -h "^route eco" $(3)/5_4_route_eco.log
	cp $(2)/5_4_route_eco.odb $(2)/5_route.odb
	cp $(2)/5_4_route_eco.sdc $(2)/5_route.sdc
endef

# final database, extraction and the merged GDS, copied where sign-off reads them
$(REPLICA_FINAL)/nhu_replica.gds: $(REPLICA_RESULTS)/5_route.odb $(call replica-gate,5_route)
	$(REPLICA_ORFS) do-finish do-gds
	@mkdir -p $(REPLICA_FINAL)
	cp $(REPLICA_RESULTS)/6_final.def $(REPLICA_FINAL)/nhu_replica.def
	cp $(REPLICA_RESULTS)/6_final.odb $(REPLICA_FINAL)/nhu_replica.odb
	cp $(REPLICA_RESULTS)/6_final.v $(REPLICA_FINAL)/nhu_replica.v
	cp $(REPLICA_RESULTS)/6_final.spef $(REPLICA_FINAL)/nhu_replica.spef
	cp $(REPLICA_RESULTS)/6_final.sdc $(REPLICA_FINAL)/nhu_replica.sdc
	cp $(REPLICA_RESULTS)/6_final.gds $(REPLICA_FINAL)/nhu_replica.gds

# the project's own check of the placed partition and the flow's settings
REPLICA_CHECK_DB ?= $(REPLICA_RESULTS)/3_place.odb

.PHONY: check-floorplan
check-floorplan:
	CHECK_DB=$(REPLICA_CHECK_DB) $(if $(REPLICA_COLUMN_MACROS),NHU_COLUMN_MACROS="$(REPLICA_COLUMN_MACROS)") $(REPLICA_ORFS) command \
	  OPENROAD_ARGS="-exit -no_splash $(NHU_ROOT)/scripts/check_floorplan.tcl"

# every mode's SDC on the placed partition: no unmatched name, no unconstrained endpoint
REPLICA_SHIFT_SDC ?= $(NHU_ROOT)/constraints/nhu_replica_shift.sdc

.PHONY: check-constraints
check-constraints:
	for sdc in $(REPLICA_SDC) $(REPLICA_SHIFT_SDC); do \
	  CHECK_DB=$(REPLICA_CHECK_DB) CHECK_SDC=$$sdc $(REPLICA_ORFS) command SCAN_EN_FREE=0 \
	    OPENROAD_ARGS="-exit -no_splash $(NHU_ROOT)/flow/common/check_constraints.tcl" || exit 1; \
	done

# Equivalence of a stage's netlist with the RTL, scan held off: $(1) the
# database, $(2) the folder, $(3) the stage, $(4) the report, $(5) the
# design's options. A failed proof leaves its report as STAGE.failed.txt.
# EQUIV_EDIT names a script that edits a copy of the database first, for a
# bad input.
EQUIV_EDIT ?=
EQUIV_THREADS ?= 4

define equiv-proof
	@mkdir -p $(2)
	rm -f $(4) $(4:.txt=.failed.txt)
	$(if $(EQUIV_EDIT),EDIT_DB=$(1) EDIT_SCRIPT=$(abspath $(EQUIV_EDIT)) EDIT_OUT=$(2)/$(3)_edited.odb $(LAYPNR) -exit -no_splash $(NHU_ROOT)/scripts/edit_db_copy.tcl > $(2)/$(3)_edit.log 2>&1 || { tail -5 $(2)/$(3)_edit.log; exit 1; })
	CHECK_DB=$(if $(EQUIV_EDIT),$(2)/$(3)_edited.odb,$(1)) NETLIST_OUT=$(2)/$(3).v \
	  $(LAYPNR) -exit -no_splash $(NHU_ROOT)/flow/common/write_netlist.tcl > $(2)/$(3)_write.log 2>&1
	python3 $(NHU_ROOT)/tools/equiv.py $(5) --netlist $(2)/$(3).v --name $(3) \
	  --work $(2)/run_$(3) --report $(4:.txt=.failed.txt) && mv $(4:.txt=.failed.txt) $(4)
endef

REPLICA_EQUIV_OPTIONS = --top nhu_replica --rtl $(REPLICA_RTL) --libs $(NHU_SLOW_LIBS) $(NHU_MACRO_LIBS) \
  --stages $(REPLICA_SYNTH)/stages --threads $(EQUIV_THREADS) --wall 600

# equivalence of the netlist after global placement with the RTL;
# EQUIV_STAGE=6_final proves the routed netlist, after the repairs that
# follow the clock tree
EQUIV_STAGE ?= 3_3_place_gp
EQUIV_NAME = $(if $(filter 3_3_place_gp,$(EQUIV_STAGE)),placed,$(EQUIV_STAGE))

.PHONY: equiv-replica
equiv-replica: $(REPLICA_RESULTS)/$(EQUIV_STAGE).odb
	$(call equiv-proof,$<,$(REPLICA_EQUIV),$(EQUIV_NAME),$(REPLICA_EQUIV)/$(EQUIV_NAME).txt,$(REPLICA_EQUIV_OPTIONS))

# equivalence gates of the stages in REPLICA_EQUIV_GATES
$(REPLICA_EQUIV)/%.txt: $(REPLICA_RESULTS)/%.odb
	$(call equiv-proof,$<,$(REPLICA_EQUIV),$*,$@,$(REPLICA_EQUIV_OPTIONS))

# CI: the partition through placement, its checks, then equivalence
.PHONY: ci-flow
ci-flow: place-replica
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-constraints check-floorplan equiv-replica

# placed timing of the macro read paths at SS
.PHONY: read-paths-replica
read-paths-replica: $(REPLICA_RESULTS)/3_place.odb
	CHECK_DB=$< CHECK_SDC=$(REPLICA_SDC) $(REPLICA_ORFS) command \
	  OPENROAD_ARGS="-exit -no_splash $(NHU_ROOT)/scripts/read_paths.tcl" > $(REPLICA_BUILD)/read_paths.txt 2>&1 \
	  || { tail -20 $(REPLICA_BUILD)/read_paths.txt; exit 1; }
	@grep -h "^read path\|^wns\|^tns" $(REPLICA_BUILD)/read_paths.txt

# picture of the placed partition
REPLICA_IMAGE ?= $(NHU_ROOT)/runs/nhu_replica_placed.png
NHU_IMAGE_LEFS = $(NHU_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(NHU_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(NHU_MACRO_LEFS)

.PHONY: image-replica
image-replica: $(REPLICA_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(NHU_IMAGE_LEFS)" IMAGE_DEF=$(REPLICA_RESULTS)/3_place.def \
	  IMAGE_PNG=$(REPLICA_IMAGE) $(OPENROAD) -gui -no_splash $(NHU_ROOT)/flow/common/save_image.tcl

# trial global route of the placed partition, for congestion
.PHONY: route-trial-replica
route-trial-replica: $(REPLICA_RESULTS)/3_place.odb
	$(REPLICA_ORFS) command OPENROAD_ARGS="-exit -no_splash $(NHU_ROOT)/flow/common/route_trial.tcl" \
	  > $(REPLICA_LOGS)/3_route_trial.log 2>&1 || { tail -20 $(REPLICA_LOGS)/3_route_trial.log; exit 1; }
	@grep -i "overflow\|GRT-0096\|GRT-0018" $(REPLICA_LOGS)/3_route_trial.log | tail -8

# static drop of the placed partition over its M6 pins
.PHONY: ir-replica
ir-replica: $(REPLICA_RESULTS)/3_place.odb
	$(REPLICA_ORFS) command OPENROAD_ARGS="-exit -no_splash $(NHU_ROOT)/flow/common/ir_placed.tcl" \
	  > $(REPLICA_LOGS)/3_ir.log 2>&1 || { tail -20 $(REPLICA_LOGS)/3_ir.log; exit 1; }
	@grep -h "Worstcase IR drop\|Percentage drop" $(REPLICA_LOGS)/3_ir.log

# views of the partition for the top, one corner a session
REPLICA_VIEWS = $(REPLICA_BUILD)/views
REPLICA_VIEW_DB ?= $(firstword $(wildcard $(REPLICA_RESULTS)/6_final.odb) $(REPLICA_RESULTS)/3_place.odb)
REPLICA_VIEW_SPEF ?= $(if $(filter %6_final.odb,$(REPLICA_VIEW_DB)),$(REPLICA_RESULTS)/6_final.spef)
NHU_VIEW_LIBS_slow = $(NHU_SLOW_LIBS)
NHU_VIEW_LIBS_typical = $(subst _SS_,_TT_,$(NHU_SLOW_LIBS))
NHU_VIEW_LIBS_fast = $(subst _SS_,_FF_,$(NHU_SLOW_LIBS))

.PHONY: views-replica
views-replica: $(REPLICA_VIEW_DB)
	@mkdir -p $(REPLICA_VIEWS)
	for corner in slow typical fast; do \
	  case $$corner in slow) libs="$(NHU_VIEW_LIBS_slow)";; typical) libs="$(NHU_VIEW_LIBS_typical)";; fast) libs="$(NHU_VIEW_LIBS_fast)";; esac; \
	  VIEW_CELL=nhu_replica VIEW_CORNER=$$corner VIEW_LIBS="$$libs $(NHU_MACRO_LIBS)" VIEW_DB=$(REPLICA_VIEW_DB) VIEW_SPEF=$(REPLICA_VIEW_SPEF) \
	  VIEW_SDC=$(REPLICA_SDC) VIEW_OUT=$(REPLICA_VIEWS) PLATFORM_DIR=$(NHU_PLATFORM_DIR) \
	  $(LAYPNR) -exit -no_splash -threads $(NUM_CORES) $(NHU_ROOT)/flow/common/views.tcl > $(REPLICA_VIEWS)/$$corner.log 2>&1 \
	    || { tail -20 $(REPLICA_VIEWS)/$$corner.log; exit 1; }; \
	done
	@grep -h "^worst slack" $(REPLICA_VIEWS)/*.log || true
	@ls -l $(REPLICA_VIEWS)/nhu_replica*.lib $(REPLICA_VIEWS)/nhu_replica.lef

# picture of the routed partition, signal wires without the supply mesh
REPLICA_ROUTED_IMAGE ?= $(NHU_ROOT)/runs/nhu_replica_routed.png

.PHONY: image-routed-replica
image-routed-replica: $(REPLICA_FINAL)/nhu_replica.gds
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(NHU_IMAGE_LEFS)" IMAGE_DEF=$(REPLICA_RESULTS)/6_final.def \
	  IMAGE_PNG=$(REPLICA_ROUTED_IMAGE) IMAGE_RESOLUTION=0.15 $(OPENROAD) -gui -no_splash $(NHU_ROOT)/flow/nhu_top/routed_image.tcl
