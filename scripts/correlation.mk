CORRELATION_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef OPENROAD
include $(CORRELATION_ROOT)/tools/flow.mk
endif
ifndef CHECKS_LAYOUT
include $(CORRELATION_ROOT)/tools/sim.mk
endif

# Each level names its routed database and DEF, the flow's own SPEF and
# written SDC, the mode SDCs, the views of its macros at each corner and its
# whole sign-off run. make timer-correlation-1200 compares the grade's levels,
# make timer-correlation-rev-b revision B's and make timer-correlation-b4 the
# four-bank derivative's.
CORRELATION_BUILD ?= $(CORRELATION_ROOT)/build/timer_correlation/run
CORRELATION_LEVELS ?= replica top eco
CORRELATION_MODES ?= func shift
CORRELATION_SETUPS ?= final eco open_spef joint fixed_own fixed
CORRELATION_JUDGED ?= fixed
CORRELATION_TOLERANCE ?= 5
CORRELATION_COUNT ?= 20
CORRELATION_EDIT ?=
CORRELATION_TIMEOUT ?= 1200

CORRELATION_LEFS = $(NHU_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(NHU_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(NHU_MACRO_LEFS)
CORRELATION_CELLS_slow = $(NHU_SLOW_LIBS)
CORRELATION_CELLS_fast = $(subst _SS_,_FF_,$(NHU_SLOW_LIBS))
CORRELATION_RAM_128 = $(NHU_LIB_DIR)/fakeram_256x128.lib

# A level whose database the layout tool cannot read is read from its DEF
# (CORRELATION_LEVEL_READ_DEF, empty by default). A level without the
# flow's own SPEF has no final setup and no comparison of extractions.

# released partition
CORRELATION_replica_DB ?= $(CORRELATION_ROOT)/build/replica/final/nhu_replica.odb
CORRELATION_replica_DEF ?= $(CORRELATION_ROOT)/build/replica/final/nhu_replica.def
CORRELATION_replica_SPEF ?= $(CORRELATION_ROOT)/build/replica/final/nhu_replica.spef
CORRELATION_replica_FLOW_SDC ?= $(CORRELATION_ROOT)/build/replica/final/nhu_replica.sdc
CORRELATION_replica_SDC_func ?= $(CORRELATION_ROOT)/constraints/nhu_replica_func.sdc
CORRELATION_replica_SDC_shift ?= $(CORRELATION_ROOT)/constraints/nhu_replica_shift.sdc
CORRELATION_replica_LEFS ?= $(CORRELATION_LEFS)
CORRELATION_replica_LIBS_slow ?= $(NHU_MACRO_LIBS)
CORRELATION_replica_LIBS_fast ?= $(NHU_MACRO_LIBS)
CORRELATION_replica_SIGNOFF ?= $(CORRELATION_ROOT)/build/signoff/replica_full

# released top, with the partition's views
CORRELATION_top_DB ?= $(CORRELATION_ROOT)/build/top/final/nhu_top.odb
CORRELATION_top_DEF ?= $(CORRELATION_ROOT)/build/top/final/nhu_top.def
CORRELATION_top_SPEF ?= $(CORRELATION_ROOT)/build/top/final/nhu_top.spef
CORRELATION_top_FLOW_SDC ?= $(CORRELATION_ROOT)/build/top/orfs/results/asap7/nhu_top/base/6_final.sdc
CORRELATION_top_SDC_func ?= $(CORRELATION_ROOT)/constraints/nhu_top_func.sdc
CORRELATION_top_SDC_shift ?= $(CORRELATION_ROOT)/constraints/nhu_top_shift.sdc
CORRELATION_top_LEFS ?= $(CORRELATION_LEFS) $(CORRELATION_ROOT)/build/top/views/nhu_replica.lef
CORRELATION_top_LIBS_slow ?= $(CORRELATION_RAM_128) $(CORRELATION_ROOT)/build/replica/views/nhu_replica_slow.lib
CORRELATION_top_LIBS_fast ?= $(CORRELATION_RAM_128) $(CORRELATION_ROOT)/build/replica/views/nhu_replica_fast.lib
CORRELATION_top_SIGNOFF ?= $(CORRELATION_ROOT)/build/signoff/top_full

# release 1.1 top from the ECO
CORRELATION_eco_DB ?= $(CORRELATION_ROOT)/build/top_1_1/final/nhu_top.odb
CORRELATION_eco_DEF ?= $(CORRELATION_ROOT)/build/top_1_1/final/nhu_top.def
CORRELATION_eco_SPEF ?= $(CORRELATION_ROOT)/build/top_1_1/final/nhu_top.spef
CORRELATION_eco_FLOW_SDC ?= $(CORRELATION_ROOT)/build/top_1_1/orfs/results/asap7/nhu_top/base/6_final.sdc
CORRELATION_eco_SDC_func ?= $(CORRELATION_top_SDC_func)
CORRELATION_eco_SDC_shift ?= $(CORRELATION_top_SDC_shift)
CORRELATION_eco_LEFS ?= $(CORRELATION_top_LEFS)
CORRELATION_eco_LIBS_slow ?= $(CORRELATION_top_LIBS_slow)
CORRELATION_eco_LIBS_fast ?= $(CORRELATION_top_LIBS_fast)
CORRELATION_eco_SIGNOFF ?= $(CORRELATION_ROOT)/build/signoff/eco_full

# The 1.2 GHz grade, from its build folders, the folder of its whole
# sign-off runs and the constraints that those runs read. Point them at
# copies to compare a release while the grade is being rebuilt.
CORRELATION_1200_REPLICA ?= $(CORRELATION_ROOT)/build/replica_1200
CORRELATION_1200_TOP ?= $(CORRELATION_ROOT)/build/top_1200
CORRELATION_1200_SIGNOFF ?= $(CORRELATION_ROOT)/build/signoff
CORRELATION_1200_CONSTRAINTS ?= $(CORRELATION_ROOT)/constraints
CORRELATION_1200_BUILD ?= $(CORRELATION_ROOT)/build/timer_correlation/grade_1200

# The grade's flow reads functional port delays from each corner's own
# reference from release 1.3 on, and so does its timing setup here.
CORRELATION_replica_1200_PLAIN ?= 1
CORRELATION_top_1200_PLAIN ?= 1

CORRELATION_replica_1200_DB ?= $(CORRELATION_1200_REPLICA)/final/nhu_replica.odb
CORRELATION_replica_1200_DEF ?= $(CORRELATION_1200_REPLICA)/final/nhu_replica.def
CORRELATION_replica_1200_SPEF ?= $(CORRELATION_1200_REPLICA)/final/nhu_replica.spef
CORRELATION_replica_1200_FLOW_SDC ?= $(CORRELATION_1200_REPLICA)/final/nhu_replica.sdc
CORRELATION_replica_1200_SDC_func ?= $(CORRELATION_1200_CONSTRAINTS)/nhu_replica_1200_func.sdc
CORRELATION_replica_1200_SDC_shift ?= $(CORRELATION_1200_CONSTRAINTS)/nhu_replica_shift.sdc
CORRELATION_replica_1200_LEFS ?= $(CORRELATION_LEFS)
CORRELATION_replica_1200_LIBS_slow ?= $(NHU_MACRO_LIBS)
CORRELATION_replica_1200_LIBS_fast ?= $(NHU_MACRO_LIBS)
CORRELATION_replica_1200_SIGNOFF ?= $(CORRELATION_1200_SIGNOFF)/replica_1200_full

CORRELATION_top_1200_DB ?= $(CORRELATION_1200_TOP)/final/nhu_top.odb
CORRELATION_top_1200_DEF ?= $(CORRELATION_1200_TOP)/final/nhu_top.def
CORRELATION_top_1200_SPEF ?= $(CORRELATION_1200_TOP)/final/nhu_top.spef
CORRELATION_top_1200_FLOW_SDC ?= $(CORRELATION_1200_TOP)/orfs/results/asap7/nhu_top/base/6_final.sdc
CORRELATION_top_1200_SDC_func ?= $(CORRELATION_1200_CONSTRAINTS)/nhu_top_1200_func.sdc
CORRELATION_top_1200_SDC_shift ?= $(CORRELATION_1200_CONSTRAINTS)/nhu_top_shift.sdc
CORRELATION_top_1200_LEFS ?= $(CORRELATION_LEFS) $(CORRELATION_1200_TOP)/views/nhu_replica.lef
CORRELATION_top_1200_LIBS_slow ?= $(CORRELATION_RAM_128) $(CORRELATION_1200_REPLICA)/views/nhu_replica_slow.lib
CORRELATION_top_1200_LIBS_fast ?= $(CORRELATION_RAM_128) $(CORRELATION_1200_REPLICA)/views/nhu_replica_fast.lib
CORRELATION_top_1200_SIGNOFF ?= $(CORRELATION_1200_SIGNOFF)/top_1200_full

# Revision B, from its build folders and its whole sign-off runs, with the
# grade's per-corner port delays in its functional constraints.
CORRELATION_REV_B_REPLICA ?= $(CORRELATION_ROOT)/build/replica_rev_b
CORRELATION_REV_B_TOP ?= $(CORRELATION_ROOT)/build/top_rev_b
CORRELATION_REV_B_SIGNOFF ?= $(CORRELATION_ROOT)/build/signoff
CORRELATION_REV_B_CONSTRAINTS ?= $(CORRELATION_ROOT)/constraints
CORRELATION_REV_B_BUILD ?= $(CORRELATION_ROOT)/build/timer_correlation/rev_b

CORRELATION_replica_rev_b_PLAIN ?= 1
CORRELATION_top_rev_b_PLAIN ?= 1

CORRELATION_replica_rev_b_DB ?= $(CORRELATION_REV_B_REPLICA)/final/nhu_replica.odb
CORRELATION_replica_rev_b_DEF ?= $(CORRELATION_REV_B_REPLICA)/final/nhu_replica.def
CORRELATION_replica_rev_b_SPEF ?= $(CORRELATION_REV_B_REPLICA)/final/nhu_replica.spef
CORRELATION_replica_rev_b_FLOW_SDC ?= $(CORRELATION_REV_B_REPLICA)/final/nhu_replica.sdc
CORRELATION_replica_rev_b_SDC_func ?= $(CORRELATION_REV_B_CONSTRAINTS)/nhu_replica_rev_b_func.sdc
CORRELATION_replica_rev_b_SDC_shift ?= $(CORRELATION_REV_B_CONSTRAINTS)/nhu_replica_shift.sdc
CORRELATION_replica_rev_b_LEFS ?= $(CORRELATION_LEFS)
CORRELATION_replica_rev_b_LIBS_slow ?= $(NHU_MACRO_LIBS)
CORRELATION_replica_rev_b_LIBS_fast ?= $(NHU_MACRO_LIBS)
CORRELATION_replica_rev_b_SIGNOFF ?= $(CORRELATION_REV_B_SIGNOFF)/replica_rev_b_full

CORRELATION_top_rev_b_DB ?= $(CORRELATION_REV_B_TOP)/final/nhu_top.odb
CORRELATION_top_rev_b_DEF ?= $(CORRELATION_REV_B_TOP)/final/nhu_top.def
CORRELATION_top_rev_b_SPEF ?= $(CORRELATION_REV_B_TOP)/final/nhu_top.spef
CORRELATION_top_rev_b_FLOW_SDC ?= $(CORRELATION_REV_B_TOP)/orfs/results/asap7/nhu_top/base/6_final.sdc
CORRELATION_top_rev_b_SDC_func ?= $(CORRELATION_REV_B_CONSTRAINTS)/nhu_top_rev_b_func.sdc
CORRELATION_top_rev_b_SDC_shift ?= $(CORRELATION_REV_B_CONSTRAINTS)/nhu_top_shift.sdc
CORRELATION_top_rev_b_LEFS ?= $(CORRELATION_LEFS) $(CORRELATION_REV_B_TOP)/views/nhu_replica.lef
CORRELATION_top_rev_b_LIBS_slow ?= $(CORRELATION_RAM_128) $(CORRELATION_REV_B_REPLICA)/views/nhu_replica_slow.lib
CORRELATION_top_rev_b_LIBS_fast ?= $(CORRELATION_RAM_128) $(CORRELATION_REV_B_REPLICA)/views/nhu_replica_fast.lib
CORRELATION_top_rev_b_SIGNOFF ?= $(CORRELATION_REV_B_SIGNOFF)/top_rev_b_full

# Revision B1's top from the change's final database and its whole sign-off
# run, with revision B's partition and constraints.
CORRELATION_REV_B1_TOP ?= $(CORRELATION_ROOT)/build/top_rev_b1
CORRELATION_REV_B1_BUILD ?= $(CORRELATION_ROOT)/build/timer_correlation/rev_b1
CORRELATION_top_rev_b1_PLAIN ?= 1
CORRELATION_top_rev_b1_DB ?= $(CORRELATION_REV_B1_TOP)/final/nhu_top.odb
CORRELATION_top_rev_b1_DEF ?= $(CORRELATION_REV_B1_TOP)/final/nhu_top.def
CORRELATION_top_rev_b1_SPEF ?= $(CORRELATION_REV_B1_TOP)/final/nhu_top.spef
CORRELATION_top_rev_b1_FLOW_SDC ?= $(CORRELATION_REV_B1_TOP)/orfs/results/asap7/nhu_top/base/6_final.sdc
CORRELATION_top_rev_b1_SDC_func ?= $(CORRELATION_REV_B_CONSTRAINTS)/nhu_top_rev_b_func.sdc
CORRELATION_top_rev_b1_SDC_shift ?= $(CORRELATION_REV_B_CONSTRAINTS)/nhu_top_shift.sdc
CORRELATION_top_rev_b1_LEFS ?= $(CORRELATION_top_rev_b_LEFS)
CORRELATION_top_rev_b1_LIBS_slow ?= $(CORRELATION_top_rev_b_LIBS_slow)
CORRELATION_top_rev_b1_LIBS_fast ?= $(CORRELATION_top_rev_b_LIBS_fast)
CORRELATION_top_rev_b1_SIGNOFF ?= $(CORRELATION_REV_B_SIGNOFF)/top_rev_b1_full

# The four-bank derivative from its build folders and whole sign-off runs,
# with its own SRAM views in place of the 256-word ones.
CORRELATION_B4_REPLICA ?= $(CORRELATION_ROOT)/build/replica_b4
CORRELATION_B4_TOP ?= $(CORRELATION_ROOT)/build/top_b4
CORRELATION_B4_SIGNOFF ?= $(CORRELATION_ROOT)/build/signoff
CORRELATION_B4_BUILD ?= $(CORRELATION_ROOT)/build/timer_correlation/b4
CORRELATION_B4_LEFS = $(filter-out $(NHU_MACRO_LEFS),$(CORRELATION_LEFS)) \
  $(NHU_PLATFORM_DIR)/lef/fakeram7_128x64.lef $(NHU_PLATFORM_DIR)/lef/fakeram_256x128.lef
CORRELATION_RAM_B4 = $(NHU_LIB_DIR)/fakeram7_128x64.lib

CORRELATION_replica_b4_PLAIN ?= 1
CORRELATION_top_b4_PLAIN ?= 1

CORRELATION_replica_b4_DB ?= $(CORRELATION_B4_REPLICA)/final/nhu_replica.odb
CORRELATION_replica_b4_DEF ?= $(CORRELATION_B4_REPLICA)/final/nhu_replica.def
CORRELATION_replica_b4_SPEF ?= $(CORRELATION_B4_REPLICA)/final/nhu_replica.spef
CORRELATION_replica_b4_FLOW_SDC ?= $(CORRELATION_B4_REPLICA)/final/nhu_replica.sdc
CORRELATION_replica_b4_SDC_func ?= $(CORRELATION_REV_B_CONSTRAINTS)/nhu_replica_b4_func.sdc
CORRELATION_replica_b4_SDC_shift ?= $(CORRELATION_REV_B_CONSTRAINTS)/nhu_replica_b4_shift.sdc
CORRELATION_replica_b4_LEFS ?= $(CORRELATION_B4_LEFS)
CORRELATION_replica_b4_LIBS_slow ?= $(CORRELATION_RAM_B4)
CORRELATION_replica_b4_LIBS_fast ?= $(CORRELATION_RAM_B4)
CORRELATION_replica_b4_SIGNOFF ?= $(CORRELATION_B4_SIGNOFF)/replica_b4_full

CORRELATION_top_b4_DB ?= $(CORRELATION_B4_TOP)/final/nhu_top.odb
CORRELATION_top_b4_DEF ?= $(CORRELATION_B4_TOP)/final/nhu_top.def
CORRELATION_top_b4_SPEF ?= $(CORRELATION_B4_TOP)/final/nhu_top.spef
CORRELATION_top_b4_FLOW_SDC ?= $(CORRELATION_B4_TOP)/orfs/results/asap7/nhu_top/base/6_final.sdc
CORRELATION_top_b4_SDC_func ?= $(CORRELATION_REV_B_CONSTRAINTS)/nhu_top_rev_b_func.sdc
CORRELATION_top_b4_SDC_shift ?= $(CORRELATION_REV_B_CONSTRAINTS)/nhu_top_shift.sdc
CORRELATION_top_b4_LEFS ?= $(CORRELATION_B4_LEFS) $(CORRELATION_B4_TOP)/views/nhu_replica.lef
CORRELATION_top_b4_LIBS_slow ?= $(CORRELATION_RAM_128) $(CORRELATION_B4_REPLICA)/views/nhu_replica_slow.lib
CORRELATION_top_b4_LIBS_fast ?= $(CORRELATION_RAM_128) $(CORRELATION_B4_REPLICA)/views/nhu_replica_fast.lib
CORRELATION_top_b4_SIGNOFF ?= $(CORRELATION_B4_SIGNOFF)/top_b4_full

# the flow's timing setup, which the fixed setups judge
CORRELATION_TIMING_SETUP ?= $(CORRELATION_ROOT)/flow/common/timing_setup.tcl
CORRELATION_TIMING_TOOL ?= $(CORRELATION_ROOT)/tools/timing_setup_tool.tcl

# Parasitics of each routed level from the open extractor, which sign-off
# runs too, because the layout tool's own extraction gives the nets a
# median 12% more capacitance (run record Timer correlation).
define correlation-extract
	@mkdir -p $(CORRELATION_BUILD)/$(1)
	@echo "timer correlation: extracting $(1)"
	@EXTRACT_LEFS="$(CORRELATION_$(1)_LEFS)" EXTRACT_DEF=$(CORRELATION_$(1)_DEF) \
	  EXTRACT_WIRE_RC=$(NHU_PLATFORM_DIR)/setRC.tcl EXTRACT_RULES=$(NHU_PLATFORM_DIR)/rcx_patterns.rules \
	  EXTRACT_SPEF=$(CORRELATION_BUILD)/$(1)/open.spef \
	  timeout $(CORRELATION_TIMEOUT) $(OPENROAD) -no_splash -no_init -threads $(CHECKS_THREADS) -exit \
	  $(CORRELATION_ROOT)/scripts/extract_spef.tcl > $(CORRELATION_BUILD)/$(1)/extract.log 2>&1 \
	  || { tail -5 $(CORRELATION_BUILD)/$(1)/extract.log; echo "timer correlation: extraction of $(1) failed"; exit 1; }
	$(if $(CORRELATION_$(1)_SPEF),@python3 $(CORRELATION_ROOT)/scripts/timer_correlation.py spef \
	  --own $(CORRELATION_$(1)_SPEF) --open $(CORRELATION_BUILD)/$(1)/open.spef --level $(1) \
	  > $(CORRELATION_BUILD)/$(1)/parasitics.txt || { cat $(CORRELATION_BUILD)/$(1)/parasitics.txt; exit 1; }; \
	  cat $(CORRELATION_BUILD)/$(1)/parasitics.txt | tee -a $(CORRELATION_BUILD)/summary.txt)

endef

# $(call correlation-session,LEVEL,MODE,SETUP)
define correlation-session
	@echo "timer correlation: $(1) $(2) $(3)"
	@CORRELATION_SETUP=$(3) CORRELATION_PLATFORM_DIR=$(NHU_PLATFORM_DIR) \
	  CORRELATION_LIBS_slow="$(CORRELATION_CELLS_slow) $(CORRELATION_$(1)_LIBS_slow)" \
	  CORRELATION_LIBS_fast="$(CORRELATION_CELLS_fast) $(CORRELATION_$(1)_LIBS_fast)" \
	  CORRELATION_DB=$(CORRELATION_$(1)_DB) CORRELATION_DEF=$(CORRELATION_$(1)_READ_DEF) \
	  CORRELATION_LEFS="$(CORRELATION_$(1)_LEFS)" CORRELATION_EDIT=$(CORRELATION_EDIT) \
	  CORRELATION_SDC=$(if $(filter func,$(2)),$(CORRELATION_$(1)_FLOW_SDC),$(CORRELATION_$(1)_SDC_$(2))) \
	  CORRELATION_MODE_SDC=$(CORRELATION_$(1)_SDC_$(2)) \
	  CORRELATION_SPEF=$(if $(filter fixed open_spef joint,$(3)),$(CORRELATION_BUILD)/$(1)/open.spef,$(CORRELATION_$(1)_SPEF)) \
	  CORRELATION_RULES=$(NHU_PLATFORM_DIR)/rcx_patterns.rules \
	  CORRELATION_TIMING_SETUP=$(CORRELATION_TIMING_SETUP) \
	  NHU_TIMING_TOOL_TCL=$(CORRELATION_TIMING_TOOL) CORNERS="slow fast" SCAN_EN_FREE=0 \
	  NHU_PLAIN_PORT_DELAYS=$(or $(if $(filter func,$(2)),$(CORRELATION_$(1)_PLAIN)),0) \
	  CORRELATION_REQUESTS=$(CORRELATION_BUILD)/$(1)/$(2).requests \
	  CORRELATION_OUT=$(CORRELATION_BUILD)/$(1)/$(2)_$(3).tsv \
	  timeout $(CORRELATION_TIMEOUT) $(CHECKS_LAYOUT) $(CORRELATION_ROOT)/scripts/timer_correlation.tcl \
	  > $(CORRELATION_BUILD)/$(1)/$(2)_$(3).log 2>&1 \
	  || { tail -5 $(CORRELATION_BUILD)/$(1)/$(2)_$(3).log; echo "timer correlation: session $(1) $(2) $(3) failed"; exit 1; }
	@python3 $(CORRELATION_ROOT)/scripts/timer_correlation.py compare --signoff $(CORRELATION_$(1)_SIGNOFF) --mode $(2) \
	  --count $(CORRELATION_COUNT) --session $(CORRELATION_BUILD)/$(1)/$(2)_$(3).tsv --level $(1) --setup $(3) \
	  --tolerance $(CORRELATION_TOLERANCE) $(if $(filter $(3),$(CORRELATION_JUDGED)),--judge) \
	  > $(CORRELATION_BUILD)/$(1)/$(2)_$(3).txt; \
	  status=$$?; grep -h "^result\|^PASS\|^SHOWN\|^FAIL" $(CORRELATION_BUILD)/$(1)/$(2)_$(3).txt; \
	  grep -h "^result\|^endpoints\|^worst" $(CORRELATION_BUILD)/$(1)/$(2)_$(3).txt >> $(CORRELATION_BUILD)/summary.txt; \
	  test $$status -eq 0 || echo "$(1) $(2) $(3)" >> $(CORRELATION_BUILD)/failed

endef

define correlation-mode
	@python3 $(CORRELATION_ROOT)/scripts/timer_correlation.py request --signoff $(CORRELATION_$(1)_SIGNOFF) --mode $(2) \
	  --count $(CORRELATION_COUNT) --out $(CORRELATION_BUILD)/$(1)/$(2).requests
	$(foreach setup,$(CORRELATION_SETUPS),$(call correlation-session,$(1),$(2),$(setup)))
endef

define correlation-run
	rm -rf $(CORRELATION_BUILD)
	mkdir -p $(CORRELATION_BUILD)
	$(foreach level,$(CORRELATION_LEVELS),$(call correlation-extract,$(level)))
	$(foreach level,$(CORRELATION_LEVELS),$(foreach mode,$(CORRELATION_MODES),$(call correlation-mode,$(level),$(mode))))
	@if [ -s $(CORRELATION_BUILD)/failed ]; then echo "timer correlation failed:"; cat $(CORRELATION_BUILD)/failed; exit 1; fi
	@echo "timer correlation: $(CORRELATION_JUDGED) within $(CORRELATION_TOLERANCE) ps of sign-off on every judged path and endpoint"
endef

.PHONY: timer-correlation timer-correlation-1200 timer-correlation-rev-b timer-correlation-rev-b1 timer-correlation-b4
timer-correlation:
	$(correlation-run)

# the grade's final databases against their whole sign-off runs
timer-correlation-1200: CORRELATION_LEVELS = replica_1200 top_1200
timer-correlation-1200: CORRELATION_BUILD = $(CORRELATION_1200_BUILD)
timer-correlation-1200:
	$(correlation-run)

# revision B's final databases against their whole sign-off runs
timer-correlation-rev-b: CORRELATION_LEVELS = replica_rev_b top_rev_b
timer-correlation-rev-b: CORRELATION_BUILD = $(CORRELATION_REV_B_BUILD)
timer-correlation-rev-b:
	$(correlation-run)

# the four-bank derivative's final databases against their whole sign-off runs
timer-correlation-b4: CORRELATION_LEVELS = replica_b4 top_b4
timer-correlation-b4: CORRELATION_BUILD = $(CORRELATION_B4_BUILD)
timer-correlation-b4:
	$(correlation-run)

# revision B1's top against its whole sign-off run
timer-correlation-rev-b1: CORRELATION_LEVELS = top_rev_b1
timer-correlation-rev-b1: CORRELATION_BUILD = $(CORRELATION_REV_B1_BUILD)
timer-correlation-rev-b1:
	$(correlation-run)
