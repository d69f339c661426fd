TOP_TOOLS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ifeq ($(filter $(TOP_TOOLS)/flow.mk,$(abspath $(MAKEFILE_LIST))),)
include $(TOP_TOOLS)/flow.mk
endif

# the top runs on four threads
TOP_CORES ?= 4

# top paths
TOP_BUILD ?= $(NHU_ROOT)/build/top
TOP_CONFIG = $(NHU_ROOT)/flow/nhu_top/config.mk
TOP_SDC = $(NHU_ROOT)/constraints/nhu_top_func.sdc
TOP_DESIGN = $(NHU_ROOT)/designs/nhu_top.json
TOP_RTL ?= $(addprefix $(NHU_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN)))
TOP_SYNTH = $(TOP_BUILD)/synth
TOP_NETLIST = $(TOP_SYNTH)/nhu_top.v
TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_RESULTS = $(TOP_BUILD)/orfs/results/asap7/nhu_top/base
TOP_REPORTS = $(TOP_BUILD)/orfs/reports/asap7/nhu_top/base
TOP_IR ?= $(TOP_BUILD)/ir
TOP_IR_PDN ?= $(NHU_ROOT)/flow/nhu_top/pdn.tcl
TOP_IR_REPLICA_LEF ?=

# The partition is a hardened block: its abstract and slow view. Synthesis
# takes the view once it exists, and a black box without arcs before.
TOP_REPLICA_VIEWS ?= $(NHU_ROOT)/build/replica/views
TOP_REPLICA_LEF ?= $(TOP_REPLICA_VIEWS)/nhu_replica.lef
TOP_REPLICA_LIB ?= $(wildcard $(TOP_REPLICA_VIEWS)/nhu_replica_slow.lib)
TOP_REPLICA_FAST_LIB ?= $(wildcard $(TOP_REPLICA_VIEWS)/nhu_replica_fast.lib)
# the partition's final layout, whose GDS the top's merges
TOP_REPLICA_GDS ?= $(NHU_ROOT)/build/replica/final/nhu_replica.gds
TOP_MACRO_LIBS = $(NHU_LIB_DIR)/fakeram_256x128.lib $(TOP_REPLICA_LIB)

# The layout reads a copy of the abstract whose obstructions end at the
# outline; the view's own reach 23 nm past the edge and shut in every pin.
TOP_LAYOUT_LEF = $(TOP_BUILD)/views/nhu_replica.lef

$(TOP_LAYOUT_LEF): $(TOP_REPLICA_LEF) $(NHU_ROOT)/flow/nhu_top/abstract_outline.py
	@mkdir -p $(@D)
	python3 $(NHU_ROOT)/flow/nhu_top/abstract_outline.py $< $@

TOP_ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD)/orfs FLOW_VARIANT=base \
  OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(TOP_CORES) \
  SYNTH_NETLIST_FILES=$(TOP_NETLIST) NHU_REPLICA_LEF=$(TOP_LAYOUT_LEF) NHU_REPLICA_SLOW_LIB=$(TOP_REPLICA_LIB) \
  NHU_REPLICA_FAST_LIB=$(TOP_REPLICA_FAST_LIB)

TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_SDC) $(TOP_MACRO_LIBS) $(NHU_ROOT)/tools/synth.tcl $(NHU_ROOT)/flow/common/asap7.mk $(TOP_CONFIG)
TOP_FLOORPLAN_INPUTS = $(TOP_STAMPS)/synth $(TOP_NETLIST) $(TOP_CONFIG) $(TOP_LAYOUT_LEF) \
  $(NHU_ROOT)/flow/common/scan_swap.tcl $(NHU_ROOT)/flow/common/tapcell.tcl \
  $(addprefix $(NHU_ROOT)/flow/nhu_top/,post_floorplan.tcl floorplan.tcl pins.tcl pdn.tcl bumps.tcl post_pdn.tcl)
