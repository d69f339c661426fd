# The four-bank derivative: revision B1's sources with the derivative's
# patches, built with revision B's flows under its own configurations,
# constraints and build folders. Any flow target NAME-replica or NAME-top is
# NAME-replica-b4 or NAME-top-b4 here.
B4_DIR = $(NHU_ROOT)/derivative/b4
B4_BUILD = $(NHU_ROOT)/build/b4
B4_SRC = $(B4_BUILD)/src
B4_STAMPS = $(B4_BUILD)/stamps
B4_PATCHES = $(wildcard $(addprefix $(B4_DIR)/,rtl.patch bench.patch model.patch))

$(eval $(call content-stamp,$(B4_STAMPS)/src,$(B1_BASE_PATCHES) $(B1_PATCHES) $(B4_PATCHES) $(ECO_SOURCES)))

# copy of revision B1's sources with the derivative's patches
.PHONY: b4-src
b4-src: $(B4_SRC)/applied

$(B4_SRC)/applied: $(B4_STAMPS)/src $(B1_SRC)/applied
	rm -rf $(B4_SRC)
	mkdir -p $(B4_SRC)
	cp -r $(B1_SRC)/rtl $(B1_SRC)/tb $(B1_SRC)/model $(B4_SRC)/
	for patch in $(B4_PATCHES); do patch -p1 -s -d $(B4_SRC) < $$patch || exit 1; done
	touch $@

# partition and top of the derivative
B4_REPLICA_BUILD = $(NHU_ROOT)/build/replica_b4
B4_TOP_BUILD = $(NHU_ROOT)/build/top_b4
B4_REPLICA_CONFIG = $(NHU_ROOT)/flow/nhu_replica/config_b4.mk
B4_TOP_CONFIG = $(NHU_ROOT)/flow/nhu_top/config_b4.mk
B4_REPLICA_DESIGN = $(NHU_ROOT)/designs/nhu_replica_b4.json
B4_TOP_DESIGN = $(NHU_ROOT)/designs/nhu_top_b4.json
B4_REPLICA_RTL = $(addprefix $(NHU_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(B4_REPLICA_DESIGN)))
B4_TOP_RTL = $(addprefix $(NHU_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(B4_TOP_DESIGN)))
B4_MACRO_LIBS = $(NHU_LIB_DIR)/fakeram7_128x64.lib
B4_MACRO_LEFS = $(NHU_PLATFORM_DIR)/lef/fakeram7_128x64.lef
B4_REPLICA_SPARES = $(NHU_ROOT)/flow/nhu_replica/spares_b4.tsv
B4_TOP_SPARES = $(NHU_ROOT)/flow/nhu_top/spares_b4.tsv

# the floorplan check's column, south to north
B4_COLUMN_MACROS = *u_adj_bank*_slot1.u_macro *u_adj_bank*_slot0.u_macro *u_enc_bank*_slot1.u_high \
  *u_enc_bank*_slot1.u_low *u_enc_bank*_slot0.u_high *u_enc_bank*_slot0.u_low

B4_REPLICA_MEND := $(or $(shell sed -n 's/^ROUTE_ECO_HOLD_MARGIN = //p' $(B4_REPLICA_CONFIG)),$(REV_B_REPLICA_HOLD))
B4_REPLICA_VARS = NHU_VT="$(REV_B_VT)" REPLICA_ROUTE_ECO=1 REPLICA_EQUIV_GATES="$(REV_B_EQUIV_GATES)" \
  ROUTE_ECO_HOLD_KEEP=$(REV_B_REPLICA_HOLD) ROUTE_ECO_HOLD_MARGIN=$(B4_REPLICA_MEND) REPLICA_BUILD=$(B4_REPLICA_BUILD) \
  REPLICA_CONFIG=$(B4_REPLICA_CONFIG) REPLICA_DESIGN=$(B4_REPLICA_DESIGN) \
  REPLICA_SDC=$(NHU_ROOT)/constraints/nhu_replica_b4_func.sdc REPLICA_SHIFT_SDC=$(NHU_ROOT)/constraints/nhu_replica_b4_shift.sdc \
  NHU_MACRO_LIBS="$(B4_MACRO_LIBS)" NHU_MACRO_LEFS="$(B4_MACRO_LEFS)" \
  REPLICA_COLUMN_MACROS="$(B4_COLUMN_MACROS)" \
  REPLICA_FLOORPLAN_EXTRA="$(NHU_ROOT)/flow/nhu_replica/floorplan_b4.tcl $(NHU_ROOT)/flow/nhu_replica/pdn_b4.tcl" \
  REPLICA_PLACE_EXTRA="$(NHU_ROOT)/flow/rev_b/post_resize.tcl $(NHU_ROOT)/flow/nhu_replica/post_global_place_rev_b.tcl $(REV_B_SPARES_TCL) $(B4_REPLICA_SPARES) $(NHU_ROOT)/flow/nhu_replica/pins_b4.tcl $(NHU_ROOT)/flow/nhu_replica/scan_in_buffers.tcl" \
  REPLICA_IMAGE=$(NHU_ROOT)/runs/nhu_replica_b4_placed.png \
  REPLICA_ROUTED_IMAGE=$(NHU_ROOT)/runs/nhu_replica_b4_routed.png

