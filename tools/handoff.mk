# hand-off folders, threads and time-out
HANDOFF_OUT ?= $(NHU_ROOT)/build/handoff
HANDOFF_WORK ?= $(NHU_ROOT)/build/handoff_work
HANDOFF_THREADS ?= 4
HANDOFF_TIMEOUT ?= 600
HANDOFF_LAYOUT = timeout $(HANDOFF_TIMEOUT) $(LAYPNR) -threads $(HANDOFF_THREADS) -exit -no_splash
HANDOFF_KLAYOUT_PYTHON ?= timeout $(HANDOFF_TIMEOUT) $(or $(PYTHON_EXE),python3)
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

# Release 1.1: the top's views come from the ECO's database and its own
# sign-off run, the partition's from its released run.
HANDOFF_TOP_FINAL ?= $(ECO_FINAL)
HANDOFF_TOP_RESULTS ?= $(ECO_RESULTS)
HANDOFF_PICTURES ?= $(ECO_BUILD)/pictures

# databases and views that the hand-off takes, and the runs that make them
HANDOFF_REPLICA_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(REPLICA_VIEWS)/nhu_replica_$(corner).lib)
HANDOFF_TOP_VIEWS = $(HANDOFF_TOP_FINAL)/nhu_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_FINAL)/nhu_top_$(corner).lib)
HANDOFF_SIGNOFF_REPLICA ?= $(NHU_ROOT)/build/signoff/replica_full
HANDOFF_SIGNOFF_TOP ?= $(NHU_ROOT)/build/signoff/eco_full
HANDOFF_IR_NODES = $(foreach rail,VDD VSS,$(HANDOFF_SIGNOFF_REPLICA)/ir/$(rail).voltage.csv $(HANDOFF_SIGNOFF_TOP)/ir/$(rail).voltage.csv)
HANDOFF_IR_SUMMARY = $(ECO_CHECKS)/ir_maps/summary.txt

$(REPLICA_VIEWS)/nhu_replica.lef $(HANDOFF_REPLICA_LIBS) &: $(REPLICA_FINAL)/nhu_replica.gds
	$(MAKE) -f $(NHU_ROOT)/Makefile views-replica

$(HANDOFF_TOP_VIEWS) &: $(HANDOFF_TOP_FINAL)/nhu_top.gds $(HANDOFF_REPLICA_LIBS)
	$(MAKE) -f $(NHU_ROOT)/Makefile eco-views

# The sign-off runs analyze the drop at the workload's power, which the maps
# scale to 1.25 times peak. make signoff makes both runs.
$(HANDOFF_IR_SUMMARY): $(HANDOFF_IR_NODES)
	$(MAKE) -f $(NHU_ROOT)/Makefile ir-maps IR_MAPS_SIGNOFF_REPLICA=$(HANDOFF_SIGNOFF_REPLICA) \
	  IR_MAPS_SIGNOFF_TOP=$(HANDOFF_SIGNOFF_TOP) CHECKS_BUILD=$(ECO_CHECKS) CHECKS_TOP_DEF=$(HANDOFF_TOP_FINAL)/nhu_top.def \
	  CHECKS_PICTURES=$(HANDOFF_PICTURES)

HANDOFF_INPUTS = $(REPLICA_FINAL)/nhu_replica.gds $(HANDOFF_TOP_FINAL)/nhu_top.gds $(TOP_LAYOUT_LEF) \
  $(REPLICA_VIEWS)/nhu_replica.lef $(HANDOFF_REPLICA_LIBS) $(HANDOFF_TOP_VIEWS) $(HANDOFF_IR_SUMMARY)

# copy a file into the hand-off and record where it came from
# $(call handoff-take,LEVEL/NAME,SOURCE,MADE BY)
handoff-take = cp $(2) $(HANDOFF_OUT)/$(1) && printf '%s\t%s\t%s\n' '$(1)' '$(2)' '$(3)' >> $(HANDOFF_WORK)/origins
handoff-note = printf '%s\t%s\t%s\n' '$(1)' '$(2)' '$(3)' >> $(HANDOFF_WORK)/origins

