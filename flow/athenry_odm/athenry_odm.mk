# top level athenry_odm, with the partitions as hardened blocks
PORT_BUILD_DIR = build/odm_port
export PORT_VIEW_DIR = $(PORT_BUILD_DIR)/views
PORT_VIEWS = $(PORT_VIEW_DIR)/odm_port.lef $(PORT_VIEW_DIR)/odm_port_ss.lib $(PORT_VIEW_DIR)/odm_port_tt.lib \
  $(PORT_VIEW_DIR)/odm_port_ff.lib

# the routed partition's views, from its own level
# The top's macro views stay out of the partition's run.
ifneq ($(LEVEL),odm_port)
# The top's own back-end settings are taken out of the environment, so that
# the partition builds exactly as it does alone.
TOP_ONLY_SETTINGS = CTS_TREE_TCL SRAM_MASTER SRAM_CLOCK_PINS GATE_ARRIVAL_TARGET GATE_STAGE_DELAY \
  PIN_BALANCE_WINDOW PIN_BALANCE_BUFFERS GDS_ALLOW_EMPTY PORT_INSERTION_REPORT SCAN_GROUP_GAP SRAM_LEF \
  EDGE_RULE_TCL EDGE_SLEW_LIMIT EDGE_BUFFER_LIMIT ECO_CLOCK_SKEW

$(PORT_BUILD_DIR)/views.txt: FORCE
	env $(foreach name,$(TOP_ONLY_SETTINGS),-u $(name)) \
	  $(MAKE) LEVEL=odm_port ADDITIONAL_LEFS= MACRO_SLOW_LIB_FILES= MACRO_FAST_LIB_FILES= views

$(PORT_VIEWS): $(PORT_BUILD_DIR)/views.txt
endif

.PHONY: port-views
port-views: $(PORT_VIEWS)

# the flow's copy of the SRAM abstract
build/macros/fakeregfile_128x64.lef: $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef flow/athenry_odm/sram_lef.py
	mkdir -p $(dir $@)
	$(PYTHON) flow/athenry_odm/sram_lef.py $< $@

# the top through placement, from any level
.PHONY: top
top:
	$(MAKE) LEVEL=athenry_odm place picture power-grid

ifeq ($(LEVEL),athenry_odm)

# partitions and SRAMs
# The partitions are seen through the LEF and the SS and FF views written
# from the placed partition, in synthesis and layout alike.
export ADDITIONAL_LEFS := $(filter-out $(PORT_VIEW_DIR)/%,$(ADDITIONAL_LEFS)) $(PORT_VIEW_DIR)/odm_port.lef
export MACRO_SLOW_LIB_FILES := $(filter-out $(PORT_VIEW_DIR)/%,$(MACRO_SLOW_LIB_FILES)) $(PORT_VIEW_DIR)/odm_port_ss.lib
export MACRO_FAST_LIB_FILES = $(LIB_DIR)/fakeregfile_128x64.lib $(PORT_VIEW_DIR)/odm_port_ff.lib

# A new view means a new netlist.
$(BUILD_DIR)/synth.stamp: | $(PORT_VIEWS)
$(BUILD_DIR)/synth.v: $(PORT_VIEWS)

