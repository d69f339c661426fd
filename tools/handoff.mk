# threads, time-out and sessions
HANDOFF_THREADS ?= 4
HANDOFF_TIMEOUT ?= 600
HANDOFF_LAYOUT = timeout $(HANDOFF_TIMEOUT) $(LAYPNR) -threads $(HANDOFF_THREADS) -exit -no_splash
HANDOFF_KLAYOUT_PYTHON ?= timeout $(HANDOFF_TIMEOUT) $(or $(PYTHON_EXE),python3)
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(NHU_ROOT)/Makefile

# Each part has a set of its own. HANDOFF_SET 1000 is release 1.1: the top
# comes from its own layout and sign-off run, the partition from release
# 1.0's. HANDOFF_SET 1200 is the 1.2 GHz grade and rev_b is
# revision B of the 1.0 GHz part, each with both levels from its own build
# folders. rev_b1 is revision B1: revision B's top changed in the metal and
# via layers, over revision B's partition. b4 is the four-bank derivative,
# both levels from its own build folders and sign-off runs.
HANDOFF_SET ?= 1000

ifeq ($(HANDOFF_SET),1000)
HANDOFF_OUT ?= $(NHU_ROOT)/build/handoff
HANDOFF_WORK ?= $(NHU_ROOT)/build/handoff_work
HANDOFF_GRADE = 1.0 GHz, release 1.1
HANDOFF_CLOCK = core_clk 1000
HANDOFF_NOTE = Release 1.1: the top is implemented from release 1.1's sources with release 1.0's top flow, outline, pins and grid, and a stage on the routed database that buffers the core scan outputs for hold in flat timing of both levels; the partition is release 1.0's.
HANDOFF_REPLICA_FINAL = $(REPLICA_FINAL)
HANDOFF_REPLICA_VIEWS = $(REPLICA_VIEWS)
HANDOFF_TOP_FINAL ?= $(NHU_ROOT)/build/top_1_1/final
HANDOFF_TOP_LAYOUT_LEF = $(TOP_LAYOUT_LEF)
HANDOFF_SDC_nhu_replica_func = $(NHU_ROOT)/constraints/nhu_replica_func.sdc
HANDOFF_SDC_nhu_top_func = $(NHU_ROOT)/constraints/nhu_top_func.sdc
HANDOFF_SIGNOFF_REPLICA ?= $(NHU_ROOT)/build/signoff/replica_full
HANDOFF_SIGNOFF_TOP ?= $(NHU_ROOT)/build/signoff/eco_full
HANDOFF_IR_SUMMARY = $(ECO_BUILD)/checks/ir_maps/summary.txt
HANDOFF_PICTURES ?= $(ECO_BUILD)/pictures
HANDOFF_PICTURE_PREFIX = checks
HANDOFF_LEF_LEVELS = nhu_replica nhu_top nhu_top_release_1_0
HANDOFF_MADE_REPLICA = make final-replica
HANDOFF_MADE_REPLICA_VIEWS = make views-replica
HANDOFF_MADE_TOP = make gds-top-1-1
HANDOFF_MADE_TOP_VIEWS = make views-top-1-1
HANDOFF_MADE_MAPS = make ir-maps
HANDOFF_MADE_DROP = make signoff

else ifeq ($(HANDOFF_SET),1200)
HANDOFF_OUT ?= $(NHU_ROOT)/build/handoff_1200
HANDOFF_WORK ?= $(NHU_ROOT)/build/handoff_1200_work
HANDOFF_GRADE = 1.2 GHz, release 1.3
HANDOFF_CLOCK = core_clk 833
HANDOFF_NOTE = Release 1.3 is the 1.2 GHz grade of release 1.1, with both levels implemented again on the outline, pins and grid of release 1.0 (as in release 1.2), the top's registers clocked from taps on the partitions' trunk and hold repaired to one margin. Its cells are named nhu_top and nhu_replica as in release 1.1, so a chip takes one grade, and the partition inside nhu_top.gds is checked against this set's nhu_replica.gds.
HANDOFF_REPLICA_FINAL = $(NHU_ROOT)/build/replica_1200/final
HANDOFF_REPLICA_VIEWS = $(NHU_ROOT)/build/replica_1200/views
HANDOFF_TOP_FINAL ?= $(NHU_ROOT)/build/top_1200/final
HANDOFF_TOP_LAYOUT_LEF = $(NHU_ROOT)/build/top_1200/views/nhu_replica.lef
HANDOFF_SDC_nhu_replica_func = $(NHU_ROOT)/constraints/nhu_replica_1200_func.sdc
HANDOFF_SDC_nhu_top_func = $(NHU_ROOT)/constraints/nhu_top_1200_func.sdc
HANDOFF_SIGNOFF_REPLICA ?= $(NHU_ROOT)/build/signoff/replica_1200_full
HANDOFF_SIGNOFF_TOP ?= $(NHU_ROOT)/build/signoff/top_1200_full
HANDOFF_IR_SUMMARY = $(NHU_ROOT)/build/checks_1200/ir_maps/summary.txt
HANDOFF_PICTURES ?= $(NHU_ROOT)/runs
HANDOFF_PICTURE_PREFIX = checks_1200
HANDOFF_LEF_LEVELS = nhu_replica nhu_top nhu_top_release_1_0 nhu_replica_release_1_0
HANDOFF_MADE_REPLICA = make final-replica-1200
HANDOFF_MADE_REPLICA_VIEWS = make views-replica-1200
HANDOFF_MADE_TOP = make gds-top-1200
HANDOFF_MADE_TOP_VIEWS = make views-top-1200
HANDOFF_MADE_MAPS = make grade-checks
HANDOFF_MADE_DROP = the sign-off runs of the grade
HANDOFF_IR_MAPS_VARS = $(GRADE_CHECKS_VARS)

