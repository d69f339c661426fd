NHU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(NHU_ROOT)/flow/common/asap7.mk

export PLATFORM = asap7
export DESIGN_NAME = nhu_replica
export DESIGN_NICKNAME = nhu_replica
export FLOW_COMMON = $(NHU_ROOT)/flow/common

# synthesis
export CORNER = WC
export ASAP7_USE_VT = $(NHU_VT)
override export DONT_USE_CELLS = $(NHU_DONT_USE)
export SDC_FILE = $(NHU_ROOT)/constraints/nhu_replica_func.sdc
export SYNTH_NETLIST_FILES = $(NHU_ROOT)/build/replica/synth/nhu_replica.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export ADDITIONAL_LEFS = $(NHU_MACRO_LEFS)
export ADDITIONAL_LIBS = $(NHU_MACRO_LIBS)

# Scan shift paths stay timed in the flow, so that hold repair sees them.
export SCAN_EN_FREE = 1

# floorplan
export DIE_AREA = 0 0 122.472 159.3
export CORE_AREA = 0 0 122.472 159.3
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(NHU_ROOT)/flow/nhu_replica/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_COMMON)/tapcell.tcl
export PDN_TCL = $(NHU_ROOT)/flow/nhu_replica/pdn.tcl
export POST_PDN_TCL = $(FLOW_COMMON)/post_pdn.tcl

# placement
# The pins stay where release 1.0's routed partition has them (the table of
# make frozen-pins), so that every layout of release 1.0's partition keeps
# its abstract's pins and the top's pins above them.
export PRE_IO_PLACEMENT_TCL = $(NHU_ROOT)/flow/nhu_replica/pins_frozen.tcl
export FROZEN_PINS = $(NHU_ROOT)/flow/nhu_replica/frozen_pins.tsv
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_COMMON)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/post_detail_place.tcl

# timing at both corners from placement on, the SRAMs' typical views in each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(NHU_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(NHU_MACRO_LIBS)

# clock tree
export NHU_SDC = $(NHU_ROOT)/constraints/nhu_replica_func.sdc
export PRE_CTS_TCL = $(NHU_ROOT)/flow/nhu_replica/pre_cts.tcl
export POST_CTS_TCL = $(NHU_ROOT)/flow/nhu_replica/post_cts.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -max_skew 25
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 20