# floorplan
# The partitions stand in a row along the south edge with channels of at most
# 12 um, over a strip of top rows for the line input buffers and line gates.
# The band above them holds each port's SRAM pair, 4.32 um clear of the
# partition for the word registers and the gated trunks, and at least 6.48 um
# of rows over the macros for the client outputs. The band grows until the
# top's cells, scan-mapped and with the allowance for hold buffers and the
# tree, fill no more than 55% of the band's own rows.
export FLOORPLAN_TCL = flow/athenry_odm/floorplan.tcl
# The band's rows size the top, not the partition's utilization rule. Its
# settings are set empty here, since a make of the top inside the
# partition's make, as make signoff runs it, would otherwise take the
# partition's values from the environment into the top's stamps, and a later
# make of the top alone would run its floorplan again.
export CORE_UTILIZATION =
export UTILIZATION_TOLERANCE =
export PLACE_GROWTH =
export CORE_ASPECT_RATIO =
export CORE_OUTLINE =
export CORE_MARGIN = 2.16
export BLOCK_HALO = 1.08
export SOUTH_STRIP = 6.0
export CHANNEL_TARGET = 9.5
export CHANNEL_LIMIT = 12.0
export BAND_BELOW = 12.96
export BAND_ABOVE = 6.48
export ROW_USE_LIMIT = 55
export TREE_HOLD_ALLOWANCE = 10
# The macros ask 50 ps of hold at every corner, which takes about five
# buffers on each driven input at FF.
export HOLD_BUFFERS_PER_INPUT = 5
export HOLD_BUFFER_CELL = BUFx2_ASAP7_75t_R
export SRAM_EDGE_DENSITY = 60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_HOR_LAYER = M4
export IO_VER_LAYER = M5
# for the target check: the edges by port and the blocks' orientations, the
# SRAMs upright with their pin edges facing (R0 and MY)
export MACRO_HALO = $(BLOCK_HALO)
export MACRO_ORIENTATIONS = odm_port:N fakeregfile_128x64:N,FN
# The pins stand where release 1.2 put them, in that release's outline,
# since chip integration's abstract of the block holds both.
export PIN_PLACES = flow/athenry_odm/pins_release_1_2.txt
export ABSTRACT_DIE = 391.500 155.250
export IO_NORTH = cli_*
export IO_SOUTH = line_* rx_clk0 rx_clk1 rx_clk2 rx_clk3
export IO_WEST = core_clk core_rst_n reg_clk reg_rst_n rx_rst_n* cfg_* scan_*
export IO_EAST =

# power grid
# The top's share of the static drop is 2% of 0.7 V. The estimate on the
# placed top takes 34 mW for each partition, its own placed estimate, and
# 2.5 mW for each SRAM.
export PDN_TCL = flow/athenry_odm/pdn.tcl
export SUPPLY_VOLTAGE = 0.7
export FEED_PITCH = 21.6
export PORT_POWER_ESTIMATE = 34
export SRAM_POWER = 2.5

# scan
# The top's 40 chains hold one clock each: 35 on core_clk, one on reg_clk and
# one on each rx_clk. The partitions' chains pass the top on scan_in and
# scan_out 40 to 103.
export SCAN_CHAINS = core_clk:0:34 reg_clk:35:35 rx_clk0:36:36 rx_clk1:37:37 rx_clk2:38:38 rx_clk3:39:39
export SCAN_MAX_LENGTH = 500
export SCAN_ENABLE = scan_en
export SYNC_STAGES = stage1:stage2
export SCAN_GROUP_GAP = 20

# spare cells
# The band is cut into 16 by 3 cells of 24.2 by 19.2 um, whose centres fall
# between each port's two SRAMs, and a cluster at each centre lies within
# 21.7 um of every point of its cell. One more cluster stands beside each
# line gate in the south strip.
export SPARE_GRID = band:16:3
export SPARE_STRIP = line
export SPARE_FREE_BRANCH = core_clk
export SPARE_DISTANCE = 25
export SPARE_CLUSTERS = band:48 strip:4
export SPARE_BOUND_AREA = band
export SPARE_SHARE = 1 2
export SPARE_INPUTS =
export SPARE_OUTPUTS =
export SPARE_PINS =
# the partitions' spare pins, which the top ties low or leaves open
export SPARE_BLOCK_PINS = spare_in[0:3] spare_out[0:3]
# each spare input's tie within this of the partition's pin
export SPARE_PIN_REACH = 5
export PARTITION_MASTER = odm_port