else ifeq ($(HANDOFF_SET),rev_b)
HANDOFF_OUT ?= $(NHU_ROOT)/build/handoff_rev_b
HANDOFF_WORK ?= $(NHU_ROOT)/build/handoff_rev_b_work
HANDOFF_GRADE = 1.0 GHz, revision B (release 1.4)
HANDOFF_CLOCK = core_clk 1000
HANDOFF_NOTE = Revision B is the 1.0 GHz part from release 1.4 on: release 1.1's function implemented again from the sources on the outline, pins and grid of release 1.0, with the grade's clock structure and hold repair at 1.0 GHz, and spare groups in both levels for changes in the metal and via layers alone. Its cells are named nhu_top and nhu_replica as in release 1.1, so the partition inside nhu_top.gds is checked against this set's nhu_replica.gds.
HANDOFF_REPLICA_FINAL = $(NHU_ROOT)/build/replica_rev_b/final
HANDOFF_REPLICA_VIEWS = $(NHU_ROOT)/build/replica_rev_b/views
HANDOFF_TOP_FINAL ?= $(NHU_ROOT)/build/top_rev_b/final
HANDOFF_TOP_LAYOUT_LEF = $(NHU_ROOT)/build/top_rev_b/views/nhu_replica.lef
HANDOFF_SDC_nhu_replica_func = $(NHU_ROOT)/constraints/nhu_replica_rev_b_func.sdc
HANDOFF_SDC_nhu_top_func = $(NHU_ROOT)/constraints/nhu_top_rev_b_func.sdc
HANDOFF_SIGNOFF_REPLICA ?= $(NHU_ROOT)/build/signoff/replica_rev_b_full
HANDOFF_SIGNOFF_TOP ?= $(NHU_ROOT)/build/signoff/top_rev_b_full
HANDOFF_IR_SUMMARY = $(NHU_ROOT)/build/checks_rev_b/ir_maps/summary.txt
HANDOFF_PICTURES ?= $(NHU_ROOT)/runs
HANDOFF_PICTURE_PREFIX = checks_rev_b
HANDOFF_LEF_LEVELS = nhu_replica nhu_top nhu_top_release_1_0 nhu_replica_release_1_0
HANDOFF_MADE_REPLICA = make final-replica-rev-b
HANDOFF_MADE_REPLICA_VIEWS = make views-replica-rev-b
HANDOFF_MADE_TOP = make gds-top-rev-b
HANDOFF_MADE_TOP_VIEWS = make views-top-rev-b
HANDOFF_MADE_MAPS = make rev-b-checks
HANDOFF_MADE_DROP = the sign-off runs of revision B
HANDOFF_IR_MAPS_VARS = CHECKS_BUILD=$(NHU_ROOT)/build/checks_rev_b \
  CHECKS_REPLICA_DEF=$(HANDOFF_REPLICA_FINAL)/nhu_replica.def CHECKS_TOP_DEF=$(HANDOFF_TOP_FINAL)/nhu_top.def \
  CHECKS_PICTURES=$(HANDOFF_PICTURES) IR_MAPS_PREFIX=$(HANDOFF_PICTURE_PREFIX) \
  IR_MAPS_SIGNOFF_REPLICA=$(HANDOFF_SIGNOFF_REPLICA) IR_MAPS_SIGNOFF_TOP=$(HANDOFF_SIGNOFF_TOP)

else ifeq ($(HANDOFF_SET),rev_b1)
HANDOFF_OUT ?= $(NHU_ROOT)/build/handoff_rev_b1
HANDOFF_WORK ?= $(NHU_ROOT)/build/handoff_rev_b1_work
HANDOFF_GRADE = 1.0 GHz, revision B1 (release 1.5)
HANDOFF_CLOCK = core_clk 1000
HANDOFF_NOTE = Revision B1 is revision B with the in-flight count clear and the REVISION register. Its top is implemented from its sources with revision B's top flow, outline, pins and grid, its partition is revision B's, and it is the 1.0 GHz part from release 1.5 on. The partition inside nhu_top.gds is checked against this set's nhu_replica.gds, which is revision B's.
HANDOFF_REPLICA_FINAL = $(NHU_ROOT)/build/replica_rev_b/final
HANDOFF_REPLICA_VIEWS = $(NHU_ROOT)/build/replica_rev_b/views
HANDOFF_TOP_FINAL ?= $(NHU_ROOT)/build/top_rev_b1/final
HANDOFF_TOP_LAYOUT_LEF = $(NHU_ROOT)/build/top_rev_b/views/nhu_replica.lef
HANDOFF_SDC_nhu_replica_func = $(NHU_ROOT)/constraints/nhu_replica_rev_b_func.sdc
HANDOFF_SDC_nhu_top_func = $(NHU_ROOT)/constraints/nhu_top_rev_b_func.sdc
HANDOFF_SIGNOFF_REPLICA ?= $(NHU_ROOT)/build/signoff/replica_rev_b_full
HANDOFF_SIGNOFF_TOP ?= $(NHU_ROOT)/build/signoff/top_rev_b1_full
HANDOFF_IR_SUMMARY = $(NHU_ROOT)/build/checks_rev_b1/ir_maps/summary.txt
HANDOFF_PICTURES ?= $(NHU_ROOT)/runs
HANDOFF_PICTURE_PREFIX = checks_rev_b1
HANDOFF_LEF_LEVELS = nhu_replica nhu_top nhu_top_release_1_0 nhu_replica_release_1_0
HANDOFF_MADE_REPLICA = make final-replica-rev-b
HANDOFF_MADE_REPLICA_VIEWS = make views-replica-rev-b
HANDOFF_MADE_TOP = make gds-top-rev-b1
HANDOFF_MADE_TOP_VIEWS = make views-top-rev-b1
HANDOFF_MADE_MAPS = make rev-b1-checks
HANDOFF_MADE_DROP = the sign-off runs of the partition of revision B and the top of revision B1
HANDOFF_IR_MAPS_VARS = CHECKS_BUILD=$(NHU_ROOT)/build/checks_rev_b1 \
  CHECKS_REPLICA_DEF=$(HANDOFF_REPLICA_FINAL)/nhu_replica.def CHECKS_TOP_DEF=$(HANDOFF_TOP_FINAL)/nhu_top.def \
  CHECKS_PICTURES=$(HANDOFF_PICTURES) IR_MAPS_PREFIX=$(HANDOFF_PICTURE_PREFIX) \
  IR_MAPS_SIGNOFF_REPLICA=$(HANDOFF_SIGNOFF_REPLICA) IR_MAPS_SIGNOFF_TOP=$(HANDOFF_SIGNOFF_TOP)

