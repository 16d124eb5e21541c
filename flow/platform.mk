# kit views, read from the installed platform at run time
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# threshold flavours, the first one gives flops and clock buffers
VT_LIST = RVT LVT SLVT

TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef)

lib_set = $(foreach vt,$(VT_LIST),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIB_FILES = $(call lib_set,SS)
TYPICAL_LIB_FILES = $(call lib_set,TT)
FAST_LIB_FILES = $(call lib_set,FF)

# memories: one timing view, taken at every corner
MACROS = fakeram_256x128 fakeram_256x64 fakeram7_64x256
MACRO_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS = $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)

# cells kept out of synthesis: small drives crowd the pins, scan flops and
# clock gates come from the scan step and the wrappers, and DFFHQx4 has no scan twin
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*

TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_R H
TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_R L

export PLATFORM_DIR TECH_LEF SC_LEF SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES MACRO_LEFS MACRO_LIBS
export DONT_USE_CELLS TAP_CELL_NAME TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT
