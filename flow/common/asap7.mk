NHU_PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
NHU_LIB_DIR = $(NHU_PLATFORM_DIR)/lib/NLDM

# LVT is the base; RVT and SLVT may be mixed in, SLVT for at most a quarter of the cells
NHU_VT = LVT RVT SLVT

# Slow corner libraries, LVT first: the first file sets the units.
NHU_SLOW_LIB_NAMES = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
  OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
NHU_SLOW_LIBS = $(foreach vt,$(NHU_VT),$(foreach name,$(NHU_SLOW_LIB_NAMES),$(NHU_LIB_DIR)/asap7sc7p5t_$(subst %,$(vt),$(name))))

NHU_MACRO_LIBS = $(NHU_LIB_DIR)/fakeram_256x64.lib $(NHU_LIB_DIR)/fakeram_256x128.lib
NHU_MACRO_LEFS = $(NHU_PLATFORM_DIR)/lef/fakeram_256x64.lef $(NHU_PLATFORM_DIR)/lef/fakeram_256x128.lef

# The FF library of the RVT XOR2 and XNOR2 cells has arcs that their SS
# library lacks, and a session that reads both corners drops them at FF, so
# hold repair there would time those cells about 7 ps fast.
NHU_DONT_USE_XOR_RVT = XOR2xp5_ASAP7_75t_R XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2xp5_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R

# Scan flops come in after the floorplan, and clock gates only from the RTL.
# DFFHQx4 and DFFLQx4 have no scan twin. The tiny x1p and xp sizes crowd
# the pins, as in the platform's own list.
NHU_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* $(NHU_DONT_USE_XOR_RVT)