TOP_PLACE_INPUTS = $(TOP_STAMPS)/floorplan $(TOP_REPLICA_FAST_LIB) $(NHU_ROOT)/flow/common/post_resize.tcl \
  $(NHU_ROOT)/flow/common/post_detail_place.tcl \
  $(addprefix $(NHU_ROOT)/flow/nhu_top/,scan_stitch.tcl post_global_place.tcl post_detail_place.tcl) $(TOP_PLACE_EXTRA)
TOP_IR_INPUTS = $(NHU_ROOT)/scripts/ir_bare_grid.tcl $(TOP_CONFIG) $(NHU_ROOT)/flow/common/tapcell.tcl \
  $(TOP_IR_PDN) $(TOP_IR_REPLICA_LEF) $(addprefix $(NHU_ROOT)/flow/nhu_top/,floorplan.tcl bumps.tcl)

$(eval $(call content-stamp,$(TOP_STAMPS)/synth,$(TOP_SYNTH_INPUTS)))
$(eval $(call content-stamp,$(TOP_STAMPS)/floorplan,$(TOP_FLOORPLAN_INPUTS)))
$(eval $(call content-stamp,$(TOP_STAMPS)/place,$(TOP_PLACE_INPUTS)))
$(eval $(call content-stamp,$(TOP_IR)/inputs,$(TOP_IR_INPUTS)))

