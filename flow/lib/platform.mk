export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# THRESHOLD FLAVOURS
# The first flavour gives the flops, the tie cells and the clock tree
VT_NAMES ?= LVT RVT SLVT
VT_TAG_LVT := L
VT_TAG_RVT := R
VT_TAG_SLVT := SL
export PRIMARY_VT := $(VT_TAG_$(firstword $(VT_NAMES)))
VT_TAGS := $(foreach vt,$(VT_NAMES),$(VT_TAG_$(vt)))

export SC_LEFS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export SC_GDS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# LIBERTY BY CORNER
# Unpacked into build/lib, since abc reads no compressed Liberty
LIB_STEMS = AO_$(1)_$(2)_nldm_211120 INVBUF_$(1)_$(2)_nldm_220122 OA_$(1)_$(2)_nldm_211120 \
            SIMPLE_$(1)_$(2)_nldm_211120 SEQ_$(1)_$(2)_nldm_220123
CORNER_LIBS = $(foreach vt,$(VT_NAMES),$(foreach stem,$(call LIB_STEMS,$(vt),$(1)),build/lib/asap7sc7p5t_$(stem).lib))
export LIBS_SS := $(call CORNER_LIBS,SS)
export LIBS_TT := $(call CORNER_LIBS,TT)
export LIBS_FF := $(call CORNER_LIBS,FF)

# CELL CHOICES
# DFFHQx4 has no scan twin, so every flop is mapped to DFFHQN and swapped for SDFH later
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
export TAP_CELL := TAPCELL_ASAP7_75t_$(PRIMARY_VT)
export TIEHI_CELL_AND_PORT := TIEHIx1_ASAP7_75t_$(PRIMARY_VT) H
export TIELO_CELL_AND_PORT := TIELOx1_ASAP7_75t_$(PRIMARY_VT) L
export ABC_DRIVER_CELL := BUFx2_ASAP7_75t_$(PRIMARY_VT)
export ABC_LOAD_FF := 3.898
export FILL_CELLS := $(foreach tag,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(tag) FILLER_ASAP7_75t_$(tag) \
  DECAPx1_ASAP7_75t_$(tag) DECAPx2_ASAP7_75t_$(tag) DECAPx4_ASAP7_75t_$(tag) DECAPx6_ASAP7_75t_$(tag) DECAPx10_ASAP7_75t_$(tag))

# MACROS
export MACRO_DIR := $(PLATFORM_DIR)
