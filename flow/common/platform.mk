FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# vt flavours in order of preference, and their tags in file and cell names
VT_NAMES := RVT LVT SLVT
VT_TAGS := R L SL

# liberty of one corner (SS, TT or FF), first flavour first
corner_libs = $(foreach vt,$(VT_NAMES),\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

LIBS_SS := $(call corner_libs,SS)
LIBS_FF := $(call corner_libs,FF)
LIBS_TT := $(call corner_libs,TT)

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
CELL_GDS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
RC_TCL := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
LAYER_PROPERTIES := $(PLATFORM_DIR)/KLayout/asap7.lyp

SITE := asap7sc7p5t
TAP_CELL := TAPCELL_ASAP7_75t_R
TIE_HIGH := TIEHIx1_ASAP7_75t_R H
TIE_LOW := TIELOx1_ASAP7_75t_R L

# registers without a scan twin, negative edge, asynchronous controls, latches and flow-inserted cells
DONT_USE := DFFHQx4_ASAP7_75t_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*

# Register clock gates that synthesis infers on the enables of the RTL: the smallest gate of the RVT flavour, which
# the layout does not resize, at least 4 and at most 32 register bits behind one gate (a tree is built behind each)
CLOCK_GATE := ICGx1_ASAP7_75t_R
CLOCK_GATE_MIN_BITS := 4
CLOCK_GATE_MAX_BITS := 32
SYNTH_GATED_DONT_USE := $(filter-out ICG*,$(DONT_USE)) ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L \
  ICGx1_ASAP7_75t_SL
SYNTH_GATING = SYNTH_CLOCK_GATE=$(CLOCK_GATE) SYNTH_CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
  SYNTH_CLOCK_GATE_MAX_BITS=$(CLOCK_GATE_MAX_BITS)
SCAN_FLOP := SDFHx1_ASAP7_75t_R
