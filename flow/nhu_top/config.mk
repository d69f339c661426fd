NHU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(NHU_ROOT)/flow/common/asap7.mk

export PLATFORM = asap7
export DESIGN_NAME = nhu_top
export DESIGN_NICKNAME = nhu_top
export FLOW_COMMON = $(NHU_ROOT)/flow/common
export FLOW_TOP = $(NHU_ROOT)/flow/nhu_top

# hardened partition, from its own flow
NHU_REPLICA_VIEWS ?= $(NHU_ROOT)/build/replica/views
export NHU_REPLICA_LEF ?= $(NHU_REPLICA_VIEWS)/nhu_replica.lef
export NHU_REPLICA_SLOW_LIB ?= $(NHU_REPLICA_VIEWS)/nhu_replica_slow.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = $(NHU_VT)
override export DONT_USE_CELLS = $(NHU_DONT_USE)
export SDC_FILE = $(NHU_ROOT)/constraints/nhu_top_func.sdc
export NHU_TOP_SDC = $(SDC_FILE)
export SYNTH_NETLIST_FILES = $(NHU_ROOT)/build/top/synth/nhu_top.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export ADDITIONAL_LEFS = $(NHU_PLATFORM_DIR)/lef/fakeram_256x128.lef $(NHU_REPLICA_LEF)
export ADDITIONAL_LIBS = $(NHU_LIB_DIR)/fakeram_256x128.lib $(NHU_REPLICA_SLOW_LIB)

# Scan shift paths stay timed in the flow, so that hold repair sees them.
export SCAN_EN_FREE = 1

# floorplan
export DIE_AREA = 0 0 604 201.5
export CORE_AREA = 0.216 0.27 603.784 201.23
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = $(FLOW_TOP)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_TOP)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_TOP)/pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# the strip above the partitions is 5 um, so the placer's halo stays at the rows' 2 um
export MACRO_PLACE_HALO = 2 2
export TAPCELL_TCL = $(FLOW_COMMON)/tapcell.tcl
export PDN_TCL = $(FLOW_TOP)/pdn.tcl
export POST_PDN_TCL = $(FLOW_TOP)/post_pdn.tcl
# the topmost row takes no cell (post_pdn.tcl)
export TOP_ROW_BLOCKED = 1

# placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_TOP)/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_COMMON)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_TOP)/post_detail_place.tcl

# timing at both corners from placement on, with the partition's own view at each
export NHU_REPLICA_FAST_LIB ?= $(NHU_REPLICA_VIEWS)/nhu_replica_fast.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(NHU_LIB_DIR)/fakeram_256x128.lib $(NHU_REPLICA_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(NHU_LIB_DIR)/fakeram_256x128.lib $(NHU_REPLICA_FAST_LIB)

# clock tree
export PRE_CTS_TCL = $(FLOW_TOP)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_TOP)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 20

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_TOP)/pre_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# layout, with the partitions' own GDS merged in
export NHU_REPLICA_GDS ?= $(NHU_ROOT)/build/replica/final/nhu_replica.gds
export ADDITIONAL_GDS = $(NHU_REPLICA_GDS)

# The final report solves no drop: the platform gives M8 and M9 no
# resistance, and sign-off solves it from the bump pins.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export POST_FINAL_REPORT_TCL = $(FLOW_TOP)/final_timing.tcl
