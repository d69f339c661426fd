# The four-bank derivative's partition: revision B's flow and settings, with
# 24 macros of 128 words in four columns, one per bank, on its own outline
# and pins.
include $(dir $(lastword $(MAKEFILE_LIST)))config_rev_b.mk

NHU_MACRO_LIBS = $(NHU_LIB_DIR)/fakeram7_128x64.lib
NHU_MACRO_LEFS = $(NHU_PLATFORM_DIR)/lef/fakeram7_128x64.lef

export SDC_FILE = $(NHU_ROOT)/constraints/nhu_replica_b4_func.sdc
export NHU_SDC = $(SDC_FILE)
export NHU_TIMING_SDC = $(SDC_FILE)
export SYNTH_NETLIST_FILES = $(NHU_ROOT)/build/replica_b4/synth/nhu_replica.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# outline (specification, section Four-bank derivative, floorplan)
export DIE_AREA = 0 0 122.472 163.08
export CORE_AREA = 0 0 122.472 163.08
export MACRO_PLACEMENT_TCL = $(NHU_ROOT)/flow/nhu_replica/floorplan_b4.tcl
export PDN_TCL = $(NHU_ROOT)/flow/nhu_replica/pdn_b4.tcl

# pins on revision B's edges and in its order, on the derivative's outline
export PRE_IO_PLACEMENT_TCL = $(NHU_ROOT)/flow/nhu_replica/pins_b4.tcl

# spare groups of the derivative's floorplan
export NHU_SPARES_TABLE = $(NHU_ROOT)/flow/nhu_replica/spares_b4.tsv

# hold waits for the routes, and each scan input is buffered at its pin
export HOLD_AFTER_GLOBAL_ROUTE = 1
export SCAN_IN_BUFFERS_TCL = $(NHU_ROOT)/flow/nhu_replica/scan_in_buffers.tcl

# each SRAM is clocked through its wrapper's clock gate, 25 ps at FF ahead
# of the mean register arrival (specification, section Four-bank
# derivative, clock tree)
export MACRO_CLOCK_GATES = 1
export MACRO_CLOCK_ADVANCE = 25

# The repair on the routed database aims its hold mends at 6.5 ps, as the
# top's does, because the first pass's mends aimed at 5.5 ps and sign-off
# read the partition's worst hold at 5.1 ps. Delay cells of the repair
# before routing are sized again from the routed need, keeping 1.5 ps over
# that aim.
ROUTE_ECO_HOLD_MARGIN = 6.5
export ROUTE_ECO_HOLD_TRIM = 8
