# Revision B1: the in-flight count clear and the revision register, made in
# the metal layers of revision B's routed top with its spare cells.
B1_NAME = count_clear
B1_DIR = $(NHU_ROOT)/eco/$(B1_NAME)
B1_BUILD = $(NHU_ROOT)/build/eco/$(B1_NAME)
B1_SRC = $(B1_BUILD)/src
B1_STAMPS = $(B1_BUILD)/stamps
B1_BASE_PATCHES = $(wildcard $(addprefix $(NHU_ROOT)/eco/underflow_block/,rtl.patch bench.patch model.patch))
B1_PATCHES = $(wildcard $(addprefix $(B1_DIR)/,rtl.patch bench.patch model.patch))
B1_DESIGN = $(NHU_ROOT)/designs/nhu_top_rev_b-$(B1_NAME).json
B1_CONFIG = signoff/nhu_top_rev_b-$(B1_NAME).toml

$(eval $(call content-stamp,$(B1_STAMPS)/src,$(B1_BASE_PATCHES) $(B1_PATCHES) $(ECO_SOURCES)))

# copy of the released sources with release 1.1's patches, then B1's
.PHONY: b1-src
b1-src: $(B1_SRC)/applied

$(B1_SRC)/applied: $(B1_STAMPS)/src
	rm -rf $(B1_SRC)
	mkdir -p $(B1_SRC)
	cp -r $(NHU_ROOT)/rtl $(NHU_ROOT)/tb $(NHU_ROOT)/model $(B1_SRC)/
	for patch in $(B1_BASE_PATCHES) $(B1_PATCHES); do patch -p1 -s -d $(B1_SRC) < $$patch || exit 1; done
	touch $@

# synthesis of the patched sources with revision B's recipe and settings;
# sign-off takes this netlist as the change's synthesized netlist
B1_TOP = $(B1_BUILD)/top
B1_NETLIST = $(B1_TOP)/synth/nhu_top.v
B1_RTL = $(addprefix $(NHU_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(B1_DESIGN)))

.PHONY: b1-synth
b1-synth: $(B1_TOP)/synth.done

$(B1_TOP)/synth.done: $(B1_SRC)/applied
	$(REV_B_MAKE) synth-top $(REV_B_TOP_VARS) TOP_BUILD=$(B1_TOP) TOP_DESIGN=$(B1_DESIGN) TOP_RTL="$(B1_RTL)"
	touch $@

# Stages on revision B's routed top, one database each; a stage runs again
# when the content of its inputs changes.
B1_CORES ?= 4
B1_WORK = $(B1_BUILD)/orfs
B1_RESULTS = $(B1_WORK)/results/asap7/nhu_top/base
B1_LOGS = $(B1_WORK)/logs/asap7/nhu_top/base
B1_FINAL = $(B1_BUILD)/final
B1_EQUIV = $(B1_BUILD)/equiv
B1_START_DB = $(REV_B_TOP_BUILD)/orfs/results/asap7/nhu_top/base/6_final
B1_MAPPING = $(B1_DIR)/mapping.tsv
B1_LOADS = $(B1_DIR)/loads.tsv
B1_SETUP_KEEP ?= 30

# the equivalence gate ahead of routing; a trial route may leave it out
B1_GATE ?= $(B1_EQUIV)/b1_1_connect.txt

B1_ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(REV_B_TOP_CONFIG) WORK_HOME=$(B1_WORK) FLOW_VARIANT=base \
  OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(B1_CORES) \
  SYNTH_NETLIST_FILES=$(B1_NETLIST) NHU_REPLICA_LEF=$(REV_B_TOP_BUILD)/views/nhu_replica.lef \
  NHU_REPLICA_SLOW_LIB=$(REV_B_REPLICA_BUILD)/views/nhu_replica_slow.lib \
  NHU_REPLICA_FAST_LIB=$(REV_B_REPLICA_BUILD)/views/nhu_replica_fast.lib