else ifeq ($(HANDOFF_SET),b4)
HANDOFF_OUT ?= $(NHU_ROOT)/build/handoff_b4
HANDOFF_WORK ?= $(NHU_ROOT)/build/handoff_b4_work
HANDOFF_GRADE = 1.0 GHz, four-bank derivative (nhu_replica_b4 and nhu_top_b4, for release 1.6)
HANDOFF_CLOCK = core_clk 1000
HANDOFF_NOTE = The four-bank derivative is revision B1's function with four banks per table on 24 SRAMs of 128 words in each partition, and reads REVISION 0x0100. Its die is 604 by 205.28 um and its partition 122.472 by 163.08 um, both 3.78 um taller than revision B's, and its pins keep revision B's edges and order: every north pin stands 3.78 um higher, and the partition's west and east pins moved up with its macro columns. Its cells are named nhu_top and nhu_replica as in every other set, so the partition inside nhu_top.gds is checked against this set's nhu_replica.gds, and a chip takes every view from this set.
HANDOFF_REPLICA_FINAL = $(NHU_ROOT)/build/replica_b4/final
HANDOFF_REPLICA_VIEWS = $(NHU_ROOT)/build/replica_b4/views
HANDOFF_TOP_FINAL ?= $(NHU_ROOT)/build/top_b4/final
HANDOFF_TOP_LAYOUT_LEF = $(NHU_ROOT)/build/top_b4/views/nhu_replica.lef
HANDOFF_SDC_nhu_replica_func = $(NHU_ROOT)/constraints/nhu_replica_b4_func.sdc
HANDOFF_SDC_nhu_replica_shift = $(NHU_ROOT)/constraints/nhu_replica_b4_shift.sdc
HANDOFF_SDC_nhu_top_func = $(NHU_ROOT)/constraints/nhu_top_rev_b_func.sdc
HANDOFF_SIGNOFF_REPLICA ?= $(NHU_ROOT)/build/signoff/replica_b4_full
HANDOFF_SIGNOFF_TOP ?= $(NHU_ROOT)/build/signoff/top_b4_full
HANDOFF_IR_SUMMARY = $(NHU_ROOT)/build/checks_b4/ir_maps/summary.txt
HANDOFF_PICTURES ?= $(NHU_ROOT)/runs
HANDOFF_PICTURE_PREFIX = checks_b4
# Release 1.0's routed levels cannot be the derivative's reference, because
# both of its outlines are 3.78 um taller, so every north pin stands higher,
# and the partition's west and east pins moved up with its macro columns.
# Its abstracts are held instead to revision B's routed levels, whose edges
# and order the derivative keeps: every signal pin on the same edge, layer
# and size, at the same place along that edge, and along the partition's
# west and east edges in the same order.
HANDOFF_LEF_LEVELS = nhu_replica nhu_top nhu_top_rev_b nhu_replica_rev_b
HANDOFF_LEF_OPTIONS_nhu_top_rev_b = --edges
HANDOFF_LEF_OPTIONS_nhu_replica_rev_b = --edges --order-only W E
HANDOFF_CASE_SWAPPED_PINS = FAIL order along the W edge differs from the reference
HANDOFF_CASE_PARTITION = $(NHU_ROOT)/build/replica_rev_b/final/nhu_replica.gds
HANDOFF_MADE_REPLICA = make final-replica-b4
HANDOFF_MADE_REPLICA_VIEWS = make views-replica-b4
HANDOFF_MADE_TOP = make gds-top-b4
HANDOFF_MADE_TOP_VIEWS = make views-top-b4
HANDOFF_MADE_MAPS = make b4-checks
HANDOFF_MADE_DROP = the sign-off runs of the four-bank derivative
HANDOFF_MACRO_LIBS = $(NHU_LIB_DIR)/fakeram7_128x64.lib $(NHU_LIB_DIR)/fakeram_256x128.lib
HANDOFF_MACRO_LEFS = $(NHU_PLATFORM_DIR)/lef/fakeram7_128x64.lef $(NHU_PLATFORM_DIR)/lef/fakeram_256x128.lef
HANDOFF_EMPTY_CELLS = fakeram7_* fakeram_*
HANDOFF_SRAM_NOTE = The SRAM cells fakeram7_128x64 (partition) and fakeram_256x128 (top) have no layout in either GDS, as the kit gives them as abstracts only.
HANDOFF_IR_MAPS_VARS = CHECKS_BUILD=$(NHU_ROOT)/build/checks_b4 \
  CHECKS_REPLICA_DEF=$(HANDOFF_REPLICA_FINAL)/nhu_replica.def CHECKS_TOP_DEF=$(HANDOFF_TOP_FINAL)/nhu_top.def \
  CHECKS_PICTURES=$(HANDOFF_PICTURES) IR_MAPS_PREFIX=$(HANDOFF_PICTURE_PREFIX) \
  IR_MAPS_SIGNOFF_REPLICA=$(HANDOFF_SIGNOFF_REPLICA) IR_MAPS_SIGNOFF_TOP=$(HANDOFF_SIGNOFF_TOP) \
  NHU_MACRO_LIBS="$(HANDOFF_MACRO_LIBS)" NHU_MACRO_LEFS="$(HANDOFF_MACRO_LEFS)"

else
$(error HANDOFF_SET is 1000, 1200, rev_b, rev_b1 or b4, not $(HANDOFF_SET))
endif

HANDOFF_SDC_nhu_replica_shift ?= $(NHU_ROOT)/constraints/nhu_replica_shift.sdc
HANDOFF_SDC_nhu_top_shift ?= $(NHU_ROOT)/constraints/nhu_top_shift.sdc
HANDOFF_MACRO_LIBS ?= $(NHU_MACRO_LIBS)
HANDOFF_MACRO_LEFS ?= $(NHU_MACRO_LEFS)
HANDOFF_EMPTY_CELLS ?= fakeram_*
HANDOFF_SRAM_NOTE ?= The SRAM cells fakeram_256x64 and fakeram_256x128 have no layout in either GDS, as the kit gives them as abstracts only.

# databases and views that the hand-off takes, and the runs that make them
HANDOFF_REPLICA_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_REPLICA_VIEWS)/nhu_replica_$(corner).lib)
HANDOFF_TOP_VIEWS = $(HANDOFF_TOP_FINAL)/nhu_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_FINAL)/nhu_top_$(corner).lib)
HANDOFF_IR_NODES = $(foreach rail,VDD VSS,$(HANDOFF_SIGNOFF_REPLICA)/ir/$(rail).voltage.csv $(HANDOFF_SIGNOFF_TOP)/ir/$(rail).voltage.csv)

ifeq ($(HANDOFF_SET),1000)
$(HANDOFF_REPLICA_VIEWS)/nhu_replica.lef $(HANDOFF_REPLICA_LIBS) &: $(HANDOFF_REPLICA_FINAL)/nhu_replica.gds
	$(HANDOFF_MAKE) views-replica

$(HANDOFF_TOP_VIEWS) &: $(HANDOFF_TOP_FINAL)/nhu_top.gds $(HANDOFF_REPLICA_LIBS)
	$(HANDOFF_MAKE) views-top-1-1

# The sign-off runs analyze the drop at the workload's power, which the maps
# scale to 1.25 times peak. make signoff makes both runs.
$(HANDOFF_IR_SUMMARY): $(HANDOFF_IR_NODES)
	$(HANDOFF_MAKE) ir-maps IR_MAPS_SIGNOFF_REPLICA=$(HANDOFF_SIGNOFF_REPLICA) \
	  IR_MAPS_SIGNOFF_TOP=$(HANDOFF_SIGNOFF_TOP) CHECKS_BUILD=$(ECO_BUILD)/checks CHECKS_TOP_DEF=$(HANDOFF_TOP_FINAL)/nhu_top.def \
	  CHECKS_PICTURES=$(HANDOFF_PICTURES)

else
# The hand-off never rebuilds a level of the grade, of revision B or of the
# derivative, so views that are missing or older than their layout stop it.
$(HANDOFF_REPLICA_VIEWS)/nhu_replica.lef $(HANDOFF_REPLICA_LIBS) &: $(HANDOFF_REPLICA_FINAL)/nhu_replica.gds
	@echo "the partition's views are missing or older than its GDS: $(HANDOFF_MADE_REPLICA_VIEWS)"; exit 1

$(HANDOFF_TOP_VIEWS) &: $(HANDOFF_TOP_FINAL)/nhu_top.gds $(HANDOFF_REPLICA_LIBS)
	@echo "the top's views are missing or older than its GDS or the partition's views: $(HANDOFF_MADE_TOP_VIEWS)"; exit 1

# the drop maps, as $(HANDOFF_MADE_MAPS) draws them
$(HANDOFF_IR_SUMMARY): $(HANDOFF_IR_NODES)
	$(HANDOFF_MAKE) ir-maps $(HANDOFF_IR_MAPS_VARS)
endif

HANDOFF_INPUTS = $(HANDOFF_REPLICA_FINAL)/nhu_replica.gds $(HANDOFF_TOP_FINAL)/nhu_top.gds $(HANDOFF_TOP_LAYOUT_LEF) \
  $(HANDOFF_REPLICA_VIEWS)/nhu_replica.lef $(HANDOFF_REPLICA_LIBS) $(HANDOFF_TOP_VIEWS) $(HANDOFF_IR_SUMMARY) $(HANDOFF_MASKS_BASE)

