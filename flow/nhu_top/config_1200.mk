# the 1.2 GHz grade: the released top flow with the grade's constraints and partition
NHU_REPLICA_VIEWS ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)/build/replica_1200/views
export NHU_REPLICA_GDS ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)/build/replica_1200/final/nhu_replica.gds
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(NHU_ROOT)/constraints/nhu_top_1200_func.sdc
export NHU_TOP_SDC = $(SDC_FILE)
export SYNTH_NETLIST_FILES = $(NHU_ROOT)/build/top_1200/synth/nhu_top.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# LVT base, with SLVT where LVT is short
NHU_VT = LVT SLVT

# Lane hold is repaired inside the partition, after the split into the
# input registers and the clock-gate enables, so no hold cell stands
# between a lane port and its partition pin.
export LANE_HOLD_CHAINS = 0

# port buffers and the scan output hold buffers in the base threshold
export PORT_BUFFER_VT = L

# The delay cells HB1xp67 to HB4xp67 serve hold repair, for about 1.7 times
# the delay per um2 of BUFx2 at FF.
override export DONT_USE_CELLS = *x1p*_ASAP7* [A-GI-Z]*xp*_ASAP7* HAxp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# The core registers hang on taps of the trunk beside the partition pins, so
# that they track the partitions' registers at both corners, and the
# partition's mean register latency comes from its views.
export TOP_TRUNK_TAPS = 1

# Repair reads port delays from each corner's own reference, as sign-off
# does, and keeps one hold margin over sign-off's requirement at every stage.
# The margin covers the flow's timer against sign-off's (3.9 ps in the timer
# correlation).
export NHU_PLAIN_PORT_DELAYS = 1
export NHU_TIMING_SDC = $(SDC_FILE)
export NHU_TIMING_TOOL_TCL = $(NHU_ROOT)/tools/timing_setup_tool.tcl
export HOLD_SLACK_MARGIN = 5
export NHU_REPAIR_TOOL_TCL = $(NHU_ROOT)/tools/repair_tool.tcl

# scan outputs take their hold cells from repair like any other port
export SCAN_OUT_HOLD_BUFFERS = 0

# Scan chains are ordered again after the clock tree, so that a hop stays on
# one clock leaf or runs from a later leaf to an earlier one.
export SCAN_ORDER_AFTER_TREE = 1