# $(call b1-stage,NAME,INPUTS,SCRIPT,START,EXTRA)
define b1-stage
$(eval $(call content-stamp,$(B1_STAMPS)/$(1),$(2) $(NHU_ROOT)/flow/b1/$(3).tcl))
$(B1_RESULTS)/$(1).odb: $(B1_STAMPS)/$(1)
	@mkdir -p $(B1_RESULTS) $(B1_LOGS)
	rm -f $$@
	$(B1_ORFS) run RUN_SCRIPT=$(NHU_ROOT)/flow/b1/$(3).tcl RUN_LOG_NAME_STEM=$(1) \
	  B1_START=$(4) B1_OUT=$(1) B1_MAPPING=$(B1_MAPPING) B1_LOADS=$(B1_LOADS) B1_SETUP_KEEP=$(B1_SETUP_KEEP) \
	  B1_REPORT=$(B1_BUILD)/$(1).txt B1_CHANGED=$(B1_BUILD)/changed_nets.txt $(5) > /dev/null
	@test -f $$@ || { tail -30 $(B1_LOGS)/$(1).log; echo "b1: stage $(1) failed"; exit 1; }
	@grep -h "^b1 [a-z]*:" $(B1_LOGS)/$(1).log || true
endef

$(B1_RESULTS)/b1_0_start.odb: $(B1_START_DB).odb $(B1_START_DB).sdc
	@mkdir -p $(B1_RESULTS)
	cp $(B1_START_DB).odb $@
	cp $(B1_START_DB).sdc $(B1_RESULTS)/b1_0_start.sdc

$(eval $(call b1-stage,b1_1_connect,$(B1_RESULTS)/b1_0_start.odb $(B1_MAPPING) $(B1_LOADS),connect,b1_0_start))
$(eval $(call b1-stage,b1_2_route,$(B1_RESULTS)/b1_1_connect.odb,route,b1_1_connect))
$(B1_RESULTS)/b1_2_route.odb: | $(B1_GATE)
$(eval $(call b1-stage,b1_0_timing,$(B1_RESULTS)/b1_0_start.odb,timing,b1_0_start,B1_MAPPING=))
$(eval $(call b1-stage,b1_3_timing,$(B1_RESULTS)/b1_2_route.odb $(B1_RESULTS)/b1_0_timing.odb,timing,b1_2_route))

.PHONY: b1-connect b1-route b1-timing
b1-connect: $(B1_RESULTS)/b1_1_connect.odb
b1-route: $(B1_RESULTS)/b1_2_route.odb
b1-timing: $(B1_RESULTS)/b1_3_timing.odb

# the connected netlist proven equal to the patched sources before routing,
# scan held off and the partitions as boxes
B1_EQUIV_OPTIONS = --top nhu_top --rtl $(B1_RTL) --libs $(NHU_SLOW_LIBS) $(NHU_LIB_DIR)/fakeram_256x128.lib \
  --stages $(B1_TOP)/synth/stages --clocks core_clk ring_clk --blackboxes nhu_replica --threads $(EQUIV_THREADS) --wall 900

$(B1_EQUIV)/%.txt: $(B1_RESULTS)/%.odb $(B1_TOP)/synth.done
	$(call equiv-proof,$<,$(B1_EQUIV),$*,$@,$(B1_EQUIV_OPTIONS))

# The timed database is the change's final one: its fill cells are revision
# B's, so it goes to the flow's final report and GDS as the fill stage.
.PHONY: b1-final b1-gds
b1-final: $(B1_RESULTS)/6_final.def
b1-gds: $(B1_FINAL)/nhu_top.gds

