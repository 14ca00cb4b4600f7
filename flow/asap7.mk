# kit
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# libraries of one corner, LVT first as it gives the flops
ASAP7_VTS = LVT RVT SLVT
asap7_libs = $(foreach vt,$(ASAP7_VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

export SLOW_LIB_FILES = $(strip $(call asap7_libs,SS))
export TYPICAL_LIB_FILES = $(strip $(call asap7_libs,TT))
export FAST_LIB_FILES = $(strip $(call asap7_libs,FF))
export LIB_FILES = $(SLOW_LIB_FILES) $(MACRO_SLOW_LIB_FILES)

export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# cells
# The fractional drives are barred for pin density, the x4 flops and the
# flop with asynchronous controls have no scan twin, and latches have no use.
BARRED_CELLS = *xp*_ASAP7* *x1p*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
# The clock tree sizes the inferred gates by their load. The DC gates are
# barred, as their clock pin is two shapes joined inside the cell, which the
# router joins again in metal into a ring on the clock net.
export SYNTH_DONT_USE_CELLS = $(BARRED_CELLS) SDF* ICG*
export DONT_USE_CELLS = $(BARRED_CELLS) ICGx*DC_*
export SCAN_FLOP_MAP = DFFHQNx1_:SDFHx1_ DFFHQNx2_:SDFHx2_ DFFHQNx3_:SDFHx3_
# inferred clock gates
# The regional gates' cell, 0.262 um2, replaces the enable multiplexers of a
# bank (AO32x1, 0.117 um2 a bit) from three bits up. Banks of at most 32
# flops keep each gate's subtree to a buffer level or two.
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_BITS = 3
export CLOCK_GATE_MAX_BITS = 32
export CLOCK_GATE_PATTERN = ICG*

# rows and taps
export PLACE_SITE = asap7sc7p5t
export ROW_HEIGHT = 0.27
export SITE_WIDTH = 0.054
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
# a tap every 50 um in each row, offset by 25 um from row to row, leaves no
# cell more than 25 um from a tap against the kit's 30 um
export TAP_DISTANCE = 25
