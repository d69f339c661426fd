# Every product is built from a copy of its sources with the mends of the
# lane response stage, the drain limit comparison and the reset stages
# behind both synchronizers. The released sources and the patches of
# release 1.1, revision B1 and the derivative stay as they are.
MEND_DIR = $(NHU_ROOT)/mend
MEND_BUILD = $(NHU_ROOT)/build/mend
MEND_LINEAGES = release_1_0 release_1_1 rev_b1 b4

# the RTL patch of each copy: release 1.0's on the released sources, release
# 1.1's on the copies of release 1.1, revision B1 and the derivative
MEND_RTL_release_1_0 = $(MEND_DIR)/release_1_0/rtl.patch
MEND_RTL_release_1_1 = $(MEND_DIR)/release_1_1/rtl.patch
MEND_RTL_rev_b1 = $(MEND_RTL_release_1_1)
MEND_RTL_b4 = $(MEND_RTL_release_1_1)

# the copy that each is made from
MEND_BASE_release_1_0 = $(NHU_ROOT)
MEND_BASE_release_1_1 = $(ECO_SRC)
MEND_BASE_rev_b1 = $(B1_SRC)
MEND_BASE_b4 = $(B4_SRC)
MEND_BASE_DONE_release_1_0 =
MEND_BASE_DONE_release_1_1 = $(ECO_SRC)/applied
MEND_BASE_DONE_rev_b1 = $(B1_SRC)/applied
MEND_BASE_DONE_b4 = $(B4_SRC)/applied

mend-patches = $(MEND_RTL_$(1)) $(wildcard $(addprefix $(MEND_DIR)/$(1)/,bench.patch model.patch))

# $(call mend-copy,LINEAGE)
define mend-copy
$(eval $(call content-stamp,$(MEND_BUILD)/$(1)/stamps/src,$(call mend-patches,$(1)) $(ECO_SOURCES) \
  $(B1_BASE_PATCHES) $(B1_PATCHES) $(B4_PATCHES)))

$(MEND_BUILD)/$(1)/src/applied: $(MEND_BUILD)/$(1)/stamps/src $(MEND_BASE_DONE_$(1))
	rm -rf $(MEND_BUILD)/$(1)/src
	mkdir -p $(MEND_BUILD)/$(1)/src
	cp -r $(MEND_BASE_$(1))/rtl $(MEND_BASE_$(1))/tb $(MEND_BASE_$(1))/model $(MEND_BUILD)/$(1)/src/
	for patch in $(call mend-patches,$(1)); do patch -p1 -s --no-backup-if-mismatch -d $(MEND_BUILD)/$(1)/src < $$$$patch || exit 1; done
	touch $$@
endef

$(foreach lineage,$(MEND_LINEAGES),$(eval $(call mend-copy,$(lineage))))

.PHONY: mend-src
mend-src: $(foreach lineage,$(MEND_LINEAGES),$(MEND_BUILD)/$(lineage)/src/applied)

# A flow names its sources through its design file, so every source file of
# a copy is made by that copy's patch step.
MEND_DESIGN_FILES := $(shell python3 -c 'import json,glob; print(" ".join(sorted({f for d in glob.glob("$(NHU_ROOT)/designs/*.json") for j in [json.load(open(d))] for f in j["files"] + j["bench"]["files"] if f.startswith("build/mend/")})))')
$(foreach lineage,$(MEND_LINEAGES),$(eval $(addprefix $(NHU_ROOT)/,$(filter build/mend/$(lineage)/%,$(MEND_DESIGN_FILES))): $(MEND_BUILD)/$(lineage)/src/applied ;))

# Release 1.1's top is built by release 1.0's top flow and revision B1's by
# revision B's, each from its own mended copy. The ECO of release 1.1 and
# the metal change of revision B1 are no longer built.
R11_TOP_BUILD = $(NHU_ROOT)/build/top_1_1
# Release 1.1's top also mends hold at its core scan outputs on the routed
# database, against flat timing of both levels (flow/nhu_top/scan_out_eco.tcl).
R11_TOP_VARS = TOP_BUILD=$(R11_TOP_BUILD) TOP_DESIGN=$(NHU_ROOT)/designs/nhu_top-underflow_block.json TOP_SCAN_OUT_ECO=1 \
  TOP_IMAGE=$(NHU_ROOT)/runs/nhu_top-underflow_block_placed.png \
  TOP_ROUTED_IMAGE=$(NHU_ROOT)/runs/nhu_top-underflow_block_routed.png \
  TOP_SMALL_IMAGE=$(NHU_ROOT)/runs/nhu_top-underflow_block.png

%-top-1-1: mend-src
	$(MAKE) --no-print-directory -f $(NHU_ROOT)/Makefile $*-top $(R11_TOP_VARS)

REV_B1_TOP_BUILD = $(NHU_ROOT)/build/top_rev_b1
REV_B1_TOP_VARS = $(REV_B_TOP_VARS) TOP_BUILD=$(REV_B1_TOP_BUILD) TOP_DESIGN=$(B1_DESIGN) \
  TOP_IMAGE=$(NHU_ROOT)/runs/nhu_top_rev_b1_placed.png \
  TOP_ROUTED_IMAGE=$(NHU_ROOT)/runs/nhu_top_rev_b1_routed.png \
  TOP_SMALL_IMAGE=$(NHU_ROOT)/runs/nhu_top_rev_b1.png

%-top-rev-b1: mend-src
	$(REV_B_MAKE) $*-top $(REV_B1_TOP_VARS)