$(B1_RESULTS)/6_final.def: $(B1_RESULTS)/b1_3_timing.odb
	cp $(B1_RESULTS)/b1_3_timing.odb $(B1_RESULTS)/6_1_fill.odb
	cp $(B1_RESULTS)/b1_3_timing.sdc $(B1_RESULTS)/6_1_fill.sdc
	cp $(B1_RESULTS)/b1_3_timing.sdc $(B1_RESULTS)/5_route.sdc
	$(B1_ORFS) do-6_final.sdc do-6_report

$(B1_FINAL)/nhu_top.gds: $(B1_RESULTS)/6_final.def $(REV_B_REPLICA_BUILD)/final/nhu_replica.gds
	$(B1_ORFS) NHU_REPLICA_GDS=$(REV_B_REPLICA_BUILD)/final/nhu_replica.gds do-gds
	@mkdir -p $(B1_FINAL)
	cp $(B1_RESULTS)/6_final.def $(B1_FINAL)/nhu_top.def
	cp $(B1_RESULTS)/6_final.odb $(B1_FINAL)/nhu_top.odb
	cp $(B1_RESULTS)/6_final.v $(B1_FINAL)/nhu_top.v
	cp $(B1_RESULTS)/6_final.spef $(B1_FINAL)/nhu_top.spef
	cp $(B1_RESULTS)/6_final.gds $@

# views of revision B1's top for chip integration, one corner a session
.PHONY: b1-views
b1-views: $(B1_FINAL)/nhu_top.gds
	for corner in slow typical fast; do \
	  case $$corner in slow) libs="$(NHU_VIEW_LIBS_slow)";; typical) libs="$(NHU_VIEW_LIBS_typical)";; fast) libs="$(NHU_VIEW_LIBS_fast)";; esac; \
	  VIEW_CELL=nhu_top VIEW_CORNER=$$corner VIEW_LIBS="$$libs $(NHU_LIB_DIR)/fakeram_256x128.lib $(REV_B_REPLICA_BUILD)/views/nhu_replica_$$corner.lib" \
	  VIEW_DB=$(B1_RESULTS)/6_final.odb VIEW_SPEF=$(B1_RESULTS)/6_final.spef \
	  VIEW_SDC=$(NHU_ROOT)/constraints/nhu_top_rev_b_func.sdc VIEW_OUT=$(B1_FINAL) PLATFORM_DIR=$(NHU_PLATFORM_DIR) \
	  $(LAYPNR) -exit -no_splash -threads $(B1_CORES) $(NHU_ROOT)/flow/common/views.tcl > $(B1_FINAL)/views_$$corner.log 2>&1 \
	    || { tail -20 $(B1_FINAL)/views_$$corner.log; exit 1; }; \
	done
	@grep -h "^worst slack" $(B1_FINAL)/views_*.log || true

# pictures of revision B1's routed top: the whole top and the south-west
# corner, unused spares in one colour, the used ones and their nets in others
.PHONY: b1-image
b1-image: $(B1_FINAL)/nhu_top.gds
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(NHU_IMAGE_LEFS) $(REV_B_TOP_BUILD)/views/nhu_replica.lef" \
	  IMAGE_DEF=$(B1_FINAL)/nhu_top.def IMAGE_MAPPING=$(B1_MAPPING) IMAGE_PNG=$(NHU_ROOT)/runs/nhu_top_rev_b1_spares.png \
	  IMAGE_RESOLUTION=0.3 $(OPENROAD) -gui -no_splash $(NHU_ROOT)/flow/b1/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(NHU_IMAGE_LEFS) $(REV_B_TOP_BUILD)/views/nhu_replica.lef" \
	  IMAGE_DEF=$(B1_FINAL)/nhu_top.def IMAGE_MAPPING=$(B1_MAPPING) IMAGE_PNG=$(NHU_ROOT)/runs/nhu_top_rev_b1_change.png \
	  IMAGE_AREA="0 -2 100 75" IMAGE_RESOLUTION=0.06 $(OPENROAD) -gui -no_splash $(NHU_ROOT)/flow/b1/image.tcl