B4_MAKE = $(MAKE) --no-print-directory -f $(NHU_ROOT)/Makefile

%-replica-b4: b4-src
	$(B4_MAKE) $*-replica $(B4_REPLICA_VARS)

# the spare groups' table of the partition, from its floorplan database
.PHONY: spare-table-replica-b4
spare-table-replica-b4:
	$(B4_MAKE) floorplan-replica-b4
	SPARE_DB=$(B4_REPLICA_BUILD)/orfs/results/asap7/nhu_replica/base/2_floorplan.odb SPARE_TABLE=$(B4_REPLICA_SPARES) \
	  SPARE_PITCH=26 SPARE_REACH=30 SPARE_STRAP_LAYER=M5 SPARE_LEVEL=nhu_replica_b4 $(REV_B_SPARE_GRID)

B4_TOP_VARS = NHU_VT="$(REV_B_VT)" TOP_ROUTE_ECO=1 TOP_EQUIV_GATES="$(REV_B_EQUIV_GATES)" \
  ROUTE_ECO_HOLD_KEEP=$(REV_B_TOP_HOLD) ROUTE_ECO_HOLD_MARGIN=$(REV_B_TOP_MEND) TOP_BUILD=$(B4_TOP_BUILD) \
  TOP_CONFIG=$(B4_TOP_CONFIG) TOP_DESIGN=$(B4_TOP_DESIGN) \
  TOP_SDC=$(NHU_ROOT)/constraints/nhu_top_rev_b_func.sdc \
  TOP_REPLICA_VIEWS=$(B4_REPLICA_BUILD)/views \
  TOP_REPLICA_GDS=$(B4_REPLICA_BUILD)/final/nhu_replica.gds \
  TOP_PLACE_EXTRA="$(NHU_ROOT)/flow/rev_b/post_resize.tcl $(NHU_ROOT)/flow/nhu_top/post_global_place_rev_b.tcl $(REV_B_SPARES_TCL) $(B4_TOP_SPARES)" \
  TOP_IMAGE=$(NHU_ROOT)/runs/nhu_top_b4_placed.png \
  TOP_ROUTED_IMAGE=$(NHU_ROOT)/runs/nhu_top_b4_routed.png \
  TOP_SMALL_IMAGE=$(NHU_ROOT)/runs/nhu_top_b4.png

%-top-b4: b4-src
	$(B4_MAKE) $*-top $(B4_TOP_VARS)

.PHONY: spare-table-top-b4
spare-table-top-b4:
	$(B4_MAKE) floorplan-top-b4
	SPARE_DB=$(B4_TOP_BUILD)/orfs/results/asap7/nhu_top/base/2_floorplan.odb SPARE_TABLE=$(B4_TOP_SPARES) \
	  SPARE_PITCH=26 SPARE_REACH=30 SPARE_STRAP_LAYER=M5 SPARE_LEVEL=nhu_top_b4 SPARE_SKIP_ABOVE_BLOCKS=1 $(REV_B_SPARE_GRID)

# the partition's checks: floorplan, constraints of both modes, and CI's
# flow through placement with both and equivalence
.PHONY: check-floorplan-b4 check-constraints-b4 ci-flow-b4
check-floorplan-b4 check-constraints-b4 ci-flow-b4: b4-src
	$(B4_MAKE) $(patsubst %-b4,%,$@) $(B4_REPLICA_VARS)
