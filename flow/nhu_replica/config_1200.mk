# the 1.2 GHz grade: the released partition flow with the grade's constraints
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(NHU_ROOT)/constraints/nhu_replica_1200_func.sdc
export NHU_SDC = $(SDC_FILE)
export SYNTH_NETLIST_FILES = $(NHU_ROOT)/build/replica_1200/synth/nhu_replica.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# LVT base, with SLVT where LVT is short
NHU_VT = LVT SLVT

# The delay cells HB1xp67 to HB4xp67 serve hold repair. HB4xp67 gives about
# 300 ps of delay per um2 at FF against 180 for BUFx2, and LVT flops on the
# scan hops need several thousand picoseconds of hold delay in all.
override export DONT_USE_CELLS = *x1p*_ASAP7* [A-GI-Z]*xp*_ASAP7* HAxp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# lane valid inputs take their hold delay after the split
export LANE_VALID_KEPT = 1

# Hold cells added after the last slew repair left a long SRAM write data
# net above the 320 ps limit once extracted.
export PRE_GLOBAL_ROUTE_TCL = $(NHU_ROOT)/flow/nhu_replica/pre_global_route.tcl
export GRT_SLEW_MARGIN = 20

# The pins stay exactly where release 1.0 has them, so that the grade is a
# drop-in for its abstract. The table is generated from release 1.0's
# routed partition by make frozen-pins.
export PRE_IO_PLACEMENT_TCL = $(NHU_ROOT)/flow/nhu_replica/pins_frozen.tcl
export FROZEN_PINS = $(NHU_ROOT)/flow/nhu_replica/frozen_pins.tsv

# Repair reads port delays from each corner's own reference, as sign-off
# does, and keeps one hold margin over sign-off's requirement at every stage.
export NHU_PLAIN_PORT_DELAYS = 1
export NHU_TIMING_SDC = $(SDC_FILE)
export NHU_TIMING_TOOL_TCL = $(NHU_ROOT)/tools/timing_setup_tool.tcl
export HOLD_SLACK_MARGIN = 5
export NHU_REPAIR_TOOL_TCL = $(NHU_ROOT)/tools/repair_tool.tcl

# Scan chains are ordered again after the clock tree, so that a hop stays on
# one clock leaf or runs from a later leaf to an earlier one.
export SCAN_ORDER_AFTER_TREE = 1

# each scan input buffered at its pin, for the top's views
export SCAN_IN_BUFFERS_TCL = $(NHU_ROOT)/flow/nhu_replica/scan_in_buffers_grade.tcl

# a buffer behind each routed driver whose net is over its slew limit
export ROUTE_ECO_SLEW_MEND = BUFx2_ASAP7_75t_L
