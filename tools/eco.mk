ECO_TOOLS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ifeq ($(filter $(ECO_TOOLS)/flow_top.mk,$(abspath $(MAKEFILE_LIST))),)
include $(ECO_TOOLS)/flow_top.mk
endif

# Release 1.1: the retire underflow block as an ECO on the released top. The
# released sources stay as they are; a copy with the patches applied is
# synthesized with the released settings, and its changed cones are taken
# into the released routed database.
ECO_NAME ?= underflow_block
ECO_DIR = $(NHU_ROOT)/eco/$(ECO_NAME)
ECO_BUILD = $(NHU_ROOT)/build/eco/$(ECO_NAME)
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(wildcard $(addprefix $(ECO_DIR)/,rtl.patch bench.patch model.patch))
ECO_SOURCES = $(wildcard $(NHU_ROOT)/rtl/*.sv $(NHU_ROOT)/tb/*.sv $(NHU_ROOT)/tb/*.sh $(NHU_ROOT)/tb/*/*.sv \
  $(NHU_ROOT)/model/*.sv)
ECO_RTL = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN)))
ECO_TOP = $(ECO_BUILD)/top
ECO_NETLIST = $(ECO_TOP)/synth/nhu_top.v
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_CORES ?= 4
ECO_WORK = $(ECO_BUILD)/orfs
ECO_RESULTS = $(ECO_WORK)/results/asap7/nhu_top/base
ECO_LOGS = $(ECO_WORK)/logs/asap7/nhu_top/base
ECO_FINAL = $(ECO_BUILD)/final
ECO_PREFIX = ub_

ECO_ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=base \
  OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(ECO_CORES) \
  SYNTH_NETLIST_FILES=$(ECO_NETLIST) NHU_REPLICA_LEF=$(TOP_LAYOUT_LEF) NHU_REPLICA_SLOW_LIB=$(TOP_REPLICA_LIB) \
  NHU_REPLICA_FAST_LIB=$(TOP_REPLICA_FAST_LIB)

$(eval $(call content-stamp,$(ECO_STAMPS)/src,$(ECO_PATCHES) $(ECO_SOURCES)))

# patched copy of the released RTL, testbench and reference model
.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_STAMPS)/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(NHU_ROOT)/rtl $(NHU_ROOT)/tb $(NHU_ROOT)/model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# synthesis of the patched RTL, with the released recipe and settings
.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SRC)/applied
	$(MAKE) -f $(ECO_TOOLS)/flow_top.mk synth-top TOP_BUILD=$(ECO_TOP) TOP_RTL="$(ECO_RTL)"

# The registers whose next state differs between the released and the
# patched netlist, proved register by register.
ECO_DIFF = $(realpath $(NHU_ROOT)/build)/eco/$(ECO_NAME)/diff
ECO_LIBS = $(NHU_SLOW_LIBS) $(TOP_MACRO_LIBS)

.PHONY: eco-diff
eco-diff: $(ECO_BUILD)/diff/report.json

$(ECO_BUILD)/diff/report.json: $(ECO_NETLIST) $(TOP_NETLIST) $(ECO_TOOLS)/eco_diff.py
	python3 $(ECO_TOOLS)/eco_diff.py --released $(TOP_NETLIST) --patched $(ECO_NETLIST) --top nhu_top \
	  --libs $(ECO_LIBS) --clocks core_clk ring_clk --constant scan_en=0 --work $(ECO_DIFF) --threads $(ECO_CORES)

# the patch: new cones of the changed registers
.PHONY: eco-cones
eco-cones: $(ECO_BUILD)/patch.txt

$(ECO_BUILD)/patch.txt: $(ECO_BUILD)/diff/report.json $(ECO_NETLIST) $(NHU_ROOT)/scripts/eco_cones.py
	python3 $(NHU_ROOT)/scripts/eco_cones.py --netlist $(ECO_NETLIST) --top nhu_top --liberty $(ECO_LIBS) \
	  --difference $< --prefix $(ECO_PREFIX) --out $@ --summary $(ECO_BUILD)/patch.json

# Layout stages on the released routed database, one database each. A stage
# runs again when the content of its inputs changes.
define eco-stage
$(eval $(call content-stamp,$(ECO_STAMPS)/$(1),$(2) $(NHU_ROOT)/flow/eco/$(3).tcl))
$(ECO_RESULTS)/$(1).odb: $(ECO_STAMPS)/$(1)
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	rm -f $$@
	$(ECO_ORFS) run RUN_SCRIPT=$(NHU_ROOT)/flow/eco/$(3).tcl RUN_LOG_NAME_STEM=$(1) \
	  ECO_START=$(4) ECO_OUT=$(1) ECO_PATCH=$(ECO_BUILD)/patch.txt ECO_PREFIX=$(ECO_PREFIX) \
	  ECO_REPORT=$(ECO_BUILD)/$(1).txt ECO_CHANGED=$(ECO_BUILD)/eco_1_netlist.txt $(5) > /dev/null
	@test -f $$@ || { tail -30 $(ECO_LOGS)/$(1).log; echo "eco: stage $(1) failed"; exit 1; }
	@grep -h "^eco" $(ECO_LOGS)/$(1).log || true
endef

$(ECO_RESULTS)/eco_0_start.odb: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc
	@mkdir -p $(ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $@
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_0_start.sdc

$(eval $(call eco-stage,eco_1_netlist,$(ECO_RESULTS)/eco_0_start.odb $(ECO_BUILD)/patch.txt,netlist,eco_0_start))
$(eval $(call eco-stage,eco_2_place,$(ECO_RESULTS)/eco_1_netlist.odb,place,eco_1_netlist))
$(eval $(call eco-stage,eco_3_route,$(ECO_RESULTS)/eco_2_place.odb,route,eco_2_place))
$(eval $(call eco-stage,eco_0_timing,$(ECO_RESULTS)/eco_0_start.odb,timing,eco_0_start))
$(eval $(call eco-stage,eco_4_timing,$(ECO_RESULTS)/eco_3_route.odb $(ECO_RESULTS)/eco_0_timing.odb,timing,eco_3_route,ECO_BASELINE=$(ECO_RESULTS)/eco_0_timing_hold.txt))

.PHONY: eco-netlist eco-place eco-route eco-timing
eco-netlist: $(ECO_RESULTS)/eco_1_netlist.odb
eco-place: $(ECO_RESULTS)/eco_2_place.odb
eco-route: $(ECO_RESULTS)/eco_3_route.odb
eco-timing: $(ECO_RESULTS)/eco_4_timing.odb
$(eval $(call eco-stage,eco_5_fill,$(ECO_RESULTS)/eco_4_timing.odb,fill,eco_4_timing))

# the flow's final report and GDS, with the partitions' own layout merged in
.PHONY: eco-fill eco-final eco-gds
eco-fill: $(ECO_RESULTS)/eco_5_fill.odb
eco-final: $(ECO_RESULTS)/6_final.def
eco-gds: $(ECO_FINAL)/nhu_top.gds

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/eco_5_fill.odb
	$(ECO_ORFS) do-6_final.sdc do-6_report

$(ECO_FINAL)/nhu_top.gds: $(ECO_RESULTS)/6_final.def $(TOP_REPLICA_GDS)
	$(ECO_ORFS) NHU_REPLICA_GDS=$(TOP_REPLICA_GDS) do-gds
	@mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/nhu_top.def
	cp $(ECO_RESULTS)/6_final.odb $(ECO_FINAL)/nhu_top.odb
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/nhu_top.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL)/nhu_top.spef
	cp $(ECO_RESULTS)/6_final.gds $@

# views of the ECO's top for chip integration, one corner a session
.PHONY: eco-views
eco-views: $(ECO_FINAL)/nhu_top.gds
	for corner in slow typical fast; do \
	  case $$corner in slow) libs="$(NHU_VIEW_LIBS_slow)";; typical) libs="$(NHU_VIEW_LIBS_typical)";; fast) libs="$(NHU_VIEW_LIBS_fast)";; esac; \
	  VIEW_CELL=nhu_top VIEW_CORNER=$$corner VIEW_LIBS="$$libs $(NHU_LIB_DIR)/fakeram_256x128.lib $(TOP_REPLICA_VIEWS)/nhu_replica_$$corner.lib" \
	  VIEW_DB=$(ECO_RESULTS)/6_final.odb VIEW_SPEF=$(ECO_RESULTS)/6_final.spef \
	  VIEW_SDC=$(TOP_SDC) VIEW_OUT=$(ECO_FINAL) PLATFORM_DIR=$(NHU_PLATFORM_DIR) \
	  $(LAYPNR) -exit -no_splash -threads $(ECO_CORES) $(NHU_ROOT)/flow/common/views.tcl > $(ECO_FINAL)/views_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_FINAL)/views_$$corner.log; exit 1; }; \
	done
	@grep -h "^worst slack" $(ECO_FINAL)/views_*.log || true

# picture of the ECO's cells in the routed top
ECO_IMAGE ?= $(NHU_ROOT)/runs/eco_underflow_block.png

.PHONY: eco-image
eco-image: $(ECO_FINAL)/nhu_top.gds
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(NHU_IMAGE_LEFS) $(TOP_LAYOUT_LEF)" IMAGE_DEF=$(ECO_FINAL)/nhu_top.def \
	  IMAGE_PNG=$(ECO_IMAGE) IMAGE_PREFIX=$(ECO_PREFIX) $(OPENROAD) -gui -no_splash $(NHU_ROOT)/flow/eco/image.tcl
