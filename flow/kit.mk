ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the flow scripts' folder, which holds the ASAP7 platform)
endif
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# threshold flavours
VT ?= RVT LVT

kit_libs = $(foreach vt,$(2),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

MACRO_LIBS ?=
MACRO_LEFS ?=
LIBS_SLOW = $(call kit_libs,SS,$(VT)) $(MACRO_LIBS)
LIBS_FAST = $(call kit_libs,FF,$(VT)) $(MACRO_LIBS)
LIBS_TYPICAL = $(call kit_libs,TT,$(VT)) $(MACRO_LIBS)

vt_suffix = $(patsubst RVT,R,$(patsubst LVT,L,$(patsubst SLVT,SL,$(1))))
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VT),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_suffix,$(vt))_1x_220121a.lef) $(MACRO_LEFS)

# cells
# the thin xp cells have poor pin access, and every kept flop needs a scan twin
DONT_USE_LAYOUT := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx*
DONT_USE_SYNTH := $(DONT_USE_LAYOUT) SDF*