# The databases that the checks read beside the set are copied with it, so
# that a level rebuilt during the hand-off cannot mix two layouts in one set.
HANDOFF_SOURCE = $(HANDOFF_WORK)/source

# copy a file into the hand-off and record where it came from
# $(call handoff-take,LEVEL/NAME,SOURCE,MADE BY)
handoff-take = cp $(2) $(HANDOFF_OUT)/$(1) && printf '%s\t%s\t%s\n' '$(1)' '$(2)' '$(3)' >> $(HANDOFF_WORK)/origins
handoff-note = printf '%s\t%s\t%s\n' '$(1)' '$(2)' '$(3)' >> $(HANDOFF_WORK)/origins

define handoff-files
	rm -rf $(HANDOFF_OUT) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_OUT)/nhu_top $(HANDOFF_OUT)/nhu_replica $(HANDOFF_WORK)/sdc $(HANDOFF_WORK)/readback $(HANDOFF_SOURCE)
	date -u '+%Y-%m-%d %H:%M:%S UTC' > $(HANDOFF_WORK)/started
	cp $(addprefix $(HANDOFF_REPLICA_FINAL)/nhu_replica.,def odb) $(addprefix $(HANDOFF_TOP_FINAL)/nhu_top.,def odb v) $(HANDOFF_SOURCE)
	$(call handoff-take,nhu_replica/nhu_replica.gds,$(HANDOFF_REPLICA_FINAL)/nhu_replica.gds,$(HANDOFF_MADE_REPLICA))
	$(call handoff-take,nhu_top/nhu_top.gds,$(HANDOFF_TOP_FINAL)/nhu_top.gds,$(HANDOFF_MADE_TOP) with the partition merged)
	$(call handoff-take,nhu_replica/nhu_replica.lef,$(HANDOFF_TOP_LAYOUT_LEF),$(HANDOFF_MADE_REPLICA_VIEWS) with obstructions cut at the outline as the top reads it)
	$(call handoff-take,nhu_top/nhu_top.lef,$(HANDOFF_TOP_FINAL)/nhu_top.lef,$(HANDOFF_MADE_TOP_VIEWS))
	$(call handoff-take,nhu_replica/nhu_replica.v,$(HANDOFF_REPLICA_FINAL)/nhu_replica.v,$(HANDOFF_MADE_REPLICA))
	cat $(HANDOFF_REPLICA_FINAL)/nhu_replica.v $(HANDOFF_TOP_FINAL)/nhu_top.v > $(HANDOFF_OUT)/nhu_top/nhu_top.v
	$(call handoff-note,nhu_top/nhu_top.v,$(HANDOFF_TOP_FINAL)/nhu_top.v,$(HANDOFF_MADE_TOP) with module nhu_replica of $(HANDOFF_MADE_REPLICA) ahead)
	$(handoff-parasitics)
	$(handoff-views)
endef

# Parasitics: each level's SPEF is the one that its whole sign-off run
# extracted and timed, taken only if that run passed and read the very DEF
# of the set (by the checksum in its report), and compared with the layout
# flow's own SPEF, which gives the nets more capacitance. HANDOFF_DEF_EDIT
# names a script that writes a bad copy of the top's DEF, as if the layout
# had changed after its sign-off run, and the check then reads the copy.
HANDOFF_DEF_EDIT ?=
HANDOFF_FINAL_nhu_replica = $(HANDOFF_REPLICA_FINAL)
HANDOFF_FINAL_nhu_top = $(HANDOFF_TOP_FINAL)
HANDOFF_RUN_nhu_replica = $(HANDOFF_SIGNOFF_REPLICA)
HANDOFF_RUN_nhu_top = $(HANDOFF_SIGNOFF_TOP)
HANDOFF_TIED_DEF_nhu_replica = $(HANDOFF_SOURCE)/nhu_replica.def
HANDOFF_TIED_DEF_nhu_top = $(if $(HANDOFF_DEF_EDIT),$(HANDOFF_WORK)/nhu_top_edited.def,$(HANDOFF_SOURCE)/nhu_top.def)

define handoff-parasitics
	$(if $(HANDOFF_DEF_EDIT),python3 $(HANDOFF_DEF_EDIT) $(HANDOFF_SOURCE)/nhu_top.def $(HANDOFF_TIED_DEF_nhu_top))
	$(foreach level,nhu_replica nhu_top,
	python3 $(NHU_ROOT)/scripts/handoff_parasitics.py --level $(level) --signoff $(HANDOFF_RUN_$(level)) \
	  --def $(HANDOFF_TIED_DEF_$(level)) --analysed $(HANDOFF_FINAL_$(level))/$(level).def --root $(NHU_ROOT) \
	  --flow-spef $(HANDOFF_FINAL_$(level))/$(level).spef --out $(HANDOFF_OUT)/$(level)/$(level).spef \
	  > $(HANDOFF_WORK)/parasitics_$(level).txt; status=$$?; cat $(HANDOFF_WORK)/parasitics_$(level).txt; exit $$status
	$(call handoff-note,$(level)/$(level).spef,$(HANDOFF_RUN_$(level))/parasitics/SS.spef,the sign-off run of $(HANDOFF_FINAL_$(level))/$(level).def))
endef

# Liberty views of both levels from the set's own SPEF, with the flows'
# session (flow/common/views.tcl), one corner a session: the partition's
# first, then the top's, which reads the set's partition views. The views that
# the top's flow and sign-off read stay as their flows wrote them.
HANDOFF_VIEWS = $(HANDOFF_WORK)/views
HANDOFF_VIEW_LIBS_nhu_replica = $(HANDOFF_MACRO_LIBS)
HANDOFF_VIEW_LIBS_nhu_top = $(NHU_LIB_DIR)/fakeram_256x128.lib $(HANDOFF_OUT)/nhu_replica/nhu_replica_$(1).lib

# $(call handoff-view,LEVEL,CORNER)
define handoff-view
	VIEW_CELL=$(1) VIEW_CORNER=$(2) VIEW_LIBS="$(NHU_VIEW_LIBS_$(2)) $(call HANDOFF_VIEW_LIBS_$(1),$(2))" \
	  VIEW_DB=$(HANDOFF_SOURCE)/$(1).odb VIEW_SPEF=$(HANDOFF_OUT)/$(1)/$(1).spef VIEW_SDC=$(HANDOFF_SDC_$(1)_func) \
	  VIEW_OUT=$(HANDOFF_VIEWS)/$(1) PLATFORM_DIR=$(NHU_PLATFORM_DIR) \
	  $(HANDOFF_LAYOUT) $(NHU_ROOT)/flow/common/views.tcl > $(HANDOFF_VIEWS)/$(1)/$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_VIEWS)/$(1)/$(2).log; exit 1; }
	$(call handoff-take,$(1)/$(1)_$(2).lib,$(HANDOFF_VIEWS)/$(1)/$(1)_$(2).lib,make handoff from $(1).spef of this set at the $(2) corner)

endef

define handoff-views
	mkdir -p $(HANDOFF_VIEWS)/nhu_replica $(HANDOFF_VIEWS)/nhu_top
	$(foreach level,nhu_replica nhu_top,$(foreach corner,$(HANDOFF_CORNERS),$(call handoff-view,$(level),$(corner))))
	grep -H "^worst slack" $(HANDOFF_VIEWS)/*/*.log
endef

# Port delays as numbers. A session on the routed level resolves the helper's
# reference pins, a script writes the SDC from them, and a second session
# times every port with that SDC against the first. HANDOFF_SDC_EDIT names a
# script that rewrites each SDC before the second session, for a bad input.
HANDOFF_SDC_EDIT ?=
HANDOFF_LIBS_slow = $(NHU_VIEW_LIBS_slow) $(HANDOFF_MACRO_LIBS)
HANDOFF_LIBS_typical = $(NHU_VIEW_LIBS_typical) $(HANDOFF_MACRO_LIBS)
HANDOFF_LIBS_fast = $(NHU_VIEW_LIBS_fast) $(HANDOFF_MACRO_LIBS)
HANDOFF_LEVEL_nhu_replica = HANDOFF_NETLIST=$(HANDOFF_OUT)/nhu_replica/nhu_replica.v HANDOFF_SPEF=$(HANDOFF_OUT)/nhu_replica/nhu_replica.spef
HANDOFF_LEVEL_nhu_top = HANDOFF_NETLIST=$(HANDOFF_SOURCE)/nhu_top.v HANDOFF_SPEF=$(HANDOFF_OUT)/nhu_top/nhu_top.spef
HANDOFF_PARTITION_nhu_top = $(HANDOFF_OUT)/nhu_replica/nhu_replica_$(1).lib

# $(call handoff-sdc-session,LEVEL,MODE,CORNER)
define handoff-sdc-session
	HANDOFF_STAGE=resolve HANDOFF_LEVEL=$(1) $(HANDOFF_LEVEL_$(1)) HANDOFF_SDC=$(HANDOFF_SDC_$(1)_$(2)) \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_$(3)) $(call HANDOFF_PARTITION_$(1),$(3))" HANDOFF_OUT=$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3) \
	  $(HANDOFF_LAYOUT) $(NHU_ROOT)/scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).resolve.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).resolve.log; exit 1; }
	python3 $(NHU_ROOT)/scripts/handoff_sdc.py write --sdc $(HANDOFF_SDC_$(1)_$(2)) --corner $(3) \
	  --arrivals $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).arrivals --out $(HANDOFF_OUT)/$(1)/$(1)_$(2)_$(3).sdc
	$(if $(HANDOFF_SDC_EDIT),python3 $(HANDOFF_SDC_EDIT) $(HANDOFF_OUT)/$(1)/$(1)_$(2)_$(3).sdc $(HANDOFF_OUT)/$(1)/$(1)_$(2)_$(3).sdc)
	$(call handoff-note,$(1)/$(1)_$(2)_$(3).sdc,$(HANDOFF_SDC_$(1)_$(2)),make handoff at the $(3) corner)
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
  $(foreach vt,L R SL,$(NHU_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(HANDOFF_MACRO_LEFS)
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
	  --cell nhu_replica --lef $(HANDOFF_OUT)/nhu_replica/nhu_replica.lef --top-metal M6 --empty $(foreach cell,$(HANDOFF_EMPTY_CELLS),'$(cell)') \
	  --layers $(NHU_PLATFORM_DIR)/KLayout/asap7.lyp > $(HANDOFF_WORK)/readback/gds_nhu_replica.txt; \
	  status=$$?; cat $(HANDOFF_WORK)/readback/gds_nhu_replica.txt; exit $$status
	$(HANDOFF_KLAYOUT_PYTHON) $(NHU_ROOT)/scripts/handoff_gds.py --gds $(HANDOFF_OUT)/nhu_top/nhu_top.gds \
	  --cell nhu_top --lef $(HANDOFF_OUT)/nhu_top/nhu_top.lef --top-metal M9 --empty $(foreach cell,$(HANDOFF_EMPTY_CELLS),'$(cell)') --block nhu_replica=4 \
	  --layers $(NHU_PLATFORM_DIR)/KLayout/asap7.lyp > $(HANDOFF_WORK)/readback/gds_nhu_top.txt; \
	  status=$$?; cat $(HANDOFF_WORK)/readback/gds_nhu_top.txt; exit $$status
endef

# Check of the abstracts: pins and outline of each LEF against its routed
# database, and against release 1.0's routed levels, whose pins and outline
# every later release keeps, or against the references that a set names
# with the options of their comparison. HANDOFF_LEF_EDIT names a script that
# writes a bad copy of the top's LEF from the good one, and
# HANDOFF_REPLICA_LEF_EDIT one of the partition's, and the check then reads
# the copy.
HANDOFF_LEF_EDIT ?=
HANDOFF_REPLICA_LEF_EDIT ?=
HANDOFF_CHECK_LEF ?= $(HANDOFF_OUT)/nhu_top/nhu_top.lef
HANDOFF_CHECK_REPLICA_LEF = $(HANDOFF_OUT)/nhu_replica/nhu_replica.lef
HANDOFF_DB_nhu_top = $(HANDOFF_SOURCE)/nhu_top.odb
HANDOFF_DB_nhu_replica = $(HANDOFF_SOURCE)/nhu_replica.odb
HANDOFF_DB_nhu_top_release_1_0 = $(TOP_FINAL)/nhu_top.odb
HANDOFF_DB_nhu_replica_release_1_0 = $(REPLICA_FINAL)/nhu_replica.odb
HANDOFF_DB_nhu_top_rev_b = $(NHU_ROOT)/build/top_rev_b/final/nhu_top.odb
HANDOFF_DB_nhu_replica_rev_b = $(NHU_ROOT)/build/replica_rev_b/final/nhu_replica.odb
HANDOFF_LEF_nhu_replica = $(if $(HANDOFF_REPLICA_LEF_EDIT),$(HANDOFF_WORK)/check_lef/nhu_replica_edited.lef,$(HANDOFF_CHECK_REPLICA_LEF))
HANDOFF_LEF_nhu_top = $(if $(HANDOFF_LEF_EDIT),$(HANDOFF_WORK)/check_lef/nhu_top_edited.lef,$(HANDOFF_CHECK_LEF))

# $(call handoff-lef-reference,LEVEL), a branch of the shell's case
handoff-lef-reference = $(1)) db=$(HANDOFF_DB_$(1)); options="$(HANDOFF_LEF_OPTIONS_$(1))";;

define handoff-check-lef
	rm -rf $(HANDOFF_WORK)/check_lef
	mkdir -p $(HANDOFF_WORK)/check_lef
	$(if $(HANDOFF_LEF_EDIT),python3 $(HANDOFF_LEF_EDIT) $(HANDOFF_CHECK_LEF) $(HANDOFF_LEF_nhu_top))
	$(if $(HANDOFF_REPLICA_LEF_EDIT),python3 $(HANDOFF_REPLICA_LEF_EDIT) $(HANDOFF_CHECK_REPLICA_LEF) $(HANDOFF_LEF_nhu_replica))
	status=0; \
	for level in $(HANDOFF_LEF_LEVELS); do \
	  case $$level in nhu_top*) lef=$(HANDOFF_LEF_nhu_top);; *) lef=$(HANDOFF_LEF_nhu_replica);; esac; \
	  case $$level in $(foreach level,$(HANDOFF_LEF_LEVELS),$(call handoff-lef-reference,$(level))) esac; \
	  echo "abstract $$level"; \
	  HANDOFF_DB=$$db HANDOFF_OUT=$(HANDOFF_WORK)/check_lef/$$level.pins \
	    $(HANDOFF_LAYOUT) $(NHU_ROOT)/scripts/handoff_pins.tcl > $(HANDOFF_WORK)/check_lef/$$level.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/check_lef/$$level.log; status=1; continue; }; \
	  python3 $(NHU_ROOT)/scripts/handoff_lef.py --lef $$lef --pins $(HANDOFF_WORK)/check_lef/$$level.pins $$options || status=1; \
	done > $(HANDOFF_WORK)/check_lef/result.txt 2>&1; \
	cat $(HANDOFF_WORK)/check_lef/result.txt; exit $$status
endef

# Check of the top's timing model: every port path timed at SS in functional
# mode, flat on both levels' netlists and parasitics, and on the slow Liberty
# of the top in a wrapper, with the hand-off SDC on both sides. A path may
# differ by HANDOFF_TOLERANCE ps, a third of the setup uncertainty and 1% of
# the 1.0 GHz period. That is below the 5% derate on the shortest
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

# The partition inside the merged GDS against the partition's own GDS, layer
# by layer and label by label. Every set names its cells nhu_top and
# nhu_replica with the same pins and outline, so a merge that took another
# set's partition would pass DRC and LVS. The header dates differ between
# runs, so geometry is compared and not bytes. HANDOFF_PARTITION_GDS names
# the reference, for a bad input.
HANDOFF_PARTITION_GDS ?= $(HANDOFF_OUT)/nhu_replica/nhu_replica.gds
HANDOFF_MERGED_GDS ?= $(HANDOFF_OUT)/nhu_top/nhu_top.gds

define handoff-check-partition
	rm -rf $(HANDOFF_WORK)/check_partition
	mkdir -p $(HANDOFF_WORK)/check_partition
	$(HANDOFF_KLAYOUT_PYTHON) $(NHU_ROOT)/scripts/handoff_partition.py --merged $(HANDOFF_MERGED_GDS) \
	  --reference $(HANDOFF_PARTITION_GDS) --cell nhu_replica --threads $(HANDOFF_THREADS) \
	  --layers $(NHU_PLATFORM_DIR)/KLayout/asap7.lyp > $(HANDOFF_WORK)/check_partition/result.txt 2>&1; \
	  status=$$?; cat $(HANDOFF_WORK)/check_partition/result.txt; exit $$status
endef

# Masks of a revision made in the metal and via layers: the set's top GDS
# against the released GDS that it changes, by XOR of each layer and
# datatype. Any layer but M1 to M9 and V1 to V9 that differs fails, and so
# does a GDS equal to the base. Only sets that name HANDOFF_MASKS_BASE run
# it. HANDOFF_MASKS_EDIT names a script that writes a bad copy of the top's
# GDS, and the table then stays in the work folder.
HANDOFF_MASKS_BASE ?=
HANDOFF_MASKS_EDIT ?=
HANDOFF_MASKS_GDS = $(if $(HANDOFF_MASKS_EDIT),$(HANDOFF_WORK)/check_masks/nhu_top_edited.gds,$(HANDOFF_OUT)/nhu_top/nhu_top.gds)
HANDOFF_MASKS_TABLE = $(if $(HANDOFF_MASKS_EDIT),$(HANDOFF_WORK)/check_masks/masks.txt,$(HANDOFF_OUT)/masks.txt)

define handoff-check-masks
	rm -rf $(HANDOFF_WORK)/check_masks
	mkdir -p $(HANDOFF_WORK)/check_masks
	$(if $(HANDOFF_MASKS_EDIT),$(HANDOFF_KLAYOUT_PYTHON) $(HANDOFF_MASKS_EDIT) $(HANDOFF_OUT)/nhu_top/nhu_top.gds $(HANDOFF_MASKS_GDS))
	$(HANDOFF_KLAYOUT_PYTHON) $(NHU_ROOT)/scripts/handoff_masks.py --gds $(HANDOFF_MASKS_GDS) --base $(HANDOFF_MASKS_BASE) \
	  --cell nhu_top --threads $(HANDOFF_THREADS) --layers $(NHU_PLATFORM_DIR)/KLayout/asap7.lyp \
	  --out $(HANDOFF_MASKS_TABLE) > $(HANDOFF_WORK)/check_masks/result.txt 2>&1; \
	  status=$$?; cat $(HANDOFF_WORK)/check_masks/result.txt; exit $$status
	$(call handoff-note,masks.txt,$(HANDOFF_MASKS_BASE),make handoff from nhu_top.gds of this set against $(HANDOFF_MASKS_FROM))
endef

# Drop maps of make ir-maps with the figures of 25 um tiles, half the bump
# pitch, from the nodes that the maps were drawn from. The sign-off run must
# have analysed the layout of the set, by the checksum in its report. Each
# map is drawn again from the nodes in the work folder and must have the same
# checksum, because the dates of committed maps change with every checkout.
# HANDOFF_IR_EDIT names a script that writes a bad copy of the partition's
# VDD nodes.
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
	  --def $(HANDOFF_SOURCE)/$(level).def \
	  --analysed $(if $(filter nhu_top,$(level)),$(HANDOFF_TOP_FINAL),$(HANDOFF_REPLICA_FINAL))/$(level).def \
	  --report $(HANDOFF_SIGNOFF_$(if $(filter nhu_top,$(level)),TOP,REPLICA))/report.json --root $(NHU_ROOT) \
	  --summary $(HANDOFF_IR_SUMMARY) --pictures $(HANDOFF_PICTURES) --prefix $(HANDOFF_PICTURE_PREFIX) \
	  --redraw $(HANDOFF_WORK)/ir_maps --out $(HANDOFF_OUT)/$(level) \
	  > $(HANDOFF_WORK)/ir_$(level).txt; status=$$?; cat $(HANDOFF_WORK)/ir_$(level).txt; exit $$status
	$(foreach rail,VDD VSS,
	$(call handoff-note,$(level)/$(level)_ir_$(rail).png,$(HANDOFF_PICTURES)/$(HANDOFF_PICTURE_PREFIX)_ir_$(level)_$(rail).png,$(HANDOFF_MADE_MAPS))
	$(call handoff-note,$(level)/$(level)_ir_$(rail)_tiles.csv,$(HANDOFF_SIGNOFF_$(if $(filter nhu_top,$(level)),TOP,REPLICA))/ir/$(rail).voltage.csv,make handoff from the drop of $(HANDOFF_MADE_DROP) times 1.25)))
	$(call handoff-take,ir_summary.txt,$(HANDOFF_IR_SUMMARY),$(HANDOFF_MADE_MAPS))
endef

# The drop map check on the set's own inputs, twice. Copies of the maps
# dated after the summary, as a pull leaves them, must pass. The same copies
# with one tile of the top's VDD map changed must fail on that map alone.
# A missing map, summary or node file stops the target.
HANDOFF_IR_CASES ?= $(HANDOFF_WORK)/ir_cases
HANDOFF_IR_CASE_EDIT = $(NHU_ROOT)/tests/cases/handoff_ir_map_tile.py
HANDOFF_IR_CASE_MAP = $(HANDOFF_PICTURE_PREFIX)_ir_nhu_top_VDD.png
HANDOFF_IR_MAPS = $(foreach level,nhu_replica nhu_top,$(foreach rail,VDD VSS,$(HANDOFF_PICTURES)/$(HANDOFF_PICTURE_PREFIX)_ir_$(level)_$(rail).png))
HANDOFF_FINAL_nhu_replica = $(HANDOFF_REPLICA_FINAL)
HANDOFF_FINAL_nhu_top = $(HANDOFF_TOP_FINAL)
HANDOFF_RUN_nhu_replica = $(HANDOFF_SIGNOFF_REPLICA)
HANDOFF_RUN_nhu_top = $(HANDOFF_SIGNOFF_TOP)

# $(call handoff-ir-case,CASE,LEVEL), leaving the check's output and exit
# status in CASE/LEVEL.txt
define handoff-ir-case
	python3 $(NHU_ROOT)/scripts/handoff_ir.py --level $(2) --scale 1.25 --tile $(HANDOFF_TILE) \
	  --analysis $(HANDOFF_RUN_$(2))/ir --def $(HANDOFF_FINAL_$(2))/$(2).def --analysed $(HANDOFF_FINAL_$(2))/$(2).def \
	  --report $(HANDOFF_RUN_$(2))/report.json --root $(NHU_ROOT) --summary $(HANDOFF_IR_SUMMARY) \
	  --pictures $(HANDOFF_IR_CASES)/$(1)/maps --prefix $(HANDOFF_PICTURE_PREFIX) \
	  --redraw $(HANDOFF_IR_CASES)/$(1)/redraw --out $(HANDOFF_IR_CASES)/$(1)/$(2) \
	  > $(HANDOFF_IR_CASES)/$(1)/$(2).txt 2>&1; echo "exit $$?" >> $(HANDOFF_IR_CASES)/$(1)/$(2).txt

endef

.PHONY: handoff-ir-cases
handoff-ir-cases:
	rm -rf $(HANDOFF_IR_CASES)
	mkdir -p $(HANDOFF_IR_CASES)/touched/maps $(HANDOFF_IR_CASES)/tile/maps
	@test -f $(HANDOFF_IR_SUMMARY) || { echo "missing $(HANDOFF_IR_SUMMARY)"; exit 1; }
	cp $(HANDOFF_IR_MAPS) $(HANDOFF_IR_CASES)/touched/maps
	touch $(HANDOFF_IR_CASES)/touched/maps/*.png
	@for map in $(HANDOFF_IR_CASES)/touched/maps/*.png; do \
	  test $$map -nt $(HANDOFF_IR_SUMMARY) || { echo "$$map is not newer than $(HANDOFF_IR_SUMMARY)"; exit 1; }; \
	done
	cp $(HANDOFF_IR_CASES)/touched/maps/*.png $(HANDOFF_IR_CASES)/tile/maps
	python3 $(HANDOFF_IR_CASE_EDIT) $(HANDOFF_IR_CASES)/touched/maps/$(HANDOFF_IR_CASE_MAP) \
	  $(HANDOFF_IR_CASES)/tile/maps/$(HANDOFF_IR_CASE_MAP) $(HANDOFF_TOP_FINAL)/nhu_top.def
	$(foreach case,touched tile,$(foreach level,nhu_replica nhu_top,$(call handoff-ir-case,$(case),$(level))))
	@cd $(HANDOFF_IR_CASES); status=0; \
	for result in touched/*.txt tile/*.txt; do sed "s|^|$${result%.txt}: |" $$result; done; \
	for result in touched/nhu_replica.txt touched/nhu_top.txt tile/nhu_replica.txt; do \
	  grep -qx "exit 0" $$result && ! grep -q "^FAIL" $$result \
	    || { echo "$${result%.txt}: expected PASS"; status=1; }; \
	done; \
	grep -qx "exit 1" tile/nhu_top.txt && [ "$$(grep -c '^FAIL' tile/nhu_top.txt)" = 1 ] \
	  && grep -qF "FAIL $(HANDOFF_IR_CASE_MAP) differs from the map drawn from" tile/nhu_top.txt \
	  || { echo "tile/nhu_top: expected FAIL $(HANDOFF_IR_CASE_MAP) differs from the map drawn from its nodes"; status=1; }; \
	[ $$status = 0 ] && echo "handoff-ir-cases on $(HANDOFF_SET): PASS, maps dated after the summary pass and one changed tile fails"; \
	exit $$status

# Bad inputs of the hand-off's checks, each on the set's own files in a
# scratch folder. The parts of the set are built there first and must pass,
# so that a bad input fails for its own reason: its step must end in an
# error and print the line given here. The SDC case runs after the
# read-backs, because it leaves its moved delay in the scratch set's SDC
# files, and the DEF case builds a second scratch set, which stops at the
# parasitics. The drop map cases of handoff-ir-cases close the list.
HANDOFF_CASES ?= $(HANDOFF_OUT)_cases
HANDOFF_CASE_SET = HANDOFF_SET=$(HANDOFF_SET) HANDOFF_THREADS=$(HANDOFF_THREADS) \
  HANDOFF_OUT=$(HANDOFF_CASES)/set HANDOFF_WORK=$(HANDOFF_CASES)/work
HANDOFF_CASE_PARTITION ?= $(REPLICA_FINAL)/nhu_replica.gds
HANDOFF_CASE_DEF = HANDOFF_DEF_EDIT=$(NHU_ROOT)/tests/cases/handoff_def_moved_cell.py \
  HANDOFF_OUT=$(HANDOFF_CASES)/def_set HANDOFF_WORK=$(HANDOFF_CASES)/def_work
HANDOFF_CASE_SWAPPED_PINS ?= FAIL pin scan_in[1] shape
HANDOFF_CASE_PARTS = handoff-files handoff-sdc handoff-readback handoff-check-lef handoff-check-lib handoff-check-partition \
  $(if $(HANDOFF_MASKS_BASE),handoff-check-masks) handoff-ir

# $(call handoff-case,NAME,TARGET,SETTINGS,EXPECTED)
define handoff-case
	@echo "case $(1): make $(2) $(3)"
	@$(HANDOFF_MAKE) $(2) $(HANDOFF_CASE_SET) $(3) > $(HANDOFF_CASES)/$(1).txt 2>&1; status=$$?; \
	echo "exit $$status" >> $(HANDOFF_CASES)/$(1).txt; \
	if [ $$status -ne 0 ] && grep -qF "$(4)" $(HANDOFF_CASES)/$(1).txt; then \
	  echo "$(1): exit $$status, $$(grep -F -m1 "$(4)" $(HANDOFF_CASES)/$(1).txt)" >> $(HANDOFF_CASES)/results.txt; \
	else \
	  echo "$(1): exit $$status, expected a failure with '$(4)'" >> $(HANDOFF_CASES)/results.txt; \
	  echo $(1) >> $(HANDOFF_CASES)/unexpected; \
	fi

endef

.PHONY: handoff-cases
handoff-cases: $(HANDOFF_INPUTS)
	rm -rf $(HANDOFF_CASES)
	mkdir -p $(HANDOFF_CASES)
	@for part in $(HANDOFF_CASE_PARTS); do \
	  echo "good inputs: make $$part"; \
	  $(HANDOFF_MAKE) $$part $(HANDOFF_CASE_SET) > $(HANDOFF_CASES)/good_$$part.txt 2>&1 \
	    || { tail -20 $(HANDOFF_CASES)/good_$$part.txt; echo "handoff-cases on $(HANDOFF_SET): $$part fails on good inputs"; exit 1; }; \
	done
	$(call handoff-case,unmatched_port,handoff-readback,HANDOFF_EXTRA_SDC=$(NHU_ROOT)/tests/cases/handoff_unmatched_port.sdc,port 'lane_req_priority*' not found)
	$(call handoff-case,lost_label,handoff-readback,HANDOFF_GDS_EDIT=$(NHU_ROOT)/tests/cases/handoff_gds_lost_label.py,first ['lane_req_valid[0]'])
	$(call handoff-case,shifted_arc,handoff-check-lib,HANDOFF_LIB_EDIT=$(NHU_ROOT)/tests/cases/handoff_lib_shifted_arc.py,FAIL retire_valid[3] setup:)
	$(call handoff-case,moved_pin,handoff-check-lef,HANDOFF_LEF_EDIT=$(NHU_ROOT)/tests/cases/handoff_lef_moved_pin.py,FAIL pin retire_valid[3])
	$(call handoff-case,swapped_scan_pins,handoff-check-lef,HANDOFF_REPLICA_LEF_EDIT=$(NHU_ROOT)/tests/cases/handoff_lef_swapped_scan_pins.py,$(HANDOFF_CASE_SWAPPED_PINS))
	$(call handoff-case,other_partition,handoff-check-partition,HANDOFF_PARTITION_GDS=$(HANDOFF_CASE_PARTITION),FAIL layer)
	$(if $(HANDOFF_MASKS_BASE),$(call handoff-case,added_active,handoff-check-masks,HANDOFF_MASKS_EDIT=$(NHU_ROOT)/tests/cases/handoff_masks_added_active.py,FAIL layer 11/0 Active))
	$(call handoff-case,lost_node,handoff-ir,HANDOFF_IR_EDIT=$(NHU_ROOT)/tests/cases/handoff_ir_lost_node.py,was not drawn from the)
	$(call handoff-case,moved_delay,handoff-sdc,HANDOFF_SDC_EDIT=$(NHU_ROOT)/tests/cases/handoff_sdc_moved_delay.py,FAIL lane_req_index[0] setup:)
	$(call handoff-case,moved_cell,handoff-files,$(HANDOFF_CASE_DEF),the run timed another layout)
	@echo "case map_tile: make handoff-ir-cases"
	@$(HANDOFF_MAKE) handoff-ir-cases $(HANDOFF_CASE_SET) HANDOFF_IR_CASES=$(HANDOFF_CASES)/ir > $(HANDOFF_CASES)/map_tile.txt 2>&1; \
	status=$$?; \
	echo "map_tile: exit $$status, $$(tail -1 $(HANDOFF_CASES)/map_tile.txt)" >> $(HANDOFF_CASES)/results.txt; \
	[ $$status = 0 ] || echo map_tile >> $(HANDOFF_CASES)/unexpected
	@cat $(HANDOFF_CASES)/results.txt
	@if [ -s $(HANDOFF_CASES)/unexpected ]; then \
	  echo "handoff-cases on $(HANDOFF_SET): FAIL $$(tr '\n' ' ' < $(HANDOFF_CASES)/unexpected)"; exit 1; fi
	@echo "handoff-cases on $(HANDOFF_SET): PASS, good inputs pass and $$(wc -l < $(HANDOFF_CASES)/results.txt) bad inputs fail as they must"

define handoff-manifest
	cat $(HANDOFF_WORK)/parasitics_*.txt $(HANDOFF_WORK)/readback/views.txt $(HANDOFF_WORK)/readback/levels.txt $(HANDOFF_WORK)/readback/gds_*.txt \
	  $(HANDOFF_WORK)/check_lef/result.txt $(HANDOFF_WORK)/check_lib/result.txt \
	  $(HANDOFF_WORK)/check_partition/result.txt $(if $(HANDOFF_MASKS_BASE),$(HANDOFF_WORK)/check_masks/result.txt) \
	  $(HANDOFF_WORK)/ir_*.txt > $(HANDOFF_OUT)/checks.txt
	$(call handoff-note,checks.txt,-,make handoff)
	python3 $(NHU_ROOT)/scripts/handoff_manifest.py --root $(NHU_ROOT) --handoff $(HANDOFF_OUT) \
	  --origins $(HANDOFF_WORK)/origins --run "make handoff started $$(cat $(HANDOFF_WORK)/started)" \
	  --grade "$(HANDOFF_GRADE)" --clock $(HANDOFF_CLOCK) \
	  $(if $(HANDOFF_MASKS_BASE),--masks $(HANDOFF_OUT)/masks.txt --masks-from "$(HANDOFF_MASKS_FROM)") \
	  --note "$(HANDOFF_NOTE)" \
	  --note "The platform has one set of RC rules, so each level has one SPEF, which serves the slow, typical and fast corners." \
	  --note "Each SPEF is the one that the level's sign-off run extracted and timed, from the DEF of this set by its checksum (checks.txt, parasitics), and the Liberty views are written from it." \
	  --note "The top's SPEF leaves the partitions out: read nhu_replica.spef once for each of u_replica0 to u_replica3 (read_spef -path)." \
	  --note "SDC files are by mode and corner, because their port delays hold the clock arrival of that corner." \
	  --note "$(HANDOFF_SRAM_NOTE)"
endef

# make handoff builds every set, each in a make of its own
.PHONY: handoff handoff-1000 handoff-1200 handoff-rev-b handoff-rev-b1 handoff-b4 handoff-set
handoff: handoff-1000 handoff-1200 handoff-rev-b handoff-rev-b1 handoff-b4

handoff-1000 handoff-1200 handoff-rev-b handoff-rev-b1 handoff-b4:
	$(HANDOFF_MAKE) handoff-set HANDOFF_SET=$(subst -,_,$(subst handoff-,,$@))

handoff-set: $(HANDOFF_INPUTS)
	$(handoff-files)
	$(handoff-sdc)
	$(handoff-readback)
	$(handoff-check-lef)
	$(handoff-check-lib)
	$(handoff-check-partition)
	$(if $(HANDOFF_MASKS_BASE),$(handoff-check-masks))
	$(handoff-ir)
	$(handoff-manifest)

# Parts of a set, on the files that it already holds. HANDOFF_SET=1200
# picks the grade's set, HANDOFF_SET=rev_b revision B's, HANDOFF_SET=rev_b1
# revision B1's and HANDOFF_SET=b4 the four-bank derivative's.
.PHONY: handoff-files handoff-sdc handoff-readback handoff-check-lef handoff-check-lib handoff-check-partition handoff-ir \
  handoff-manifest handoff-check-masks
handoff-files:
	$(handoff-files)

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

handoff-check-partition:
	$(handoff-check-partition)

handoff-check-masks:
	@test -n "$(HANDOFF_MASKS_BASE)" || { echo "set $(HANDOFF_SET) has no base GDS to compare with"; exit 1; }
	$(handoff-check-masks)

handoff-ir:
	$(handoff-ir)

handoff-manifest:
	$(handoff-manifest)