define handoff-files
	rm -rf $(HANDOFF_OUT) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_OUT)/nhu_top $(HANDOFF_OUT)/nhu_replica $(HANDOFF_WORK)/sdc $(HANDOFF_WORK)/readback
	date -u '+%Y-%m-%d %H:%M:%S UTC' > $(HANDOFF_WORK)/started
	$(call handoff-take,nhu_replica/nhu_replica.gds,$(REPLICA_FINAL)/nhu_replica.gds,make final-replica)
	$(call handoff-take,nhu_top/nhu_top.gds,$(HANDOFF_TOP_FINAL)/nhu_top.gds,make eco-gds with the partition merged)
	$(call handoff-take,nhu_replica/nhu_replica.lef,$(TOP_LAYOUT_LEF),make views-replica with obstructions cut at the outline as the top reads it)
	$(call handoff-take,nhu_top/nhu_top.lef,$(HANDOFF_TOP_FINAL)/nhu_top.lef,make eco-views)
	$(foreach corner,$(HANDOFF_CORNERS),
	$(call handoff-take,nhu_replica/nhu_replica_$(corner).lib,$(REPLICA_VIEWS)/nhu_replica_$(corner).lib,make views-replica)
	$(call handoff-take,nhu_top/nhu_top_$(corner).lib,$(HANDOFF_TOP_FINAL)/nhu_top_$(corner).lib,make eco-views))
	$(call handoff-take,nhu_replica/nhu_replica.v,$(REPLICA_FINAL)/nhu_replica.v,make final-replica)
	cat $(REPLICA_FINAL)/nhu_replica.v $(HANDOFF_TOP_FINAL)/nhu_top.v > $(HANDOFF_OUT)/nhu_top/nhu_top.v
	$(call handoff-note,nhu_top/nhu_top.v,$(HANDOFF_TOP_FINAL)/nhu_top.v,make eco-gds with module nhu_replica of make final-replica ahead)
	$(call handoff-take,nhu_replica/nhu_replica.spef,$(REPLICA_FINAL)/nhu_replica.spef,make final-replica)
	$(call handoff-take,nhu_top/nhu_top.spef,$(HANDOFF_TOP_FINAL)/nhu_top.spef,make eco-gds)
endef

# Port delays as numbers. A session on the routed level resolves the helper's
# reference pins, a script writes the SDC from them, and a second session
# times every port with that SDC against the first. HANDOFF_SDC_EDIT names a
# script that rewrites each SDC before the second session, for a bad input.
HANDOFF_SDC_EDIT ?=
HANDOFF_LIBS_slow = $(NHU_VIEW_LIBS_slow) $(NHU_MACRO_LIBS)
HANDOFF_LIBS_typical = $(NHU_VIEW_LIBS_typical) $(NHU_MACRO_LIBS)
HANDOFF_LIBS_fast = $(NHU_VIEW_LIBS_fast) $(NHU_MACRO_LIBS)
HANDOFF_LEVEL_nhu_replica = HANDOFF_NETLIST=$(REPLICA_FINAL)/nhu_replica.v HANDOFF_SPEF=$(REPLICA_FINAL)/nhu_replica.spef
HANDOFF_LEVEL_nhu_top = HANDOFF_NETLIST=$(HANDOFF_TOP_FINAL)/nhu_top.v HANDOFF_SPEF=$(HANDOFF_TOP_FINAL)/nhu_top.spef
HANDOFF_PARTITION_nhu_top = $(HANDOFF_OUT)/nhu_replica/nhu_replica_$(1).lib