# synthesis, slow corner, the partition kept as a block with its own view
.PHONY: synth-top
synth-top: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_STAMPS)/synth
	@mkdir -p $(TOP_SYNTH)
	SYNTH_TOP=nhu_top SYNTH_OUT=$(TOP_SYNTH) SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_LIBS="$(NHU_SLOW_LIBS)" SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_DONT_USE="$(NHU_DONT_USE)" \
	SYNTH_BLACKBOXES=nhu_replica NUM_CORES=$(TOP_CORES) \
	$(GATESYN) --run-record $(TOP_SYNTH)/run.json $(NHU_ROOT)/tools/synth.tcl > $(TOP_SYNTH)/synth.log 2>&1 \
	  || { tail -30 $(TOP_SYNTH)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(TOP_SYNTH)/synth.log || true

# floorplan: partitions and staging buffers, pins, scan swap, taps, grid from the bumps
.PHONY: floorplan-top
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan

# placement: global placement with scan stitching, port buffers, repair, legalization
.PHONY: place-top
place-top: $(TOP_RESULTS)/3_place.odb

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(TOP_RESULTS)/3_place.def $(TOP_BUILD)/placed.def

# clock tree: own trunk to the partitions, tree builder on the top's registers, repair at both corners
TOP_CTS_INPUTS = $(TOP_STAMPS)/place $(addprefix $(NHU_ROOT)/flow/nhu_top/,pre_cts.tcl post_cts.tcl pre_global_route.tcl) \
  $(if $(TOP_ROUTE_ECO),$(ROUTE_ECO_SCRIPTS) $(TOP_REPLICA_VIEWS)/nhu_replica_slow.insertion $(TOP_REPLICA_VIEWS)/nhu_replica_fast.insertion)
$(eval $(call content-stamp,$(TOP_STAMPS)/cts,$(TOP_CTS_INPUTS)))

.PHONY: cts-top
cts-top: $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts
	$(TOP_ORFS) do-4_1_cts do-4_cts

# Equivalence gates: a stage named in TOP_EQUIV_GATES (4_cts after the scan
# order, 5_route after the last repair) is proven before the next stage
# starts, with the partitions as boxes on both sides.
TOP_EQUIV ?= $(TOP_BUILD)/equiv
TOP_EQUIV_GATES ?=
top-gate = $(if $(filter $(1),$(TOP_EQUIV_GATES)),$(TOP_EQUIV)/$(1).txt)

# global route, judged before anything further: overflow and slack
.PHONY: grt-top route-top
grt-top: $(TOP_RESULTS)/5_1_grt.odb
route-top: $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(call top-gate,4_cts)
	$(TOP_ORFS) do-5_1_grt
	@grep -h "GRT-0096\|overflow" $(TOP_BUILD)/orfs/logs/asap7/nhu_top/base/5_1_grt.log | tail -3

# With TOP_SCAN_OUT_ECO, hold at the core scan outputs is mended on the
# routed database against flat timing of both levels at FF, read in both
# modes from the routed top and the partition's final netlist and
# parasitics, with one session a mode (flow/nhu_top/scan_out_eco.tcl). It
# starts from the filled routed database, or from the last repair's where
# TOP_ROUTE_ECO runs that, and runs again when the content of its scripts or
# of the partition's netlist and parasitics changes.
SCAN_OUT_ECO_SCRIPTS = $(addprefix $(NHU_ROOT)/flow/nhu_top/,scan_out_level.tcl scan_out_flat.tcl scan_out_eco.tcl) \
  $(NHU_ROOT)/scripts/extract_spef.tcl
SCAN_OUT_WORK = $(TOP_BUILD)/scan_out_eco
SCAN_OUT_REPLICA_FINAL = $(dir $(TOP_REPLICA_GDS))
SCAN_OUT_HOLD_MARGIN ?= 5.5
SCAN_OUT_SETUP_KEEP ?= 100
SCAN_OUT_BUFFER ?= BUFx2_ASAP7_75t_R
SCAN_OUT_SDC_func ?= $(TOP_SDC)
SCAN_OUT_SDC_shift ?= $(NHU_ROOT)/constraints/nhu_top_shift.sdc
SCAN_OUT_DERATE_SDC ?= $(NHU_ROOT)/constraints/nhu_flat_derate.sdc
SCAN_OUT_START = $(if $(TOP_ROUTE_ECO),5_4_route_eco,5_3_fillcell)
SCAN_OUT_START_SDC = $(if $(TOP_ROUTE_ECO),5_4_route_eco.sdc,5_1_grt.sdc)
SCAN_OUT_LOGS = $(TOP_BUILD)/orfs/logs/asap7/nhu_top/base
ifneq ($(TOP_SCAN_OUT_ECO),)
$(eval $(call content-stamp,$(TOP_STAMPS)/scan_out,$(SCAN_OUT_ECO_SCRIPTS) $(SCAN_OUT_SDC_func) $(SCAN_OUT_SDC_shift) \
  $(SCAN_OUT_DERATE_SDC) $(SCAN_OUT_REPLICA_FINAL)nhu_replica.v $(SCAN_OUT_REPLICA_FINAL)nhu_replica.spef))
endif

define scan-out-eco
	rm -rf $(SCAN_OUT_WORK)
	mkdir -p $(SCAN_OUT_WORK)
	SCAN_OUT_DB=$(TOP_RESULTS)/$(SCAN_OUT_START).odb SCAN_OUT_NETLIST=$(SCAN_OUT_WORK)/nhu_top.v SCAN_OUT_DEF=$(SCAN_OUT_WORK)/nhu_top.def \
	  $(LAYPNR) -exit -no_splash $(NHU_ROOT)/flow/nhu_top/scan_out_level.tcl > $(SCAN_OUT_WORK)/level.log 2>&1 \
	  || { tail -5 $(SCAN_OUT_WORK)/level.log; exit 1; }
	EXTRACT_LEFS="$(ROUTE_ECO_LEFS) $(TOP_LAYOUT_LEF)" EXTRACT_DEF=$(SCAN_OUT_WORK)/nhu_top.def EXTRACT_WIRE_RC=$(NHU_PLATFORM_DIR)/setRC.tcl \
	  EXTRACT_RULES=$(NHU_PLATFORM_DIR)/rcx_patterns.rules EXTRACT_SPEF=$(SCAN_OUT_WORK)/nhu_top.spef \
	  $(OPENROAD) -no_splash -no_init -threads $(TOP_CORES) -exit $(NHU_ROOT)/scripts/extract_spef.tcl \
	  > $(SCAN_OUT_WORK)/extract.log 2>&1 || { tail -5 $(SCAN_OUT_WORK)/extract.log; exit 1; }
	for mode in func shift; do \
	  case $$mode in func) sdc=$(SCAN_OUT_SDC_func);; shift) sdc=$(SCAN_OUT_SDC_shift);; esac; \
	  SCAN_OUT_LEFS="$(ROUTE_ECO_LEFS) $(NHU_MACRO_LEFS)" SCAN_OUT_LIBS="$(NHU_VIEW_LIBS_fast) $(NHU_MACRO_LIBS)" \
	  SCAN_OUT_REPLICA_NETLIST=$(SCAN_OUT_REPLICA_FINAL)nhu_replica.v SCAN_OUT_REPLICA_SPEF=$(SCAN_OUT_REPLICA_FINAL)nhu_replica.spef \
	  SCAN_OUT_NETLIST=$(SCAN_OUT_WORK)/nhu_top.v SCAN_OUT_SPEF=$(SCAN_OUT_WORK)/nhu_top.spef \
	  SCAN_OUT_SDC="$$sdc $(SCAN_OUT_DERATE_SDC)" SCAN_OUT_TABLE=$(SCAN_OUT_WORK)/flat_$$mode.txt \
	  $(LAYPNR) -exit -no_splash -threads $(TOP_CORES) $(NHU_ROOT)/flow/nhu_top/scan_out_flat.tcl > $(SCAN_OUT_WORK)/flat_$$mode.log 2>&1 \
	    || { tail -5 $(SCAN_OUT_WORK)/flat_$$mode.log; exit 1; }; \
	  test -s $(SCAN_OUT_WORK)/flat_$$mode.txt || { echo "scan_out eco: no flat table in $$mode mode"; exit 1; }; \
	done
	rm -f $(TOP_RESULTS)/5_4_scan_out_eco.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(NHU_ROOT)/flow/nhu_top/scan_out_eco.tcl RUN_LOG_NAME_STEM=5_4_scan_out_eco \
	  SCAN_OUT_START=$(SCAN_OUT_START) SCAN_OUT_START_SDC=$(SCAN_OUT_START_SDC) SCAN_OUT_SPEF=$(SCAN_OUT_WORK)/nhu_top.spef \
	  SCAN_OUT_FLAT="$(SCAN_OUT_WORK)/flat_func.txt $(SCAN_OUT_WORK)/flat_shift.txt" \
	  SCAN_OUT_HOLD_MARGIN=$(SCAN_OUT_HOLD_MARGIN) SCAN_OUT_SETUP_KEEP=$(SCAN_OUT_SETUP_KEEP) SCAN_OUT_BUFFER=$(SCAN_OUT_BUFFER) > /dev/null
	@test -f $(TOP_RESULTS)/5_4_scan_out_eco.odb || { tail -30 $(SCAN_OUT_LOGS)/5_4_scan_out_eco.log; echo "scan_out eco failed"; exit 1; }
	@grep -h "^scan_out" $(SCAN_OUT_WORK)/flat_func.log $(SCAN_OUT_WORK)/flat_shift.log $(SCAN_OUT_LOGS)/5_4_scan_out_eco.log
	cp $(TOP_RESULTS)/5_4_scan_out_eco.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_4_scan_out_eco.sdc $(TOP_RESULTS)/5_route.sdc