# placement
export PLACE_TCL = flow/athenry_odm/place.tcl
export PLACE_DENSITY = 0.70
export PLACE_WNS_TARGETS = core_clk -50 rx_clk0 -57 rx_clk1 -57 rx_clk2 -57 rx_clk3 -57
# The ECO stage's repair buffers the top's nets for the router's edge rule
# once their slew on extracted wires passes about 95 ps, which costs 56 ps on
# each path through a buffer. Placement and the tree hold the estimated slew
# under EDGE_SLEW_LIMIT by sizing drivers, and buffer the nets over
# EDGE_BUFFER_LIMIT that no size reaches (run R28: 90 ps left 2 buffers to
# the ECO stage, against 1,540).
export EDGE_RULE_TCL = flow/athenry_odm/edges.tcl
export EDGE_SLEW_LIMIT = 90
export EDGE_BUFFER_LIMIT = 105
PLACE_FILES += $(EDGE_RULE_TCL)
PLACE_SETTINGS += EDGE_RULE_TCL EDGE_SLEW_LIMIT EDGE_BUFFER_LIMIT

# the top's own stage settings and geometry procedures in the stamps
LAYOUT_FILES += flow/athenry_odm/geometry.tcl $(SRAM_LEF)
$(BUILD_DIR)/floorplan.stamp: $(SRAM_LEF)
FLOORPLAN_SETTINGS += FLOORPLAN_TCL BLOCK_HALO SOUTH_STRIP CHANNEL_TARGET CHANNEL_LIMIT \
  BAND_BELOW BAND_ABOVE ROW_USE_LIMIT HOLD_BUFFERS_PER_INPUT HOLD_BUFFER_CELL \
  SRAM_EDGE_DENSITY ABSTRACT_DIE
PDN_SETTINGS += BLOCK_HALO
PLACE_SETTINGS += PLACE_TCL
SCAN_SETTINGS += SCAN_GROUP_GAP

# picture of the placed top
$(BUILD_DIR)/placed.png: $(BUILD_DIR)/placed.def flow/athenry_odm/picture.tcl | $(LOG_DIR)
	PICTURE_DEF=$< PICTURE_PNG=$@ $(call picture,placed_picture,flow/athenry_odm/picture.tcl)

.PHONY: picture
picture: $(BUILD_DIR)/placed.png

# the small picture that the README shows
runs/athenry_odm_placed.png: $(BUILD_DIR)/placed.def flow/athenry_odm/picture.tcl | $(LOG_DIR)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=800 $(call picture,readme_picture,flow/athenry_odm/picture.tcl)

# feed points for the sign-off configuration, and the drop that they give on
# the placed top at the assumed powers
$(REPORT_DIR)/feed_points.toml: $(BUILD_DIR)/placed.odb flow/athenry_odm/power_grid.tcl | $(LOG_DIR)
	STAGE_INPUT=$< $(call layout,power_grid,flow/athenry_odm/power_grid.tcl)
	grep -E 'feed points|Worstcase IR drop|Percentage' $(REPORT_DIR)/power_grid.txt

.PHONY: power-grid feed-points
power-grid: $(REPORT_DIR)/feed_points.toml

# the committed copy that the sign-off configuration includes
feed-points: $(REPORT_DIR)/feed_points.toml
	cp $< signoff/athenry_odm.feed_points.toml

# The committed copy must be that of the placed top: a point off the straps
# of a changed floorplan stops the sign-off's IR check after 40 minutes.
.PHONY: feed-points-check
feed-points-check: $(REPORT_DIR)/feed_points.toml
	cmp -s $< signoff/athenry_odm.feed_points.toml \
	  && echo "PASS feed-points: signoff/athenry_odm.feed_points.toml is that of the placed top" \
	  || { echo "FAIL feed-points: signoff/athenry_odm.feed_points.toml differs from $<; run make LEVEL=athenry_odm feed-points"; exit 1; }

endif

ifeq ($(LEVEL),athenry_odm)

