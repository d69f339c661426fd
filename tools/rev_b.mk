# Revision B of the 1.0 GHz block: the grade's flows with revision B's
# configurations, constraints and build folders, and spare groups. Any flow
# target NAME-replica or NAME-top is NAME-replica-rev-b or NAME-top-rev-b here.
REV_B_REPLICA_BUILD = $(NHU_ROOT)/build/replica_rev_b
REV_B_TOP_BUILD = $(NHU_ROOT)/build/top_rev_b
REV_B_REPLICA_CONFIG = $(NHU_ROOT)/flow/nhu_replica/config_rev_b.mk
REV_B_TOP_CONFIG = $(NHU_ROOT)/flow/nhu_top/config_rev_b.mk

# threshold voltages and the one hold margin, from the configurations
REV_B_VT := $(shell sed -n 's/^NHU_VT = //p' $(REV_B_REPLICA_CONFIG))
REV_B_REPLICA_HOLD := $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' $(REV_B_REPLICA_CONFIG))
REV_B_TOP_HOLD := $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' $(REV_B_TOP_CONFIG))
REV_B_TOP_MEND := $(or $(shell sed -n 's/^ROUTE_ECO_HOLD_MARGIN = //p' $(REV_B_TOP_CONFIG)),$(REV_B_TOP_HOLD))

# the spare groups' script and tables join the placement stage's inputs
REV_B_SPARES_TCL = $(NHU_ROOT)/flow/spares/spares.tcl
REV_B_REPLICA_SPARES = $(NHU_ROOT)/flow/nhu_replica/spares_rev_b.tsv
REV_B_TOP_SPARES = $(NHU_ROOT)/flow/nhu_top/spares_rev_b.tsv

# Both levels are proven equal to their sources after the scan order (in the
# clock tree stage) and after the last repair, before the flow goes on.
REV_B_EQUIV_GATES = 4_cts 5_route

REV_B_REPLICA_VARS = NHU_VT="$(REV_B_VT)" REPLICA_ROUTE_ECO=1 REPLICA_EQUIV_GATES="$(REV_B_EQUIV_GATES)" \
  ROUTE_ECO_HOLD_KEEP=$(REV_B_REPLICA_HOLD) ROUTE_ECO_HOLD_MARGIN=$(REV_B_REPLICA_HOLD) REPLICA_BUILD=$(REV_B_REPLICA_BUILD) \
  REPLICA_CONFIG=$(REV_B_REPLICA_CONFIG) \
  REPLICA_SDC=$(NHU_ROOT)/constraints/nhu_replica_rev_b_func.sdc \
  REPLICA_DESIGN=$(NHU_ROOT)/designs/nhu_replica_rev_b.json \
  REPLICA_PLACE_EXTRA="$(NHU_ROOT)/flow/rev_b/post_resize.tcl $(NHU_ROOT)/flow/nhu_replica/post_global_place_rev_b.tcl $(REV_B_SPARES_TCL) $(REV_B_REPLICA_SPARES)" \
  REPLICA_IMAGE=$(NHU_ROOT)/runs/nhu_replica_rev_b_placed.png \
  REPLICA_ROUTED_IMAGE=$(NHU_ROOT)/runs/nhu_replica_rev_b_routed.png