endef

# detailed route and fill cells
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(if $(TOP_ROUTE_ECO),$(ROUTE_ECO_SCRIPTS)) \
  $(if $(TOP_SCAN_OUT_ECO),$(TOP_STAMPS)/scan_out)
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell
ifneq ($(TOP_ROUTE_ECO),)
	$(call route-eco,$(TOP_ORFS),$(TOP_RESULTS),$(TOP_BUILD)/orfs/logs/asap7/nhu_top/base,$(ROUTE_ECO_LEFS) $(TOP_LAYOUT_LEF),$(TOP_SDC))
endif
ifneq ($(TOP_SCAN_OUT_ECO),)
	$(call scan-out-eco)
else ifeq ($(TOP_ROUTE_ECO),)
	$(TOP_ORFS) do-5_route do-5_route.sdc
endif

# fill, then the final database, DEF, netlist and parasitics
.PHONY: final-top
final-top: $(TOP_RESULTS)/6_final.def

$(TOP_RESULTS)/6_final.def: $(TOP_RESULTS)/5_route.odb $(call top-gate,5_route)
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# Equivalence of the top's netlist with the RTL, scan held off. The netlist
# holds the partitions as macros and the reference keeps them as boxes, so
# the two are compared at the partitions' pins.
TOP_EQUIV_OPTIONS = --top nhu_top --rtl $(TOP_RTL) --libs $(NHU_SLOW_LIBS) $(NHU_LIB_DIR)/fakeram_256x128.lib \
  --stages $(TOP_SYNTH)/stages --clocks core_clk ring_clk --blackboxes nhu_replica --threads $(EQUIV_THREADS) --wall 900
