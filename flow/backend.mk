# clock tree, routing and finishing of a level, each from the checkpoint
# before it
BACKEND_FILES = flow/corners.tcl flow/report.tcl $(LAYOUT_FILES)
BACKEND_SETTINGS = $(LAYOUT_SETTINGS) FAST_LIB_FILES CLOCK_WIRE_LAYER \
  MIN_CLOCK_ROUTING_LAYER SCAN_ENABLE CLOCK_PORTS
CTS_SETTINGS = CTS_MAX_SKEW CTS_MAX_SLEW CTS_BUFFERS HOLD_MARGIN CTS_WNS_TARGETS \
  CLOCK_GATE_PATTERN REGIONAL_GATE_PATTERN

# clock tree, then repair against the port budgets that follow it; a level
# may give the stage a script of its own
CTS_TCL ?= flow/cts.tcl
$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/placed.odb FORCE
	@$(STAMP) $@ --files $< $(CTS_TCL) $(BACKEND_FILES) \
	  --settings $(BACKEND_SETTINGS) $(CTS_SETTINGS) --text $(TOOL_VERSIONS)

$(BUILD_DIR)/cts.odb $(BUILD_DIR)/cts.def &: $(BUILD_DIR)/cts.stamp
	STAGE_INPUT=$(BUILD_DIR)/placed.odb $(call layout,8_cts,$(CTS_TCL))
	cat $(REPORT_DIR)/cts_corners.txt

.PHONY: cts
cts: $(BUILD_DIR)/cts.odb

# global routing with repair, detailed routing
ROUTE_SETTINGS = ROUTING_ADJUSTMENT RCX_RULES HOLD_MARGIN ROUTE_WNS_TARGETS

$(BUILD_DIR)/route.stamp: $(BUILD_DIR)/cts.odb FORCE
	@$(STAMP) $@ --files $< flow/route.tcl $(BACKEND_FILES) \
	  --settings $(BACKEND_SETTINGS) $(ROUTE_SETTINGS) --text $(TOOL_VERSIONS)

$(BUILD_DIR)/routed.odb $(BUILD_DIR)/routed.def &: $(BUILD_DIR)/route.stamp
	STAGE_INPUT=$(BUILD_DIR)/cts.odb $(call layout,9_route,flow/route.tcl)
	cat $(REPORT_DIR)/route_corners.txt

.PHONY: route
route: $(BUILD_DIR)/routed.odb

# repair at both corners on the extracted routed database, routing only the
# nets that it touches, then fill; reports/eco_changes.txt lists what changed
ECO_SETTINGS = RCX_RULES FILL_CELLS HOLD_MARGIN ECO_SETUP_MARGIN ECO_CLOCK_SKEW ECO_THRESHOLD_GUARD \
  EDGE_SLEW_LIMIT ROUTE_WNS_TARGETS

$(BUILD_DIR)/eco.stamp: $(BUILD_DIR)/routed.odb FORCE
	@$(STAMP) $@ --files $< flow/eco.tcl flow/thresholds.tcl $(BACKEND_FILES) \
	  --settings $(BACKEND_SETTINGS) $(ECO_SETTINGS) --text $(TOOL_VERSIONS)

$(BUILD_DIR)/eco.odb $(BUILD_DIR)/eco.def &: $(BUILD_DIR)/eco.stamp
	STAGE_INPUT=$(BUILD_DIR)/routed.odb $(call layout,9_eco,flow/eco.tcl)
	head -40 $(REPORT_DIR)/eco_changes.txt

.PHONY: eco
eco: $(BUILD_DIR)/eco.odb

# final database, netlist and GDS with the kit's cells
FINISH_SETTINGS = TAP_CELL_NAME FILL_CELLS KLAYOUT_TECH GDS_FILES

$(BUILD_DIR)/finish.stamp: $(BUILD_DIR)/eco.odb FORCE
	@$(STAMP) $@ --files $< flow/finish.tcl $(BACKEND_FILES) $(KLAYOUT_TECH) $(GDS_FILES) \
	  --settings $(BACKEND_SETTINGS) $(FINISH_SETTINGS) --text $(TOOL_VERSIONS)

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.gds &: $(BUILD_DIR)/finish.stamp
	STAGE_INPUT=$(BUILD_DIR)/eco.odb $(call layout,10_finish,flow/finish.tcl)

# LEF and timing views of the final database, one corner a session, into the
# folder that the top reads; views.txt records what they were made from
VIEW_DIR = $(BUILD_DIR)/views
VIEW_SDC = constraints/$(DESIGN_NAME).views.sdc
VIEW_SETTINGS = SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES RCX_RULES NUM_CORES