# clock tree
# The SRAM clock pins leave the tree while it is built and then join the
# leaf nets of their own region's register tree, since the tree builder would
# otherwise give them a macro tree of their own, clocked well ahead of the
# registers.
CTS_TCL = flow/athenry_odm/cts.tcl
export CTS_TREE_TCL = flow/athenry_odm/clock_tree.tcl
export SRAM_MASTER = fakeregfile_128x64
export SRAM_CLOCK_PINS = rclk wclk
export CLOCK_WIRE_LAYER = M5
export MIN_CLOCK_ROUTING_LAYER = M4
export CTS_MAX_SKEW = 60
export CTS_MAX_SLEW = 60
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export REGIONAL_GATE_PATTERN = u_gate_*
# A gate clocked later than the target moves to the root buffer's net, and
# buffers of about 20 ps each go behind it until its branch is as late as
# before. The target leaves 40 ps of the 150 ps budget to routing.
export GATE_ARRIVAL_TARGET = 110
export GATE_STAGE_DELAY = 20
# Skew across the levels follows the four partition pins, which must end
# within 9 ps of the latest (specification, section Clocks). A buffer
# from x2 to x8 in front of a pin adds about 22 to 66 ps (run R37).
export PIN_BALANCE_WINDOW = 9
export PIN_BALANCE_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L
# Flat timing reads the line inputs' hold at the top's free rx_clk registers
# about 6 ps worse than the top alone, since there the budget's reference is
# the whole domain's mean, so the top keeps 10 ps at FF.
export HOLD_MARGIN = 10
export CTS_WNS_TARGETS = core_clk 0 rx_clk0 0 rx_clk1 0 rx_clk2 0 rx_clk3 0

# routing
export ROUTING_ADJUSTMENT = 0.25
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export ROUTE_WNS_TARGETS = core_clk 0 rx_clk0 0 rx_clk1 0 rx_clk2 0 rx_clk3 0
# The ECO stage's buffers on nets into or over the partitions, for the
# router's edge rule, cost 55 ps each on average at SS. With no margin they
# took the worst path from +103.3 ps to +0.7 ps. The flat check, on
# parasitics read from a SPEF file, times the register map's adder paths up
# to 33 ps slower than this stage does on the database (runs R20 and R21),
# so every round leaves 50 ps.
export ECO_SETUP_MARGIN = 50
# On the third development build's routed top this evened the trees from
# 89.1 to 65.1 ps of core_clk skew as the router's timer counts it, the
# partition pins from 17.4 to 6.2 ps apart and the top's own registers from
# 57.8 to 40.7 ps (run R29). The aim is the tree stage's skew bound less
# 20 ps.
export ECO_CLOCK_SKEW = 40
# The placement stage's first threshold swaps take whole cones to LVT and
# SLVT while setup still fails by 180 ps, and nothing takes them back once it
# is met. In run R30 that took the top's SLVT share from 3.7% to 13.5% and
# the full-load power of its logic and registers up by 0.7 mW. Cells with
# more setup slack than the margin and this guard go back to RVT before the
# repair (run R31).
export ECO_THRESHOLD_GUARD = 10

# finishing
# The partitions' GDS joins the kit's cells. The SRAM macros have no layout.
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(PORT_BUILD_DIR)/final.gds
export GDS_ALLOW_EMPTY = fakeregfile_.*

BACKEND_FILES += $(CTS_TREE_TCL) $(EDGE_RULE_TCL)
CTS_SETTINGS += CTS_TREE_TCL SRAM_MASTER SRAM_CLOCK_PINS GATE_ARRIVAL_TARGET GATE_STAGE_DELAY \
  PIN_BALANCE_WINDOW PIN_BALANCE_BUFFERS EDGE_RULE_TCL EDGE_SLEW_LIMIT EDGE_BUFFER_LIMIT
BACKEND_FILES += $(PORT_INSERTION_REPORT)
FINISH_SETTINGS += GDS_ALLOW_EMPTY

endif

ifeq ($(LEVEL),athenry_odm)

# clock arrivals against the budgets, on any checkpoint with a tree, as
# make LEVEL=athenry_odm build/athenry_odm/reports/cts_clock_budgets.txt
# The partition's least and greatest insertion at SS come from its own
# report after its ECO stage.
export PORT_INSERTION_REPORT = $(PORT_BUILD_DIR)/reports/eco_corners.txt

$(REPORT_DIR)/%_clock_budgets.txt: $(BUILD_DIR)/%.odb flow/athenry_odm/clock_budgets.tcl | $(LOG_DIR)
	STAGE_INPUT=$< $(call layout,clock_budgets_$*,flow/athenry_odm/clock_budgets.tcl)
	cat $@

endif
