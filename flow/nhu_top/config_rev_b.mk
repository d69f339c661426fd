# Revision B of the 1.0 GHz top: the whole flow again from the patched
# sources, with the 1.2 GHz grade's clock, hold and scan settings at 1.0 ns,
# revision B's partition, and spare groups placed after global placement.
NHU_REPLICA_VIEWS ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)/build/replica_rev_b/views
export NHU_REPLICA_GDS ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)/build/replica_rev_b/final/nhu_replica.gds
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(NHU_ROOT)/constraints/nhu_top_rev_b_func.sdc
export NHU_TOP_SDC = $(SDC_FILE)
export SYNTH_NETLIST_FILES = $(NHU_ROOT)/build/top_rev_b/synth/nhu_top.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# RVT base, with LVT and SLVT where RVT is short
NHU_VT = RVT LVT SLVT

# Lane hold is repaired inside the partition, so no hold cell stands between
# a lane port and its partition pin.
export LANE_HOLD_CHAINS = 0

# port buffers and the scan output hold buffers in LVT, as the lane input
# hold budget assumes
export PORT_BUFFER_VT = L

# Spare groups stand in the topmost row, so it stays open to placement.
export TOP_ROW_BLOCKED = 0

# The delay cells HB1xp67 to HB4xp67 serve hold repair.
override export DONT_USE_CELLS = *x1p*_ASAP7* [A-GI-Z]*xp*_ASAP7* HAxp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* $(NHU_DONT_USE_XOR_RVT)

# The core registers hang on taps of the trunk beside the partition pins.
export TOP_TRUNK_TAPS = 1

# Repair reads port delays from each corner's own reference, as sign-off
# does, and keeps one hold margin over sign-off's requirement at every stage.
export NHU_PLAIN_PORT_DELAYS = 1
export NHU_TIMING_SDC = $(SDC_FILE)
export NHU_TIMING_TOOL_TCL = $(NHU_ROOT)/tools/timing_setup_tool.tcl
export HOLD_SLACK_MARGIN = 5
export NHU_REPAIR_TOOL_TCL = $(NHU_ROOT)/tools/repair_tool.tcl

# scan outputs take their hold cells from repair like any other port
export SCAN_OUT_HOLD_BUFFERS = 0

# scan chains ordered again after the clock tree
export SCAN_ORDER_AFTER_TREE = 1

# Spare groups from the committed table, placed and fixed after global
# placement and scan stitching (specification, section Revision B, spare
# groups). The table is written by make spare-table-top-rev-b.
export POST_GLOBAL_PLACE_TCL = $(FLOW_TOP)/post_global_place_rev_b.tcl
export POST_RESIZE_TCL = $(NHU_ROOT)/flow/rev_b/post_resize.tcl
export NHU_SPARES_TCL = $(NHU_ROOT)/flow/spares/spares.tcl
export NHU_SPARES_TABLE = $(FLOW_TOP)/spares_rev_b.tsv

# The staging buffers' inputs are repaired for hold after global routing,
# once the ring interface's clock gate stands where the tree put it.
export STAGING_HOLD_AT_GLOBAL_ROUTE = 1

# Each tap is trimmed with LVT or SLVT delay buffers. At 1.0 GHz the smallest
# tap ran 20 ps after the partitions at SS and 4 ps before them at FF with
# LVT buffers alone, whose delay falls more from SS to FF than the trunk's.
export TOP_TAP_DELAY_VTS = L SL

# The repair on the routed database aims its hold mends at 6.5 ps. Sign-off
# read the retire and ring inputs 0.8 to 1.1 ps below the layout's timer,
# which left them under the 5 ps margin.
ROUTE_ECO_HOLD_MARGIN = 6.5

# The top's leakage at SS came out 2.5% over release 1.1's, with 9.3% of its
# cells SLVT, most of them repair buffers on paths with far more slack than
# they need. The repair on the routed database makes an SLVT cell LVT where
# every path through it keeps 90 ps of setup in the top's own timing, which
# leaves room for the 40 ps by which flat timing reads the top's worst
# paths below the top's own.
export ROUTE_ECO_RECOVER_VT = 90

# The top's Liberty view of revision B read scan_in[0] and scan_in[1] 11.7
# to 12.2 ps away from flat timing at SS. The partition's view lumps 15 and 18
# fF of wire behind those pins, and the BUFx2 and BUFx3 that drive them were
# read as driving it all at the pin. The repair on the routed database makes
# such drivers BUFx6f wherever a top input port reaches a partition pin with
# more than 10 fF in the view.
export ROUTE_ECO_PARTITION_DRIVE = 10 BUFx6f