REV_B_TOP_VARS = NHU_VT="$(REV_B_VT)" TOP_ROUTE_ECO=1 TOP_EQUIV_GATES="$(REV_B_EQUIV_GATES)" \
  ROUTE_ECO_HOLD_KEEP=$(REV_B_TOP_HOLD) ROUTE_ECO_HOLD_MARGIN=$(REV_B_TOP_MEND) TOP_BUILD=$(REV_B_TOP_BUILD) \
  TOP_CONFIG=$(REV_B_TOP_CONFIG) \
  TOP_SDC=$(NHU_ROOT)/constraints/nhu_top_rev_b_func.sdc \
  TOP_DESIGN=$(NHU_ROOT)/designs/nhu_top_rev_b.json \
  TOP_REPLICA_VIEWS=$(REV_B_REPLICA_BUILD)/views \
  TOP_REPLICA_GDS=$(REV_B_REPLICA_BUILD)/final/nhu_replica.gds \
  TOP_PLACE_EXTRA="$(NHU_ROOT)/flow/rev_b/post_resize.tcl $(NHU_ROOT)/flow/nhu_top/post_global_place_rev_b.tcl $(REV_B_SPARES_TCL) $(REV_B_TOP_SPARES)" \
  TOP_IMAGE=$(NHU_ROOT)/runs/nhu_top_rev_b_placed.png \
  TOP_ROUTED_IMAGE=$(NHU_ROOT)/runs/nhu_top_rev_b_routed.png \
  TOP_SMALL_IMAGE=$(NHU_ROOT)/runs/nhu_top_rev_b.png

REV_B_MAKE = $(MAKE) --no-print-directory -f $(NHU_ROOT)/Makefile

%-replica-rev-b:
	$(REV_B_MAKE) $*-replica $(REV_B_REPLICA_VARS)

# the top is built from the release 1.1 copy of the sources
%-top-rev-b: eco-src
	$(REV_B_MAKE) $*-top $(REV_B_TOP_VARS)

# The spare groups' table of each level, from its floorplan database (rows,
# macros, taps, blockages and straps). The tables are committed; the flow
# reads them after global placement.
REV_B_SPARE_GRID = NUM_CORES=$(NUM_CORES) $(LAYPNR) -exit -no_splash $(NHU_ROOT)/flow/spares/spare_grid.tcl

.PHONY: spare-table-replica-rev-b spare-table-top-rev-b
spare-table-replica-rev-b:
	$(REV_B_MAKE) floorplan-replica-rev-b
	SPARE_DB=$(REV_B_REPLICA_BUILD)/orfs/results/asap7/nhu_replica/base/2_floorplan.odb SPARE_TABLE=$(REV_B_REPLICA_SPARES) \
	  SPARE_PITCH=26 SPARE_REACH=30 SPARE_STRAP_LAYER=M5 SPARE_LEVEL=nhu_replica_rev_b $(REV_B_SPARE_GRID)

spare-table-top-rev-b:
	$(REV_B_MAKE) floorplan-top-rev-b
	SPARE_DB=$(REV_B_TOP_BUILD)/orfs/results/asap7/nhu_top/base/2_floorplan.odb SPARE_TABLE=$(REV_B_TOP_SPARES) \
	  SPARE_PITCH=26 SPARE_REACH=30 SPARE_STRAP_LAYER=M5 SPARE_LEVEL=nhu_top_rev_b SPARE_SKIP_ABOVE_BLOCKS=1 $(REV_B_SPARE_GRID)

# pictures of revision B's routed levels with the spare groups highlighted
.PHONY: image-spares-replica-rev-b image-spares-top-rev-b
image-spares-replica-rev-b:
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(NHU_IMAGE_LEFS)" IMAGE_DEF=$(REV_B_REPLICA_BUILD)/final/nhu_replica.def \
	  IMAGE_PNG=$(NHU_ROOT)/runs/nhu_replica_rev_b_spares.png IMAGE_RESOLUTION=0.1 \
	  $(OPENROAD) -gui -no_splash $(NHU_ROOT)/flow/rev_b/spare_image.tcl

image-spares-top-rev-b:
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(NHU_IMAGE_LEFS) $(REV_B_TOP_BUILD)/views/nhu_replica.lef" \
	  IMAGE_DEF=$(REV_B_TOP_BUILD)/final/nhu_top.def IMAGE_PNG=$(NHU_ROOT)/runs/nhu_top_rev_b_spares.png IMAGE_RESOLUTION=0.3 \
	  $(OPENROAD) -gui -no_splash $(NHU_ROOT)/flow/rev_b/spare_image.tcl