$(BUILD_DIR)/views.stamp: $(BUILD_DIR)/final.odb FORCE
	@$(STAMP) $@ --files $< flow/views.tcl $(VIEW_SDC) constraints/$(DESIGN_NAME).sdc \
	  --settings $(VIEW_SETTINGS) --text $(TOOL_VERSIONS)

$(BUILD_DIR)/views.txt: $(BUILD_DIR)/views.stamp | $(LOG_DIR)
	for corner in ss tt ff; do \
	  VIEW_CORNER=$$corner VIEW_INPUT=$(BUILD_DIR)/final.odb VIEW_SDC=$(VIEW_SDC) VIEW_DIR=$(VIEW_DIR) \
	    $(call layout,11_views_$$corner,flow/views.tcl); \
	done
	cd $(VIEW_DIR) && sha256sum $(DESIGN_NAME).lef $(foreach corner,ss tt ff,$(DESIGN_NAME)_$(corner).lib) > $(abspath $@)
	sha256sum $(BUILD_DIR)/final.odb >> $@

# extracted parasitics of the final database, beside the views
$(VIEW_DIR)/$(DESIGN_NAME).spef: $(BUILD_DIR)/final.odb flow/parasitics.tcl | $(LOG_DIR)
	mkdir -p $(VIEW_DIR)
	STAGE_INPUT=$< SPEF_OUTPUT=$@ $(call layout,11_parasitics,flow/parasitics.tcl)

# picture of the routed level
$(BUILD_DIR)/final.png: $(BUILD_DIR)/final.def flow/picture.tcl | $(LOG_DIR)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1600 $(call picture,12_picture,flow/picture.tcl)

# the small pictures of the routed levels in runs/
runs/odm_port_routed.png: build/odm_port/final.def flow/picture.tcl | $(LOG_DIR)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=500 $(call picture,readme_picture,flow/picture.tcl)

runs/athenry_odm_routed.png: build/athenry_odm/final.def flow/picture.tcl | $(LOG_DIR)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=800 $(call picture,readme_picture,flow/picture.tcl)

# the hand-off set of a level in one folder: GDS, LEF, Liberty for each
# corner, netlist, SPEF, a standalone SDC for each mode, and the per-region
# clock report and power windows of the whole block
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_REPORTS = build/athenry_odm/reports/clock_report.txt \
  build/athenry_odm/reports/power_windows_1000.txt build/athenry_odm/reports/power_windows_1100.txt
HANDOFF_GRADES = 1000 1100

.PHONY: handoff
handoff: $(BUILD_DIR)/views.txt $(VIEW_DIR)/$(DESIGN_NAME).spef
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.v $(VIEW_DIR)/$(DESIGN_NAME).lef \
	  $(VIEW_DIR)/$(DESIGN_NAME)_ss.lib $(VIEW_DIR)/$(DESIGN_NAME)_tt.lib $(VIEW_DIR)/$(DESIGN_NAME)_ff.lib \
	  $(VIEW_DIR)/$(DESIGN_NAME).spef $(HANDOFF_REPORTS) $(HANDOFF_DIR)/
	for grade in $(HANDOFF_GRADES); do \
	  for mode in func shift; do \
	    name=$$mode.$$grade; \
	    for role in write check; do \
	      CORE_GRADE=$$grade HANDOFF_ROLE=$$role HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF_DIR)/$(DESIGN_NAME).$$name.sdc \
	      HANDOFF_SLACKS=$(REPORT_DIR)/handoff_$$name STAGE_INPUT=$(BUILD_DIR)/final.odb \
	        $(call layout,handoff_sdc_$${mode}_$${grade}_$$role,flow/handoff_sdc.tcl); \
	    done; \
	    cmp $(REPORT_DIR)/handoff_$$name.project.txt $(REPORT_DIR)/handoff_$$name.handoff.txt \
	      || { echo "handoff: the $$name SDC times the ports otherwise than the project's"; exit 1; }; \
	    if grep -n 'signoff\|^ *source' $(HANDOFF_DIR)/$(DESIGN_NAME).$$name.sdc; then \
	      echo "handoff: the $$name SDC reads another file"; exit 1; fi; \
	  done; \
	done
	cd $(HANDOFF_DIR) && sha256sum * > ../handoff.sha256 && mv ../handoff.sha256 .
	ls $(HANDOFF_DIR)

.PHONY: finish views spef picture-final backend
finish: $(BUILD_DIR)/final.gds
views: $(BUILD_DIR)/views.txt
spef: $(VIEW_DIR)/$(DESIGN_NAME).spef
picture-final: $(BUILD_DIR)/final.png
backend: finish views spef picture-final
