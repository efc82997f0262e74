# ASAP7 settings

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
THREADS := 8

# Liberty by corner and flavour
lib_set = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
SLOW_LIBS_RVT := $(call lib_set,RVT,SS)
SLOW_LIBS_LVT := $(call lib_set,LVT,SS)
FAST_LIBS_RVT := $(call lib_set,RVT,FF)
FAST_LIBS_LVT := $(call lib_set,LVT,FF)
TYPICAL_LIBS_RVT := $(call lib_set,RVT,TT)
TYPICAL_LIBS_LVT := $(call lib_set,LVT,TT)

# Physical views
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
SITE := asap7sc7p5t
TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL := $(PLATFORM_DIR)/setRC.tcl

# Cells the flow names
FLOP_CELL := DFFHQNx1_ASAP7_75t_R
ASYNC_FLOP_CELL := DFFASRHQNx1_ASAP7_75t_R
SCAN_FLOP_CELL := SDFHx1_ASAP7_75t_R
TAP_CELL := TAPCELL_ASAP7_75t_R
TIE_HIGH := TIEHIx1_ASAP7_75t_R H
TIE_LOW := TIELOx1_ASAP7_75t_R L
BUFFER_CELL := BUFx2_ASAP7_75t_R A Y
PORT_DRIVER := BUFx4_ASAP7_75t_R

# Keep the narrow x1p and xp cells out, as the kit's own flow does, to ease routing
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DHL* DLL*

# Routing layers of a partition
SIGNAL_LAYERS := M2-M6
CLOCK_LAYERS := M4-M6
PIN_LAYER := M4

# Routing and hand-off
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
# Fill after routing takes no decap, whose metal can break spacing to the routed wires
FILL_CELLS := $(foreach flavour,R L,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
