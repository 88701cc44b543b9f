# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# The first threshold flavour gives the flops, ties and clock buffers.
ASAP7_USE_VT := LVT RVT SLVT
VT_TAGS := $(patsubst %VT,%,$(ASAP7_USE_VT))
PRIMARY_TAG := $(firstword $(VT_TAGS))

CELL_LEFS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
cell_libs = $(foreach vt,$(ASAP7_USE_VT),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# MACROS
# fakeram_256x64 has a typical view only, so both corners read it and the
# constraints derate it.
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib

# CORNERS
SLOW_LIBS := $(call cell_libs,SS) $(MACRO_LIBS)
FAST_LIBS := $(call cell_libs,FF) $(MACRO_LIBS)
TYPICAL_LIBS := $(call cell_libs,TT) $(MACRO_LIBS)

# LAYOUT
# The fakeram macros have no layout and stay empty cells in the GDS.
CELL_GDS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# CELL CHOICE
TIEHI := TIEHIx1_ASAP7_75t_$(PRIMARY_TAG) H
TIELO := TIELOx1_ASAP7_75t_$(PRIMARY_TAG) L
BUFFER := BUFx2_ASAP7_75t_$(PRIMARY_TAG) A Y
TAP_CELL := TAPCELL_ASAP7_75t_$(PRIMARY_TAG)
FILL_CELLS := $(foreach tag,$(VT_TAGS),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))
DFF_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(ASAP7_USE_VT))_SS_nldm_220123.lib

# DFFHQx4 has no scan twin, so no flop may map to it. Scan flops stay out of
# synthesis and are swapped in by the scan script. Repair may size flops but
# keeps them in the primary flavour.
OTHER_TAGS := $(filter-out $(PRIMARY_TAG),$(VT_TAGS))
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* SDFL* \
  $(foreach tag,$(OTHER_TAGS),SDFH*_ASAP7_75t_$(tag))
SYNTH_DONT_USE := $(DONT_USE) SDF*
