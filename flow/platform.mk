# asap7 views used by every stage

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# LVT first: it gives the flops, clock gates, taps and ties
VT_FLAVOURS := LVT RVT SLVT
VT_TAGS := L R SL

MACROS := fakeram7_128x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64

cell_libs = $(foreach vt,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# the macros have a typical view only, read at every corner
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
MACRO_LEFS := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)

LIBS_SS := $(call cell_libs,SS) $(MACRO_LIBS)
LIBS_TT := $(call cell_libs,TT) $(MACRO_LIBS)
LIBS_FF := $(call cell_libs,FF) $(MACRO_LIBS)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
MAKE_TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

export PLATFORM_DIR TECH_LEF SET_RC_TCL MAKE_TRACKS_TCL
export LEFS LIBS_SS LIBS_TT LIBS_FF