# $(call handoff-sdc-session,LEVEL,MODE,CORNER)
define handoff-sdc-session
	HANDOFF_STAGE=resolve HANDOFF_LEVEL=$(1) $(HANDOFF_LEVEL_$(1)) HANDOFF_SDC=$(NHU_ROOT)/constraints/$(1)_$(2).sdc \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_$(3)) $(call HANDOFF_PARTITION_$(1),$(3))" HANDOFF_OUT=$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3) \
	  $(HANDOFF_LAYOUT) $(NHU_ROOT)/scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).resolve.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).resolve.log; exit 1; }
	python3 $(NHU_ROOT)/scripts/handoff_sdc.py write --sdc $(NHU_ROOT)/constraints/$(1)_$(2).sdc --corner $(3) \
	  --arrivals $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).arrivals --out $(HANDOFF_OUT)/$(1)/$(1)_$(2)_$(3).sdc
	$(if $(HANDOFF_SDC_EDIT),python3 $(HANDOFF_SDC_EDIT) $(HANDOFF_OUT)/$(1)/$(1)_$(2)_$(3).sdc $(HANDOFF_OUT)/$(1)/$(1)_$(2)_$(3).sdc)
	$(call handoff-note,$(1)/$(1)_$(2)_$(3).sdc,$(NHU_ROOT)/constraints/$(1)_$(2).sdc,make handoff at the $(3) corner)
	HANDOFF_STAGE=apply HANDOFF_LEVEL=$(1) $(HANDOFF_LEVEL_$(1)) HANDOFF_SDC=$(HANDOFF_OUT)/$(1)/$(1)_$(2)_$(3).sdc \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_$(3)) $(call HANDOFF_PARTITION_$(1),$(3))" HANDOFF_OUT=$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3)_numbers \
	  $(HANDOFF_LAYOUT) $(NHU_ROOT)/scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).apply.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).apply.log; exit 1; }
	python3 $(NHU_ROOT)/scripts/handoff_sdc.py compare --label "$(1) $(2) $(3)" \
	  --arrivals $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).arrivals --helper $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).ports \
	  --handoff $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3)_numbers.ports > $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).compare \
	  || { cat $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).compare; exit 1; }

endef

# Timing sessions read no LEF (LPN-0068). At the top the partition's model
# sees scan_en tied by case analysis (STA-3793), as sign-off's session does.
define handoff-sdc
	$(foreach level,nhu_replica nhu_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff-sdc-session,$(level),$(mode),$(corner)))))
	python3 $(NHU_ROOT)/scripts/handoff_logs.py --done "worst slack min" --allow LPN-0068 STA-3793 \
	  --logs $(HANDOFF_WORK)/sdc/*.log > $(HANDOFF_WORK)/sdc/logs.txt; status=$$?; tail -1 $(HANDOFF_WORK)/sdc/logs.txt; exit $$status
	python3 $(NHU_ROOT)/scripts/handoff_sdc.py table --work $(HANDOFF_WORK)/sdc --out $(HANDOFF_OUT)/sdc_resolved.txt
	$(call handoff-note,sdc_resolved.txt,-,make handoff)
	cat $(HANDOFF_OUT)/sdc_resolved.txt
endef

# read-back: abstracts and models by corner, then each level by corner and
# mode with its netlist, parasitics and constraints, then both GDS. For a bad
# input, HANDOFF_EXTRA_SDC is read after each level's SDC, and
# HANDOFF_GDS_EDIT names a script that writes a bad copy of the partition's GDS.
HANDOFF_EXTRA_SDC ?=
HANDOFF_GDS_EDIT ?=
HANDOFF_READ_GDS = $(if $(HANDOFF_GDS_EDIT),$(HANDOFF_WORK)/readback/nhu_replica_edited.gds,$(HANDOFF_OUT)/nhu_replica/nhu_replica.gds)
HANDOFF_TECH_LEFS = $(NHU_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(NHU_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(NHU_MACRO_LEFS)
HANDOFF_READ_nhu_replica = HANDOFF_NETLISTS=$(HANDOFF_OUT)/nhu_replica/nhu_replica.v HANDOFF_SPEF=$(HANDOFF_OUT)/nhu_replica/nhu_replica.spef
HANDOFF_READ_nhu_top = HANDOFF_NETLISTS=$(HANDOFF_OUT)/nhu_top/nhu_top.v HANDOFF_SPEF=$(HANDOFF_OUT)/nhu_top/nhu_top.spef \
  HANDOFF_REPLICA_SPEF=$(HANDOFF_OUT)/nhu_replica/nhu_replica.spef

define handoff-read-views
	HANDOFF_STAGE=views HANDOFF_CORNER=$(1) HANDOFF_CELLS="nhu_replica nhu_top" \
	  HANDOFF_LEFS="$(HANDOFF_TECH_LEFS) $(HANDOFF_OUT)/nhu_replica/nhu_replica.lef $(HANDOFF_OUT)/nhu_top/nhu_top.lef" \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_$(1)) $(HANDOFF_OUT)/nhu_replica/nhu_replica_$(1).lib $(HANDOFF_OUT)/nhu_top/nhu_top_$(1).lib" \
	  $(HANDOFF_LAYOUT) $(NHU_ROOT)/scripts/handoff_readback.tcl > $(HANDOFF_WORK)/readback/views_$(1).log 2>&1 || true

endef

define handoff-read-level
	HANDOFF_STAGE=design HANDOFF_LEVEL=$(1) $(HANDOFF_READ_$(1)) HANDOFF_LIBS="$(HANDOFF_LIBS_$(3))" \
	  HANDOFF_SDC=$(HANDOFF_OUT)/$(1)/$(1)_$(2)_$(3).sdc HANDOFF_EXTRA_SDC=$(HANDOFF_EXTRA_SDC) \
	  $(HANDOFF_LAYOUT) $(NHU_ROOT)/scripts/handoff_readback.tcl > $(HANDOFF_WORK)/readback/$(1)_$(2)_$(3).log 2>&1 || true

endef

# The kit's Liberty has flops without a LEF, which the reader marks unused
# (ORD-2056). Timing sessions read no LEF (LPN-0068).
define handoff-readback
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff-read-views,$(corner)))
	$(foreach level,nhu_replica nhu_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff-read-level,$(level),$(mode),$(corner)))))
	python3 $(NHU_ROOT)/scripts/handoff_logs.py --done "readback views done" --allow ORD-2056 --show "^readback lef" \
	  --logs $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/readback/views_$(corner).log) \
	  > $(HANDOFF_WORK)/readback/views.txt; status=$$?; cat $(HANDOFF_WORK)/readback/views.txt; exit $$status
	python3 $(NHU_ROOT)/scripts/handoff_logs.py --done "readback done" --allow LPN-0068 \
	  --show '^readback |^worst slack' --logs $(HANDOFF_WORK)/readback/nhu_*.log \
	  > $(HANDOFF_WORK)/readback/levels.txt; status=$$?; cat $(HANDOFF_WORK)/readback/levels.txt; exit $$status
	$(if $(HANDOFF_GDS_EDIT),$(HANDOFF_KLAYOUT_PYTHON) $(HANDOFF_GDS_EDIT) $(HANDOFF_OUT)/nhu_replica/nhu_replica.gds $(HANDOFF_READ_GDS))
	$(HANDOFF_KLAYOUT_PYTHON) $(NHU_ROOT)/scripts/handoff_gds.py --gds $(HANDOFF_READ_GDS) \
	  --cell nhu_replica --lef $(HANDOFF_OUT)/nhu_replica/nhu_replica.lef --top-metal M6 --empty 'fakeram_*' \
	  --layers $(NHU_PLATFORM_DIR)/KLayout/asap7.lyp > $(HANDOFF_WORK)/readback/gds_nhu_replica.txt; \
	  status=$$?; cat $(HANDOFF_WORK)/readback/gds_nhu_replica.txt; exit $$status
	$(HANDOFF_KLAYOUT_PYTHON) $(NHU_ROOT)/scripts/handoff_gds.py --gds $(HANDOFF_OUT)/nhu_top/nhu_top.gds \
	  --cell nhu_top --lef $(HANDOFF_OUT)/nhu_top/nhu_top.lef --top-metal M9 --empty 'fakeram_*' --block nhu_replica=4 \
	  --layers $(NHU_PLATFORM_DIR)/KLayout/asap7.lyp > $(HANDOFF_WORK)/readback/gds_nhu_top.txt; \
	  status=$$?; cat $(HANDOFF_WORK)/readback/gds_nhu_top.txt; exit $$status
endef

# Check of the abstracts: pins and outline of each LEF against its routed
# database, and of the top's against release 1.0's. HANDOFF_LEF_EDIT names a script that writes a bad copy of the
# top's LEF from the good one, and the check then reads the copy.
HANDOFF_LEF_EDIT ?=
HANDOFF_CHECK_LEF ?= $(HANDOFF_OUT)/nhu_top/nhu_top.lef
HANDOFF_DB_nhu_top = $(HANDOFF_TOP_RESULTS)/6_final.odb
HANDOFF_DB_nhu_replica = $(REPLICA_RESULTS)/6_final.odb
# release 1.1's abstract also against release 1.0's routed top: pins and outline unchanged
HANDOFF_DB_released = $(TOP_RESULTS)/6_final.odb
HANDOFF_LEF_nhu_replica = $(HANDOFF_OUT)/nhu_replica/nhu_replica.lef
HANDOFF_LEF_nhu_top = $(if $(HANDOFF_LEF_EDIT),$(HANDOFF_WORK)/check_lef/nhu_top_edited.lef,$(HANDOFF_CHECK_LEF))

define handoff-check-lef
	rm -rf $(HANDOFF_WORK)/check_lef
	mkdir -p $(HANDOFF_WORK)/check_lef
	$(if $(HANDOFF_LEF_EDIT),python3 $(HANDOFF_LEF_EDIT) $(HANDOFF_CHECK_LEF) $(HANDOFF_LEF_nhu_top))
	status=0; \
	for level in nhu_replica nhu_top nhu_top_release_1_0; do \
	  case $$level in nhu_top) db=$(HANDOFF_DB_nhu_top); lef=$(HANDOFF_LEF_nhu_top);; \
	    nhu_top_release_1_0) db=$(HANDOFF_DB_released); lef=$(HANDOFF_LEF_nhu_top);; \
	    *) db=$(HANDOFF_DB_nhu_replica); lef=$(HANDOFF_LEF_nhu_replica);; esac; \
	  echo "abstract $$level"; \
	  HANDOFF_DB=$$db HANDOFF_OUT=$(HANDOFF_WORK)/check_lef/$$level.pins \
	    $(HANDOFF_LAYOUT) $(NHU_ROOT)/scripts/handoff_pins.tcl > $(HANDOFF_WORK)/check_lef/$$level.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/check_lef/$$level.log; status=1; continue; }; \
	  python3 $(NHU_ROOT)/scripts/handoff_lef.py --lef $$lef --pins $(HANDOFF_WORK)/check_lef/$$level.pins || status=1; \
	done > $(HANDOFF_WORK)/check_lef/result.txt 2>&1; \
	cat $(HANDOFF_WORK)/check_lef/result.txt; exit $$status
endef

# Check of the top's timing model: every port path timed at SS in functional
# mode, flat on both levels' netlists and parasitics, and on the slow Liberty
# of the top in a wrapper, with the hand-off SDC on both sides. A path may
# differ by HANDOFF_TOLERANCE ps, 1% of the core period and a third of the
# setup uncertainty. That is below the 5% derate on the shortest
# clock-to-output path (ring outputs, about 260 ps), so a model that lost its
# derates or took another corner fails. HANDOFF_LIB_EDIT names a script that
# writes a bad copy of the Liberty.
HANDOFF_TOLERANCE ?= 10
HANDOFF_LIB_EDIT ?=
HANDOFF_CHECK_LIB ?= $(HANDOFF_OUT)/nhu_top/nhu_top_slow.lib
HANDOFF_MODEL_LIB = $(if $(HANDOFF_LIB_EDIT),$(HANDOFF_WORK)/check_lib/nhu_top_edited.lib,$(HANDOFF_CHECK_LIB))

define handoff-check-lib
	rm -rf $(HANDOFF_WORK)/check_lib
	mkdir -p $(HANDOFF_WORK)/check_lib
	$(if $(HANDOFF_LIB_EDIT),python3 $(HANDOFF_LIB_EDIT) $(HANDOFF_CHECK_LIB) $(HANDOFF_MODEL_LIB))
	python3 $(NHU_ROOT)/scripts/handoff_port_timing.py wrapper --netlist $(HANDOFF_OUT)/nhu_top/nhu_top.v --cell nhu_top \
	  --wrapper nhu_top_boundary --out $(HANDOFF_WORK)/check_lib/boundary.v
	HANDOFF_STAGE=flat HANDOFF_LIBS="$(HANDOFF_LIBS_slow)" HANDOFF_NETLISTS=$(HANDOFF_OUT)/nhu_top/nhu_top.v \
	  HANDOFF_TOP_SPEF=$(HANDOFF_OUT)/nhu_top/nhu_top.spef HANDOFF_REPLICA_SPEF=$(HANDOFF_OUT)/nhu_replica/nhu_replica.spef \
	  HANDOFF_SDC=$(HANDOFF_OUT)/nhu_top/nhu_top_func_slow.sdc HANDOFF_OUT=$(HANDOFF_WORK)/check_lib/flat.ports \
	  $(HANDOFF_LAYOUT) $(NHU_ROOT)/scripts/handoff_port_timing.tcl > $(HANDOFF_WORK)/check_lib/flat.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/check_lib/flat.log; exit 1; }
	HANDOFF_STAGE=model HANDOFF_LIBS="$(NHU_VIEW_LIBS_slow) $(HANDOFF_MODEL_LIB)" \
	  HANDOFF_NETLISTS=$(HANDOFF_WORK)/check_lib/boundary.v HANDOFF_WRAPPER=nhu_top_boundary \
	  HANDOFF_SDC=$(HANDOFF_OUT)/nhu_top/nhu_top_func_slow.sdc HANDOFF_OUT=$(HANDOFF_WORK)/check_lib/model.ports \
	  $(HANDOFF_LAYOUT) $(NHU_ROOT)/scripts/handoff_port_timing.tcl > $(HANDOFF_WORK)/check_lib/model.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/check_lib/model.log; exit 1; }
	python3 $(NHU_ROOT)/scripts/handoff_logs.py --done "worst slack min" --allow LPN-0068 \
	  --logs $(HANDOFF_WORK)/check_lib/flat.log $(HANDOFF_WORK)/check_lib/model.log > $(HANDOFF_WORK)/check_lib/logs.txt; \
	  status=$$?; tail -1 $(HANDOFF_WORK)/check_lib/logs.txt; exit $$status
	python3 $(NHU_ROOT)/scripts/handoff_port_timing.py compare --flat $(HANDOFF_WORK)/check_lib/flat.ports \
	  --model $(HANDOFF_WORK)/check_lib/model.ports --clocks core_clk ring_clk --tolerance $(HANDOFF_TOLERANCE) \
	  > $(HANDOFF_WORK)/check_lib/result.txt; status=$$?; cat $(HANDOFF_WORK)/check_lib/result.txt; exit $$status
endef

# Drop maps of make ir-maps with the figures of 25 um tiles, half the bump
# pitch, from the nodes that the maps were drawn from. HANDOFF_IR_EDIT names a
# script that writes a bad copy of the partition's VDD nodes.
HANDOFF_TILE ?= 25
HANDOFF_IR_EDIT ?=
HANDOFF_IR_nhu_replica = $(if $(HANDOFF_IR_EDIT),$(HANDOFF_WORK)/ir_edited,$(HANDOFF_SIGNOFF_REPLICA)/ir)
HANDOFF_IR_nhu_top = $(HANDOFF_SIGNOFF_TOP)/ir

define handoff-ir
	$(if $(HANDOFF_IR_EDIT),mkdir -p $(HANDOFF_WORK)/ir_edited && cp $(HANDOFF_SIGNOFF_REPLICA)/ir/VSS.voltage.csv $(HANDOFF_WORK)/ir_edited/ \
	  && python3 $(HANDOFF_IR_EDIT) $(HANDOFF_SIGNOFF_REPLICA)/ir/VDD.voltage.csv $(HANDOFF_WORK)/ir_edited/VDD.voltage.csv)
	$(foreach level,nhu_replica nhu_top,
	python3 $(NHU_ROOT)/scripts/handoff_ir.py --level $(level) --scale 1.25 --tile $(HANDOFF_TILE) \
	  --analysis $(HANDOFF_IR_$(level)) \
	  --def $(if $(filter nhu_top,$(level)),$(HANDOFF_TOP_FINAL)/nhu_top.def,$(REPLICA_FINAL)/nhu_replica.def) \
	  --summary $(HANDOFF_IR_SUMMARY) --pictures $(HANDOFF_PICTURES) --out $(HANDOFF_OUT)/$(level) \
	  > $(HANDOFF_WORK)/ir_$(level).txt; status=$$?; cat $(HANDOFF_WORK)/ir_$(level).txt; exit $$status
	$(foreach rail,VDD VSS,
	$(call handoff-note,$(level)/$(level)_ir_$(rail).png,$(HANDOFF_PICTURES)/checks_ir_$(level)_$(rail).png,make ir-maps)
	$(call handoff-note,$(level)/$(level)_ir_$(rail)_tiles.csv,$(HANDOFF_SIGNOFF_$(if $(filter nhu_top,$(level)),TOP,REPLICA))/ir/$(rail).voltage.csv,make handoff from the drop of make signoff times 1.25)))
	$(call handoff-take,ir_summary.txt,$(HANDOFF_IR_SUMMARY),make ir-maps)
endef

define handoff-manifest
	cat $(HANDOFF_WORK)/readback/views.txt $(HANDOFF_WORK)/readback/levels.txt $(HANDOFF_WORK)/readback/gds_*.txt \
	  $(HANDOFF_WORK)/check_lef/result.txt $(HANDOFF_WORK)/check_lib/result.txt $(HANDOFF_WORK)/ir_*.txt \
	  > $(HANDOFF_OUT)/checks.txt
	$(call handoff-note,checks.txt,-,make handoff)
	python3 $(NHU_ROOT)/scripts/handoff_manifest.py --root $(NHU_ROOT) --handoff $(HANDOFF_OUT) \
	  --origins $(HANDOFF_WORK)/origins --run "make handoff started $$(cat $(HANDOFF_WORK)/started)" \
	  --note "Release 1.1: the top is the ECO $(ECO_NAME) on the routed top of release 1.0, with the same pins and outline; the partition is release 1.0's." \
	  --note "The platform has one set of RC rules, so each level has one SPEF, which serves the slow, typical and fast corners." \
	  --note "The top's SPEF leaves the partitions out: read nhu_replica.spef once for each of u_replica0 to u_replica3 (read_spef -path)." \
	  --note "SDC files are by mode and corner, because their port delays hold the clock arrival of that corner." \
	  --note "The SRAM cells fakeram_256x64 and fakeram_256x128 have no layout in either GDS, as the kit gives them as abstracts only."
endef

.PHONY: handoff handoff-sdc handoff-readback handoff-check-lef handoff-check-lib handoff-ir
handoff: $(HANDOFF_INPUTS)
	$(handoff-files)
	$(handoff-sdc)
	$(handoff-readback)
	$(handoff-check-lef)
	$(handoff-check-lib)
	$(handoff-ir)
	$(handoff-manifest)

# parts of the hand-off on the files that it already holds
handoff-sdc:
	mkdir -p $(HANDOFF_WORK)/sdc
	$(handoff-sdc)

handoff-readback:
	mkdir -p $(HANDOFF_WORK)/readback
	$(handoff-readback)

handoff-check-lef:
	$(handoff-check-lef)

handoff-check-lib:
	$(handoff-check-lib)

handoff-ir:
	$(handoff-ir)