TOP_EQUIV_STAGE ?= 6_final

.PHONY: equiv-top
equiv-top: $(TOP_RESULTS)/$(TOP_EQUIV_STAGE).odb
	$(call equiv-proof,$<,$(TOP_EQUIV),$(TOP_EQUIV_STAGE),$(TOP_EQUIV)/$(TOP_EQUIV_STAGE).txt,$(TOP_EQUIV_OPTIONS))

# equivalence gates of the stages in TOP_EQUIV_GATES
$(TOP_EQUIV)/%.txt: $(TOP_RESULTS)/%.odb
	$(call equiv-proof,$<,$(TOP_EQUIV),$*,$@,$(TOP_EQUIV_OPTIONS))

# GDS with the partitions' own layout merged in, and the files that sign-off reads
TOP_FINAL = $(TOP_BUILD)/final

.PHONY: gds-top
gds-top: $(TOP_FINAL)/nhu_top.gds

$(TOP_FINAL)/nhu_top.gds: $(TOP_RESULTS)/6_final.def $(TOP_REPLICA_GDS)
	$(TOP_ORFS) NHU_REPLICA_GDS=$(TOP_REPLICA_GDS) do-gds
	@mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/nhu_top.def
	cp $(TOP_RESULTS)/6_final.odb $(TOP_FINAL)/nhu_top.odb
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/nhu_top.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_FINAL)/nhu_top.spef
	cp $(TOP_RESULTS)/6_final.gds $@

# picture of the routed top, signal wires without the supply mesh
TOP_ROUTED_IMAGE ?= $(NHU_ROOT)/runs/nhu_top_routed.png

