# Revision B of the 1.0 GHz partition: the whole flow again from the sources,
# with the 1.2 GHz grade's clock, hold and scan settings at 1.0 ns, and spare
# groups placed after global placement.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(NHU_ROOT)/constraints/nhu_replica_rev_b_func.sdc
export NHU_SDC = $(SDC_FILE)
export SYNTH_NETLIST_FILES = $(NHU_ROOT)/build/replica_rev_b/synth/nhu_replica.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# RVT base, with LVT and SLVT where RVT is short; the first named gives the
# flops and the clock gates.
NHU_VT = RVT LVT SLVT

# The delay cells HB1xp67 to HB4xp67 serve hold repair.
override export DONT_USE_CELLS = *x1p*_ASAP7* [A-GI-Z]*xp*_ASAP7* HAxp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* $(NHU_DONT_USE_XOR_RVT)

# lane valid inputs take their hold delay after the split
export LANE_VALID_KEPT = 1

# the slew repair after global routing keeps a fifth in hand
export PRE_GLOBAL_ROUTE_TCL = $(NHU_ROOT)/flow/nhu_replica/pre_global_route.tcl
export GRT_SLEW_MARGIN = 20

# release 1.0's pins, exactly
export PRE_IO_PLACEMENT_TCL = $(NHU_ROOT)/flow/nhu_replica/pins_frozen.tcl
export FROZEN_PINS = $(NHU_ROOT)/flow/nhu_replica/frozen_pins.tsv

# Repair reads port delays from each corner's own reference, as sign-off
# does, and keeps one hold margin over sign-off's requirement at every stage.
export NHU_PLAIN_PORT_DELAYS = 1
export NHU_TIMING_SDC = $(SDC_FILE)
export NHU_TIMING_TOOL_TCL = $(NHU_ROOT)/tools/timing_setup_tool.tcl
export HOLD_SLACK_MARGIN = 5
export NHU_REPAIR_TOOL_TCL = $(NHU_ROOT)/tools/repair_tool.tcl

# scan chains ordered again after the clock tree
export SCAN_ORDER_AFTER_TREE = 1

# Spare groups from the committed table, placed and fixed after global
# placement and scan stitching (specification, section Revision B, spare
# groups). The table is written by make spare-table-replica-rev-b.
export POST_GLOBAL_PLACE_TCL = $(NHU_ROOT)/flow/nhu_replica/post_global_place_rev_b.tcl
export POST_RESIZE_TCL = $(NHU_ROOT)/flow/rev_b/post_resize.tcl
export NHU_SPARES_TCL = $(NHU_ROOT)/flow/spares/spares.tcl
export NHU_SPARES_TABLE = $(NHU_ROOT)/flow/nhu_replica/spares_rev_b.tsv

# a buffer behind each routed driver whose net is over its slew limit
export ROUTE_ECO_SLEW_MEND = BUFx2_ASAP7_75t_L
