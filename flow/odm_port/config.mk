# design
export DESIGN_NAME = odm_port
export VERILOG_FILES = \
  rtl/odm_pkg.sv \
  rtl/odm_sync.sv \
  rtl/odm_framer.sv \
  rtl/odm_cdc_fifo.sv \
  rtl/odm_gmp_decoder.sv \
  rtl/odm_sigma_delta.sv \
  rtl/odm_compactor_plan.sv \
  rtl/odm_compactor_network.sv \
  rtl/odm_compactor_context.sv \
  rtl/odm_compactor.sv \
  rtl/odm_word_queue.sv \
  rtl/odm_port.sv
export SDC_FILE = constraints/odm_port.func.sdc
export CLOCK_PORTS = core_clk rx_clk
export NUM_CORES = 6

# synthesis
export SYNTH_BLACKBOXES =
export SYNTH_KEEP_MODULES =
# Synchronizer stages and the crossing FIFO's pointers never sit behind an
# inferred gate.
export CLOCK_GATE_EXCEPT = *.stage1* *.stage2* u_fifo.write_count* u_fifo.write_gray* u_fifo.write_select* u_fifo.read_count* u_fifo.read_gray*

# floorplan
# The core holds the scan-mapped cells and taps with what layout adds to them:
# 4% at placement (port buffers 1.5%, repair 2.5%) and 8% for the clock tree
# and hold cells, so that the placed partition stands at 52%. Of the 8%, 4% is
# a tree without inferred gates (0.05 BUFx4 and 0.3 BUFx2 a flop) and 4% the
# inferred gates' subtrees, whose buffers and gates, sized up by the tree
# builder, took 3.8% of the scan-mapped cells in the first layout with them.
export CORE_UTILIZATION = 52
export UTILIZATION_TOLERANCE = 1.5
export PLACE_GROWTH = 4
export TREE_HOLD_ALLOWANCE = 8
export CORE_ASPECT_RATIO = 1
# The outline of release 1.2 (86.940 um square) stays, since the top's
# floorplan and pin table are built around it. The rule above must not ask
# for more.
export CORE_OUTLINE = 314:1570
export CORE_MARGIN = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_HOR_LAYER = M4
export IO_VER_LAYER = M5

# pins, as port patterns with their stretch of the edge from its west or
# south end, in shares of its length
# core_reset comes from the top's flops in the band above, with the
# provisioning, and rx_reset from the line reset synchronizer in the strip
# below, beside rx_clk.
export IO_NORTH = \
  conf_*@0.01-0.47 core_reset@0.01-0.47 core_clk@0.47-0.48 \
  word_*@0.48-0.66 stat_*@0.67-0.99
export IO_SOUTH = \
  line_*@0.04-0.96 rx_reset@0.47-0.49 rx_clk@0.49-0.51
# The core_clk chains sit in the north half of the west edge and the rx_clk
# chains in the south half, nearer the line side.
export IO_WEST = \
  scan_in[0:11]@0.54-0.96 scan_out[0:11]@0.54-0.96 scan_en@0.48-0.52 \
  scan_in[12:15]@0.04-0.46 scan_out[12:15]@0.04-0.46
export IO_EAST =

# The pins of release 1.2 stay where chip integration holds them, as listed
# from that release's layout by flow/athenry_odm/pin_places.py.
export PIN_PLACES = flow/odm_port/pins_release_1_2.txt

# spare pins
# Four spare inputs west of the provisioning pins and four spare outputs east
# of the status pins, on the budgets of conf_* and stat_*.
export SPARE_INPUTS = spare_in[0:3]@conf_*:west
export SPARE_OUTPUTS = spare_out[0:3]@stat_*:east
export SPARE_PINS = spare_in[0:3] spare_out[0:3]
# a spare output's tie within this of its pin, and its flop of the tie
export SPARE_PIN_REACH = 5

# power grid
export PDN_TCL = flow/odm_port/pdn.tcl

# scan
export SCAN_CHAINS = core_clk:0:11 rx_clk:12:15
export SCAN_MAX_LENGTH = 500
export SCAN_ENABLE = scan_en
export SYNC_STAGES = stage1:stage2

# spare cells
# A cluster at the centre of each cell of a 4 by 4 grid over the core lies
# within 21.2 um of every point of its cell, which leaves 3.8 um of the
# 25 um bound to the cluster's own spread.
export SPARE_GRID = core:4:4
export SPARE_STRIP =
export SPARE_FREE_BRANCH = core_clk
export SPARE_DISTANCE = 25
export SPARE_CLUSTERS = core:16
export SPARE_BOUND_AREA = core
export SPARE_SHARE = 1 2
export PARTITION_MASTER = odm_port

# equivalence
# The scan outputs have no counterpart in the RTL, and the proof holds in the
# functional mode with scan_en at 0.
export EQUIV_REMOVED_PORTS = scan_out
export EQUIV_CONSTANTS = scan_en=0
export EQUIV_BUDGET = 1800

# placement
export PLACE_DENSITY = 0.62
export PLACE_WNS_TARGETS = core_clk -50 rx_clk -57
export MACRO_ORIENTATIONS =
export MACRO_HALO = 0

# clock tree
# The tree is built at SS from each clock pin, within 240 ps of insertion and
# 80 ps of skew, of which routing gets 20 ps. A sink slew of 60 ps at SS keeps
# every clock pin well under sign-off's 60 ps at TT.
export CLOCK_WIRE_LAYER = M5
export MIN_CLOCK_ROUTING_LAYER = M4
export CTS_MAX_SKEW = 60
export CTS_MAX_SLEW = 60
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# the regional gates stand at the top
export REGIONAL_GATE_PATTERN =
# The partition keeps 8 ps of hold at FF. Every ps more costs the conf_
# inputs, whose hold buffers serve the budget's minimum of 0 ps, about two
# of setup at SS, and at 10 ps they missed sign-off's setup by 0.2 ps. Flat
# timing of the whole hierarchy reads the partition's own paths with 15 ps
# of hold or more.
export HOLD_MARGIN = 8
export CTS_WNS_TARGETS = core_clk 0 rx_clk 0

# routing
# The platform's cut of a quarter of each layer's tracks, and fill cells
# alone, since decap cells added after routing can break spacing to wires.
# Each threshold's rows of implant need fill cells of their own.
export ROUTING_ADJUSTMENT = 0.25
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export ROUTE_WNS_TARGETS = core_clk 0 rx_clk 0
# no block lies inside the partition, so its ECO adds no edge buffers
export ECO_SETUP_MARGIN = 0
export ECO_CLOCK_SKEW =
export ECO_THRESHOLD_GUARD =

# finishing
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