.PHONY: image-routed-top
image-routed-top: $(TOP_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(NHU_IMAGE_LEFS) $(TOP_LAYOUT_LEF)" IMAGE_DEF=$(TOP_RESULTS)/6_final.def \
	  IMAGE_PNG=$(TOP_ROUTED_IMAGE) $(OPENROAD) -gui -no_splash $(NHU_ROOT)/flow/nhu_top/routed_image.tcl

# the top's own floorplan, pin and scan targets, on the placed database unless
# TOP_CHECK_DB names another
TOP_CHECK_DB ?= $(TOP_RESULTS)/3_place.odb

.PHONY: check-floorplan-top
check-floorplan-top: $(TOP_CHECK_DB)
	CHECK_DB=$(TOP_CHECK_DB) $(TOP_ORFS) command \
	  OPENROAD_ARGS="-exit -no_splash $(NHU_ROOT)/scripts/check_top_floorplan.tcl"

# Drop of the bare top grid at the plan's peak power, fed at the bumps. Without
# the partition's abstract it runs on a placeholder outline. Give
# TOP_IR_REPLICA_LEF to use the abstract.
TOP_IR_ENV = PLATFORM_DIR=$(NHU_PLATFORM_DIR) TAP_CELL_NAME=TAPCELL_ASAP7_75t_L MACRO_ROWS_HALO_X=2 MACRO_ROWS_HALO_Y=2 \
  DIE_AREA="$(shell sed -n 's/^export DIE_AREA = //p' $(TOP_CONFIG))" \
  CORE_AREA="$(shell sed -n 's/^export CORE_AREA = //p' $(TOP_CONFIG))"

.PHONY: ir-bare-grid
ir-bare-grid: $(TOP_IR)/result.txt

$(TOP_IR)/result.txt: $(TOP_IR)/inputs
	$(TOP_IR_ENV) IR_OUT=$(TOP_IR) IR_PDN=$(TOP_IR_PDN) IR_REPLICA_LEF=$(TOP_IR_REPLICA_LEF) \
	  $(LAYPNR) -threads $(TOP_CORES) -exit -no_splash $(NHU_ROOT)/scripts/ir_bare_grid.tcl > $(TOP_IR)/ir.log 2>&1 \
	  || { grep -E "^(load|result|FAIL)|ERROR" $(TOP_IR)/ir.log; exit 1; }
	grep -E "^(load|result|PASS)" $(TOP_IR)/ir.log | tee $@

# picture of the placed top
TOP_IMAGE ?= $(NHU_ROOT)/runs/nhu_top_placed.png

.PHONY: image-top
image-top: $(TOP_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(NHU_IMAGE_LEFS) $(TOP_REPLICA_LEF)" IMAGE_DEF=$(TOP_RESULTS)/3_place.def \
	  IMAGE_PNG=$(TOP_IMAGE) $(OPENROAD) -gui -exit -no_splash $(NHU_ROOT)/flow/common/save_image.tcl

# views of the top for chip integration, one corner a session, beside its GDS
.PHONY: views-top
views-top: $(TOP_FINAL)/nhu_top.gds
	for corner in slow typical fast; do \
	  case $$corner in slow) libs="$(NHU_VIEW_LIBS_slow)";; typical) libs="$(NHU_VIEW_LIBS_typical)";; fast) libs="$(NHU_VIEW_LIBS_fast)";; esac; \
	  VIEW_CELL=nhu_top VIEW_CORNER=$$corner VIEW_LIBS="$$libs $(NHU_LIB_DIR)/fakeram_256x128.lib $(TOP_REPLICA_VIEWS)/nhu_replica_$$corner.lib" \
	  VIEW_DB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef \
	  VIEW_SDC=$(TOP_SDC) VIEW_OUT=$(TOP_FINAL) PLATFORM_DIR=$(NHU_PLATFORM_DIR) \
	  $(LAYPNR) -exit -no_splash -threads $(TOP_CORES) $(NHU_ROOT)/flow/common/views.tcl > $(TOP_FINAL)/views_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_FINAL)/views_$$corner.log; exit 1; }; \
	done
	@grep -h "^worst slack" $(TOP_FINAL)/views_*.log || true
	@ls -l $(TOP_FINAL)/nhu_top*.lib $(TOP_FINAL)/nhu_top.lef

# small picture of the routed top for the README
TOP_SMALL_IMAGE ?= $(NHU_ROOT)/runs/nhu_top.png

.PHONY: image-small-top
image-small-top: $(TOP_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(NHU_IMAGE_LEFS) $(TOP_LAYOUT_LEF)" IMAGE_DEF=$(TOP_RESULTS)/6_final.def \
	  IMAGE_PNG=$(TOP_SMALL_IMAGE) IMAGE_RESOLUTION=0.8 $(OPENROAD) -gui -no_splash $(NHU_ROOT)/flow/nhu_top/routed_image.tcl
