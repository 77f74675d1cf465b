# ============================================================================
# config.mk : flow settings of the slice, by stage
# ============================================================================

export DESIGN_NAME        = pcc_slice
export PLATFORM           = asap7
export PLATFORM_DIR       = $(FLOW_HOME)/platforms/asap7
LIB_DIR                   = $(PLATFORM_DIR)/lib/NLDM

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
export TECH_LEF           = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS            = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_NAMES        = fakeram7_2048x39 fakeram7_64x256 fakeram7_256x32
export MACRO_LEFS         = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export MACRO_LIB_FILES    = $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
export SET_RC_TCL         = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS        = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Slow-corner cells of one threshold voltage
ss_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz

# The constraints take port budgets from the sign-off helper here.
export SDC_HELPER_DIR     = /opt/signoff

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# LVT comes first, so flops and clock buffers are LVT and the units are ps.
export SYNTH_LIB_FILES    = $(call ss_libs,LVT) $(call ss_libs,RVT)
export SYNTH_EFFORT       = medium

# DFFHQx4 has no scan twin, and SDFHx1 has no asynchronous reset, so only
# DFFHQNx1 is left for registers. SLVT libraries are read only by placement.
export SYNTH_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DLL* DHL* \
                              DFFHQx4* DFFL* DFFASR* DFFHQNx2* DFFHQNx3* \
                              DFFHQN*_75t_R

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export PLACE_SITE         = asap7sc7p5t
export CORE_UTILIZATION   = 52
# Width over height of the die, long edge north
export DIE_ASPECT         = 1.4
export CORE_MARGIN        = 1.08
export TAP_CELL_NAME      = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE       = 25
export MACRO_ROWS_HALO_X  = 2.0
export MACRO_ROWS_HALO_Y  = 2.0

# Macro plan, in um
export TAG_CHANNEL        = 16.0
export TAG_PAIR_GAP       = 12.0
export NORTH_BAND_MIN     = 16.0
export LINE_SRAM_GAP      = 4.0

# Pins on the vertical layers, at two tracks or more on each layer
export IO_PLACER_V        = M5 M7
export PIN_MIN_TRACKS     = 2
export PIN_CORNER_AVOID   = 4.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
export PDN_TCL            = $(FLOW_SCRIPTS)/pdn.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export SCAN_CHAINS        = 8
export SCAN_FLOP          = SDFHx1_ASAP7_75t_L
export SCAN_LOCKUP        = DLLx1_ASAP7_75t_L
export SCAN_ENABLE_PORT   = scan_en
export SCAN_IN_PORT       = scan_in
export SCAN_OUT_PORT      = scan_out
# Clock domains in chain order
export SCAN_DOMAINS       = pclk clk_link clk_core clk_media
# Asynchronous inputs, whose first flops are synchronizer stages
export RESET_PORTS        = rst_core_n rst_media_n rst_link_n rst_apb_n
export SCAN_ASYNC_INPUTS  = $(RESET_PORTS)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_LIB_FILES    = $(SYNTH_LIB_FILES) $(call ss_libs,SLVT)
export PLACE_DENSITY      = 0.62
export PLACE_SEED         = 1
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export MIN_CLK_ROUTING_LAYER = M4
export DONT_USE_CELLS     = *x1p*_ASAP7* *xp*_ASAP7* ICG* DLL* DHL* \
                            DFFHQx4* DFFL* DFFASR* SDFH*_75t_R SDFH*_75t_SL
export SETUP_SLACK_MARGIN = 0
