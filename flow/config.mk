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
# Rows and sites of the core, when a frame is given instead of the target
export CORE_ROWS          ?=
export CORE_SITES         ?=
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
export SCAN_ENABLE_BUFFER ?=
export SCAN_IN_PORT       = scan_in
export SCAN_OUT_PORT      = scan_out
# Clock domains in chain order. Every chain ends in the last one, clk_core,
# on which the scan ports are timed, so that no scan output leaves the
# slice from another domain.
export SCAN_DOMAINS       = pclk clk_link clk_media clk_core
# Asynchronous inputs, whose first flops are synchronizer stages
export RESET_PORTS        = rst_core_n rst_media_n rst_link_n rst_apb_n
export SCAN_ASYNC_INPUTS  = $(RESET_PORTS)
# Registers read in another domain, which no chain may end on
export SCAN_END_AVOID     = u_host_link.u_req_fifo.g_entry* u_host_link.u_rsp_fifo.g_entry*

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Release 1.4 sets SPARE_STAGE to 1 (flow/spares.mk). The specification's
# floorplan section derives the pitch and the mix of an island from the
# changes of record: kind:cell:count. Every island also holds one TIEHI and
# one TIELO cell. SPARE_UNITS are the units with an island of their own.
export SPARE_STAGE        ?=
export SPARE_PITCH        = 28
export SPARE_MIX          = sdfh:SDFHx1_ASAP7_75t_L:1 nand2:NAND2x1_ASAP7_75t_L:3 nor2:NOR2x1_ASAP7_75t_L:3 \
                            aoi22:AOI22x1_ASAP7_75t_L:1 oai22:OAI22x1_ASAP7_75t_L:1 xnor2:XNOR2x1_ASAP7_75t_L:2 \
                            inv:INVx1_ASAP7_75t_L:4 buf:BUFx4f_ASAP7_75t_L:1
export SPARE_TIEHI        = TIEHIx1_ASAP7_75t_L
export SPARE_TIELO        = TIELOx1_ASAP7_75t_L
export SPARE_UNITS        = u_apb u_ingress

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

# ----------------------------------------------------------------------------
# Timing corners and modes
# ----------------------------------------------------------------------------
# From the clock tree on, every stage times both modes at the slow and the
# fast corner. The SRAMs have one typical view, read at both.
ff_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_FF_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_FF_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_FF_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_FF_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_FF_nldm_211120.lib.gz
tt_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_TT_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_TT_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_TT_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_TT_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_TT_nldm_211120.lib.gz

export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(PLACE_LIB_FILES)
export FAST_LIB_FILES     = $(call ff_libs,LVT) $(call ff_libs,RVT) $(call ff_libs,SLVT)
export TYPICAL_LIB_FILES  = $(call tt_libs,LVT) $(call tt_libs,RVT) $(call tt_libs,SLVT)
export MODES              = func shift

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# LVT buffers only, with wires estimated on M5, where the trunks run.
export CTS_BUF_LIST       = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                            BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUF       = BUFx24_ASAP7_75t_L
export CTS_WIRE_LAYER     = M5
# Skew budget of the tree builder in ps, half the specification's limit,
# so that routing and repair have the rest
export CTS_MAX_SKEW       = 40
export CTS_CLUSTER_SIZE   = 24
export CTS_CLUSTER_DIAMETER = 40
# Insertion delay aimed at by every tree, in ps
export CTS_INSERTION_TARGET = 280
# The SRAMs' clock pin, hung on the register tree after it is built
export MACRO_CLOCK_PIN    = clk
export MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
# A tree that ends more than half a pad buffer short of the target gets
# buffers at its root
export CLOCK_PAD_BUFFER   = BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The HB delay cells are freed for hold repair only.
export HOLD_CELLS         = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L \
                            HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# Margins in ps. The hold margin covers the gap between estimated and
# extracted wires at the fast corner.
export CTS_SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 5

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Capacity held back on each layer. The tag strips block M1 to M4, so
# traffic across them is horizontal on M6 alone and the upper layers keep
# nearly all their tracks.
export GRT_LAYER_ADJUSTMENTS = M2-M3 0.20 M4-M5 0.05 M6-M7 0.0
export GRT_CONGESTION_ITERATIONS = 50
export GRT_SETUP_SLACK_MARGIN = 0

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
export DROUTE_END_ITER    = 64
# Wall time in seconds after which a route that does not converge stops
export DROUTE_TIME_LIMIT  = 5400
export DROUTE_SEED        = 0
export RCX_RULES          = $(PLATFORM_DIR)/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------
export ECO_ROUNDS         = 3
export ECO_SETUP_SLACK_MARGIN = 0
export ECO_HOLD_SLACK_MARGIN  = 0
# Lockup latches farther than this from their leaf buffer, in um, move
# beside it in the routed repair; empty leaves them where they are
export ECO_LOCKUP_TO_LEAF_UM ?=

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
export FILL_CELLS         = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                              DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                              DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
export KLAYOUT_TECH_FILE  = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES          = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The kit has no layout of its SRAMs, which stay abstracts in the GDS.
export GDS_ALLOW_EMPTY    = fakeram7_.*
