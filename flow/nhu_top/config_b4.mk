# The four-bank derivative's top: revision B's flow and settings on the
# derivative's partition, with the die grown by the partition's outline.
NHU_REPLICA_VIEWS ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)/build/replica_b4/views
export NHU_REPLICA_GDS ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)/build/replica_b4/final/nhu_replica.gds
include $(dir $(lastword $(MAKEFILE_LIST)))config_rev_b.mk

export SYNTH_NETLIST_FILES = $(NHU_ROOT)/build/top_b4/synth/nhu_top.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Revision B's die, taller by the partition's extra height: the west column,
# the 5 um north strip, the south band, the east margin and the 11.88 um
# channels keep their sizes.
export DIE_AREA = 0 0 604 205.28
export CORE_AREA = 0.216 0.27 603.784 205.01

# spare groups of the derivative's floorplan
export NHU_SPARES_TABLE = $(FLOW_TOP)/spares_b4.tsv

# hold waits for the routes
export HOLD_AFTER_GLOBAL_ROUTE = 1

# delay cells of the repair before routing are sized again from the routed
# need, keeping 1.5 ps over the routed repair's aim
export ROUTE_ECO_HOLD_TRIM = 8

# Flat timing read the third trunk tap 11.8 ps before the partitions' mean
# at SS and 7.7 ps at FF on the routed top (run mend_1.7), past the 10 ps of
# the taps' target, so the routed database's repair puts a buffer ahead of
# it. An LVT BUFx2 moved it to 10.0 ps after the mean at SS; the SLVT one
# adds less.
export ROUTE_ECO_TAP_DELAY = clk_core_tap_2 BUFx2_ASAP7_75t_SL
