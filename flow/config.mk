# =============================================================================
# config.mk
# Flow settings for salvia_pcl, by stage
# =============================================================================

# -----------------------------------------------------------------------------
# Design and kit
# -----------------------------------------------------------------------------

export DESIGN_NAME     := salvia_pcl
export DESIGN_JSON     ?= design.json
export FLOW_SDC        ?= constraints/flow.sdc
export BUILD_DIR       ?= build/flow
export THREADS         := 8

export PLATFORM_DIR    := $(FLOW_HOME)/platforms/asap7
export KIT_LIB_DIR     := $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS       := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                          $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                          $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_NAMES     := fakeram7_64x256 fakeram7_2048x39 fakeram7_256x34
export MACRO_LEFS      := $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export MACRO_LIBS      := $(foreach m,$(MACRO_NAMES),$(KIT_LIB_DIR)/$(m).lib)

# Slow corner, LVT and RVT; the gzipped views are unpacked under the build folder
SLOW_VTS               := L R
SLOW_ZIPPED            := AO_%VT_SS_nldm_211120 INVBUF_%VT_SS_nldm_220122 \
                          OA_%VT_SS_nldm_211120 SIMPLE_%VT_SS_nldm_211120
export SLOW_CELL_LIBS  := $(foreach v,$(SLOW_VTS),\
                            $(foreach f,$(SLOW_ZIPPED),$(BUILD_DIR)/lib/asap7sc7p5t_$(subst %,$(v),$(f)).lib) \
                            $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(v)VT_SS_nldm_220123.lib)
# The SRAM clock branch alone uses SLVT buffers (clock tree, plan section 7).
# Synthesis maps to SLOW_CELL_LIBS only, so it never sees them.
export SLVT_SLOW_LIB   := $(BUILD_DIR)/lib/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib
export SLOW_LIBS       := $(SLOW_CELL_LIBS) $(SLVT_SLOW_LIB) $(MACRO_LIBS)

# -----------------------------------------------------------------------------
# 1 Synthesis
# -----------------------------------------------------------------------------

export SYNTH_CLOCK_PS  := 1000
export FLOP_VT         := L
export FLOP_CELL       := DFFHQNx1_ASAP7_75t_$(FLOP_VT)
export FLOP_LIB        := $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(FLOP_VT)VT_SS_nldm_220123.lib
export ABC_SCRIPT      := $(FLOW_HOME)/scripts/abc_area.script
export ABC_DRIVER      := BUFx2_ASAP7_75t_$(FLOP_VT)
export ABC_LOAD_FF     := 3.9
export TIE_HIGH        := TIEHIx1_ASAP7_75t_$(FLOP_VT) H
export TIE_LOW         := TIELOx1_ASAP7_75t_$(FLOP_VT) L
export SYNTH_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* \
                          DFFL* DHL* DLL* ASYNC_DFF* DFFASRHQN*

# -----------------------------------------------------------------------------
# 2 Floorplan, pins and power grid
# -----------------------------------------------------------------------------

export CORE_UTILIZATION := 0.56
export CORE_ASPECT      := 1.5

# The outline was fixed at RTL freeze from the frozen synthesis:
# (39,195.6 + 5,810.6) um2 / 0.56 = 80,368 um2 at 1.5:1, rounded up to whole
# sites and rows. The floorplan still prints the netlist's own derivation.
export CORE_WIDTH       := 231.498
export CORE_HEIGHT      := 347.490
export CORE_MARGIN      := 2.16
export SITE             := asap7sc7p5t
export TAP_CELL         := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE     := 25
export MACRO_HALO       := 2.0
export MACRO_STACK_GAP  := 0.96
export BAND_MINIMUM     := 25
export WEST_WIDTH       := 45
export BANK_CHANNEL     := 26
export TABLE_CHANNEL    := 16
export SIGNAL_LAYERS    := M2-M7
export CLOCK_LAYERS     := M4-M7

# -----------------------------------------------------------------------------
# 3 Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY    := 0.60
export PLACE_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *SL
export CLOCK_WIRE_LAYER := M5
export CHANNEL_LIMIT    := 0.60

# -----------------------------------------------------------------------------
# 4 Global route
# -----------------------------------------------------------------------------

export ROUTE_ADJUSTMENT := 0.25
