include tools/measures.mk

# limits of the specification that the sign-off command does not hold
SLVT_LIMIT = 28
IDLE_POWER_LIMIT = 15

# A power figure counts only with activity on 95% of the pins, as at
# sign-off, and parasitics on 98% of the driven nets, which leaves room for
# outputs that drive nothing.
POWER_MIN_ANNOTATED = 95
POWER_MIN_EXTRACTED = 98

MEASURE_LEVELS = odm_port athenry_odm
PARTITION_MASTER = odm_port
# where the final databases, netlists and parasitics are read, and where
# the reports and logs go
MEASURE_FROM ?= build
MEASURE_TO ?= build
MEASURE_LOGS = $(abspath $(MEASURE_TO))/athenry_odm/logs

# a setting of another level, as make LEVEL=odm_port print-CORE_UTILIZATION
level_setting = $(shell $(MAKE) -s --no-print-directory LEVEL=$(1) print-$(2))

.PHONY: cell-mix cell-mix-bad floorplan-measures floorplan-measures-bad
cell-mix cell-mix-bad floorplan-measures floorplan-measures-bad: LOG_DIR = $(MEASURE_LOGS)

# SLVT share of each level
cell-mix:
	mkdir -p $(LOG_DIR)
	status=0; \
	for level in $(MEASURE_LEVELS); do \
	  report=$(abspath $(MEASURE_TO))/$$level/reports/cell_mix.txt; \
	  ( DESIGN_NAME=$$level CELL_MIX_INPUT=$(MEASURE_FROM)/$$level/final.odb \
	    CELL_MIX_REPORT=$$report SLVT_LIMIT=$(SLVT_LIMIT) \
	    $(call layout,cell_mix_$$level,flow/checks/cell_mix.tcl) ) || status=1; \
	  tail -1 $$report; \
	done; \
	exit $$status

# the same check must fail on cells that are mostly SLVT, counting neither
# the fill nor the taps among them
CELLS_BAD_DIR = $(MEASURE_TO)/cells_bad

cell-mix-bad:
	mkdir -p $(LOG_DIR) $(CELLS_BAD_DIR)
	! DESIGN_NAME=cells_slvt_heavy CELL_MIX_INPUT=tests/cases/cells_slvt_heavy.def ADDITIONAL_LEFS= \
	  CELL_MIX_REPORT=$(abspath $(CELLS_BAD_DIR))/cell_mix.txt SLVT_LIMIT=$(SLVT_LIMIT) \
	  $(call layout,cell_mix_bad,flow/checks/cell_mix.tcl)
	grep -q '^FAIL cell-mix cells_slvt_heavy: SLVT 60.0% of cells (3 of 5), over $(SLVT_LIMIT)%' \
	  $(CELLS_BAD_DIR)/cell_mix.txt \
	  || { echo "FAIL cell-mix-bad: three SLVT cells of five went unseen"; exit 1; }
	echo "PASS cell-mix-bad: three SLVT cells of five fail the share"

# utilization of the partition and channels of the top
floorplan-measures:
	mkdir -p $(LOG_DIR)
	status=0; \
	report=$(abspath $(MEASURE_TO))/odm_port/reports/floorplan_measures.txt; \
	( DESIGN_NAME=odm_port MEASURE=utilization MEASURE_INPUT=$(MEASURE_FROM)/odm_port/final.odb \
	  MEASURE_REPORT=$$report \
	  CORE_UTILIZATION=$(call level_setting,odm_port,CORE_UTILIZATION) \
	  UTILIZATION_TOLERANCE=$(call level_setting,odm_port,UTILIZATION_TOLERANCE) \
	  $(call layout,floorplan_measures_odm_port,flow/checks/floorplan_measures.tcl) ) || status=1; \
	tail -1 $$report; \
	report=$(abspath $(MEASURE_TO))/athenry_odm/reports/floorplan_measures.txt; \
	( DESIGN_NAME=athenry_odm MEASURE=channels MEASURE_INPUT=$(MEASURE_FROM)/athenry_odm/final.odb \
	  MEASURE_REPORT=$$report \
	  CHANNEL_LIMIT=$(call level_setting,athenry_odm,CHANNEL_LIMIT) PARTITION_MASTER=$(PARTITION_MASTER) \
	  $(call layout,floorplan_measures_athenry_odm,flow/checks/floorplan_measures.tcl) ) || status=1; \
	tail -1 $$report; \
	exit $$status

# the same check must fail on a partition filled past its target and on a
# channel of 15 um between two partitions
floorplan-measures-bad:
	mkdir -p $(LOG_DIR) $(CELLS_BAD_DIR)
	! DESIGN_NAME=cells_crowded_partition MEASURE=utilization ADDITIONAL_LEFS= \
	  MEASURE_INPUT=tests/cases/cells_crowded_partition.def \
	  MEASURE_REPORT=$(abspath $(CELLS_BAD_DIR))/crowded_partition.txt \
	  CORE_UTILIZATION=$(call level_setting,odm_port,CORE_UTILIZATION) \
	  UTILIZATION_TOLERANCE=$(call level_setting,odm_port,UTILIZATION_TOLERANCE) \
	  $(call layout,floorplan_measures_crowded,flow/checks/floorplan_measures.tcl)
	grep -q '^FAIL floorplan-measures cells_crowded_partition: utilization 61.0%' \
	  $(CELLS_BAD_DIR)/crowded_partition.txt \
	  || { echo "FAIL floorplan-measures-bad: a partition at 61% went unseen"; exit 1; }
	! DESIGN_NAME=cells_wide_channel MEASURE=channels ADDITIONAL_LEFS=tests/cases/cells_partition.lef \
	  MEASURE_INPUT=tests/cases/cells_wide_channel.def \
	  MEASURE_REPORT=$(abspath $(CELLS_BAD_DIR))/wide_channel.txt \
	  CHANNEL_LIMIT=$(call level_setting,athenry_odm,CHANNEL_LIMIT) PARTITION_MASTER=$(PARTITION_MASTER) \
	  $(call layout,floorplan_measures_wide,flow/checks/floorplan_measures.tcl)
	grep -q '^FAIL floorplan-measures cells_wide_channel: 2 partitions, widest channel 15.000 um' \
	  $(CELLS_BAD_DIR)/wide_channel.txt \
	  || { echo "FAIL floorplan-measures-bad: a channel of 15 um went unseen"; exit 1; }
	echo "PASS floorplan-measures-bad: a partition at 61% and a channel of 15 um both fail"

# spare cells of each level
# The top reads the partition's and the SRAM's abstracts from the build
# that it checks.
SPARE_CHECK_SETTINGS = SCAN_CHAINS SCAN_ENABLE REGIONAL_GATE_PATTERN SPARE_CLUSTERS SPARE_DISTANCE \
  SPARE_SHARE SPARE_PINS SPARE_BLOCK_PINS SPARE_PIN_REACH SPARE_BOUND_AREA
SPARE_TOP_LEFS = $(patsubst build/%,$(MEASURE_FROM)/%,$(call level_setting,athenry_odm,ADDITIONAL_LEFS))

# the check of one level, given the level, its DEF, the report's name and the
# LEFs beside the kit's
spare_check = report=$(MEASURE_TO)/$(1)/reports/$(3).txt; rm -f $$report; status=0; \
	TECH_LEF="$(TECH_LEF)" SC_LEF="$(SC_LEF)" ADDITIONAL_LEFS="$(4)" PARTITION_MASTER=$(PARTITION_MASTER) \
	$(foreach name,$(SPARE_CHECK_SETTINGS),$(name)='$(call level_setting,$(1),$(name))') \
	  $(PYTHON) flow/checks/spares.py $(2) --level $(1) --report $$report > /dev/null || status=1; \
	grep -sE '^(PASS|FAIL)' $$report || echo "FAIL spare-check $(1): the check wrote no report"; \
	exit $$status

.PHONY: spare-check spare-check-placed spare-check-bad
spare-check:
	status=0; \
	( $(call spare_check,odm_port,$(MEASURE_FROM)/odm_port/final.def,spare_check,) ) || status=1; \
	( $(call spare_check,athenry_odm,$(MEASURE_FROM)/athenry_odm/final.def,spare_check,$(SPARE_TOP_LEFS)) ) \
	  || status=1; \
	exit $$status

# the placed partition, as CI builds it
spare-check-placed:
	$(call spare_check,odm_port,build/odm_port/placed.def,spare_check_placed,)

# the same check must fail on two clusters of which one lacks its nor gate,
# ties an input to a logic net, drives a cell from a spare output and leaves
# a flop out of the chain, with a cell 40 um from the nearest spare xor and a
# spare output driven by its flop, while the whole cluster and the other
# spare pins pass; and at the top on a partition's spare input tied 40 um
# from its pin and on two that share a tie, while the one with a tie of its
# own beside the pin and the open spare output pass
SPARES_BAD_DIR = $(MEASURE_TO)/spares_bad

spare-check-bad:
	mkdir -p $(SPARES_BAD_DIR)
	! ADDITIONAL_LEFS= $(PYTHON) flow/checks/spares.py tests/cases/spares_bad.def \
	  --settings tests/cases/spares_bad.mk --level spares_bad --report $(SPARES_BAD_DIR)/spare_check.txt \
	  > /dev/null
	for rule in count distance ties outputs flops; do \
	  grep -q "^FAIL spare-check spares_bad: $$rule:" $(SPARES_BAD_DIR)/spare_check.txt \
	    || { echo "FAIL spare-check-bad: a broken $$rule item went unseen"; exit 1; }; \
	done
	grep -q '^FAIL spare-check spares_bad: pins: port spare_out\[1\] is driven by spare_pin_out1 QN, not by a tie-low cell' \
	  $(SPARES_BAD_DIR)/spare_check.txt \
	  || { echo "FAIL spare-check-bad: a spare output driven by its flop went unseen"; exit 1; }
	if grep -E '^FAIL spare-check spares_bad: ([a-z]+: (net |cluster )?spare_(core_00|pin_(in0|out0|tie))|.*spare_(in|out)\[0\]|.*% of)' \
	    $(SPARES_BAD_DIR)/spare_check.txt; then \
	  echo "FAIL spare-check-bad: the whole cluster, the good spare pins or the share failed"; exit 1; \
	fi
	! ADDITIONAL_LEFS=tests/cases/spares_partition.lef $(PYTHON) flow/checks/spares.py \
	  tests/cases/spares_bad_top.def --settings tests/cases/spares_bad_top.mk --level spares_bad_top \
	  --report $(SPARES_BAD_DIR)/spare_check_top.txt > /dev/null
	for pin in 'spare_pin_tiein_u_port0_1 lies 41.0 um from u_port0 pin spare_in\[1\]' \
	    'u_port0 pin spare_in\[2\] is one of 2 loads' 'u_port0 pin spare_in\[3\] is one of 2 loads'; do \
	  grep -q "^FAIL spare-check spares_bad_top: pins: $$pin" $(SPARES_BAD_DIR)/spare_check_top.txt \
	    || { echo "FAIL spare-check-bad: a partition spare input tied far or shared went unseen"; exit 1; }; \
	done
	if grep -E '^FAIL spare-check spares_bad_top: .*(spare_in\[0\]|spare_out|_0 |%)' \
	    $(SPARES_BAD_DIR)/spare_check_top.txt; then \
	  echo "FAIL spare-check-bad: the tie beside its pin or the open spare output failed"; exit 1; \
	fi
	echo "PASS spare-check-bad: a missing nor, a tie on a logic net, a spare output in use," \
	  "a flop out of the chain, a cell 40 um from a spare xor, a spare output driven by its flop," \
	  "a partition's spare input tied 40 um away and two on one tie all fail"

# power in the workload's full-load and idle windows
# The final netlists of both levels are simulated together, each partition
# inside its instance, and activity is written only within each window that
# the testbench prints, so that stopped clocks count. Power is taken at the
# typical corner with the extracted wires of both levels.
# Each grade of core_clk runs the workload at its own period.
POWER_GRADE ?= 1100
POWER_PERIOD_NS = $(if $(filter 1000,$(POWER_GRADE)),1.0,0.909)
POWER_DIR = $(MEASURE_TO)/athenry_odm/power_$(POWER_GRADE)
POWER_TOP_NETLIST ?= $(MEASURE_FROM)/athenry_odm/final.v
POWER_PARTITION_NETLIST ?= $(MEASURE_FROM)/odm_port/final.v
POWER_TOP_SPEF ?= $(MEASURE_FROM)/athenry_odm/views/athenry_odm.spef
POWER_PARTITION_SPEF ?= $(MEASURE_FROM)/odm_port/views/odm_port.spef
POWER_MODELS = $(CELL_MODELS) models/fakeregfile_128x64.v
POWER_BENCH = tb/odm_tb_pkg.sv tb/athenry_odm_tb.sv
POWER_BENCH_TOP = athenry_odm_tb
POWER_SCOPE = athenry_odm_tb/dut
POWER_LIBS = $(TYPICAL_LIB_FILES) $(LIB_DIR)/fakeregfile_128x64.lib

POWER_DESIGN = athenry_odm
POWER_NETLISTS = $(POWER_TOP_NETLIST) $(POWER_PARTITION_NETLIST)
POWER_SDC = constraints/athenry_odm.func.sdc
POWER_WINDOWS = $(POWER_DIR)/windows.txt
POWER_OUT = $(POWER_DIR)
POWER_REPORT = $(MEASURE_TO)/athenry_odm/reports/power_windows_$(POWER_GRADE).txt

# one session for each window, then the verdict; $(1) names the logs
power_steps = rm -f $(POWER_REPORT); \
	for step in full idle verdict; do \
	  DESIGN_NAME=$(POWER_DESIGN) POWER_STEP=$$step POWER_WINDOWS=$(POWER_WINDOWS) POWER_OUT=$(POWER_OUT) \
	  POWER_REPORT=$(POWER_REPORT) POWER_NETLISTS="$(POWER_NETLISTS)" POWER_SDC=$(POWER_SDC) \
	  POWER_TOP_SPEF=$(POWER_TOP_SPEF) POWER_PARTITION_SPEF=$(POWER_PARTITION_SPEF) \
	  POWER_LIBS="$(POWER_LIBS)" PARTITION_MASTER=$(PARTITION_MASTER) POWER_SCOPE=$(POWER_SCOPE) \
	  POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) POWER_MIN_EXTRACTED=$(POWER_MIN_EXTRACTED) \
	  IDLE_LIMIT=$(IDLE_POWER_LIMIT) CORE_GRADE=$(POWER_GRADE) \
	  $(call layout,$(1)_$$step,flow/checks/power_windows.tcl); \
	done

.PHONY: power-activity power-windows power-windows-grade power-windows-bad
power-activity power-windows-grade: LOG_DIR = $(MEASURE_LOGS)

power-activity:
	mkdir -p $(LOG_DIR) $(POWER_DIR)
	$(PYTHON) tb/power/activity.py --netlists $(POWER_NETLISTS) --libs $(TYPICAL_LIB_FILES) \
	  --models $(POWER_MODELS) --bench $(POWER_BENCH) --bench-top $(POWER_BENCH_TOP) \
	  --plusargs +test=workload +period_ns=$(POWER_PERIOD_NS) --windows full idle --build $(POWER_DIR) \
	  | tee $(LOG_DIR)/power_activity_$(POWER_GRADE).log

power-windows-grade: power-activity
	$(call power_steps,power_windows_$(POWER_GRADE))
	grep -E '^(full load|PASS|FAIL)' $(POWER_REPORT)

# both grades side by side, each with a bench of its own
power-windows:
	mkdir -p $(MEASURE_LOGS)
	pids=""; \
	for grade in 1000 1100; do \
	  $(MAKE) --no-print-directory power-windows-grade POWER_GRADE=$$grade > $(MEASURE_LOGS)/power_windows_$$grade.out 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(MEASURE_LOGS)/power_windows_1000.out $(MEASURE_LOGS)/power_windows_1100.out; \
	exit $$status

# Power of each window split by level, kind of cell and clock branch, with
# the clock network cells that switch in it by master, on the activity that
# power-windows wrote. A report that traces a change between two builds,
# not a check.
POWER_SPLIT_REPORT = $(MEASURE_TO)/athenry_odm/reports/power_split_$(POWER_GRADE)

.PHONY: power-split power-split-grade
power-split-grade: LOG_DIR = $(MEASURE_LOGS)

power-split-grade:
	mkdir -p $(LOG_DIR) $(dir $(POWER_SPLIT_REPORT))
	for step in full idle; do \
	  DESIGN_NAME=$(POWER_DESIGN) POWER_STEP=$$step POWER_WINDOWS=$(POWER_WINDOWS) \
	  POWER_SPLIT_REPORT=$(POWER_SPLIT_REPORT)_$$step.txt POWER_NETLISTS="$(POWER_NETLISTS)" \
	  POWER_SDC=$(POWER_SDC) POWER_TOP_SPEF=$(POWER_TOP_SPEF) POWER_PARTITION_SPEF=$(POWER_PARTITION_SPEF) \
	  POWER_LIBS="$(POWER_LIBS)" PARTITION_MASTER=$(PARTITION_MASTER) POWER_SCOPE=$(POWER_SCOPE) \
	  CORE_GRADE=$(POWER_GRADE) \
	  $(call layout,power_split_$(POWER_GRADE)_$$step,flow/checks/power_split.tcl) || exit 1; \
	  cat $(POWER_SPLIT_REPORT)_$$step.txt; \
	done

power-split:
	$(MAKE) --no-print-directory power-split-grade POWER_GRADE=1000
	$(MAKE) --no-print-directory power-split-grade POWER_GRADE=1100

# the same steps must fail on a small design of two blocks whose idle
# window has the full-load activity, on the same design whose idle activity
# names only its ports, and on the same design with the blocks' parasitics
# read for the top
POWER_BAD_DIR = $(MEASURE_TO)/power_bad
POWER_BAD_REASON_busy_idle = ^FAIL power-windows power_top: idle .* is 100.00% of full load
POWER_BAD_REASON_ports_only = ^FAIL power-windows power_top: idle window: 18.52% of pins annotated, under 95%
POWER_BAD_REASON_wrong_parasitics = ^FAIL power-windows power_top: full window: parasitics on .* of driven nets, under 98%

power-windows-bad: power-windows-bad-busy_idle power-windows-bad-ports_only power-windows-bad-wrong_parasitics
	echo "PASS power-windows-bad: an idle window at full load, one without its pins and wrong parasitics all fail"

power-windows-bad-%: LOG_DIR = $(abspath $(POWER_BAD_DIR))/logs
power-windows-bad-%: POWER_DESIGN = power_top
power-windows-bad-%: POWER_NETLISTS = tests/cases/power_top.v
power-windows-bad-%: POWER_SDC = tests/cases/power_top.sdc
power-windows-bad-%: POWER_TOP_SPEF = tests/cases/power_top.spef
power-windows-bad-%: POWER_PARTITION_SPEF = tests/cases/power_block.spef
power-windows-bad-%: POWER_LIBS = $(TYPICAL_LIB_FILES)
power-windows-bad-%: PARTITION_MASTER = power_block
power-windows-bad-%: POWER_SCOPE = power_tb/dut
power-windows-bad-%: POWER_WINDOWS = tests/cases/power_$*.windows
power-windows-bad-%: POWER_OUT = $(POWER_BAD_DIR)/$*
power-windows-bad-%: POWER_REPORT = $(POWER_BAD_DIR)/$*.txt

power-windows-bad-wrong_parasitics: POWER_WINDOWS = tests/cases/power_busy_idle.windows
power-windows-bad-wrong_parasitics: POWER_TOP_SPEF = tests/cases/power_block.spef

power-windows-bad-%: FORCE
	mkdir -p $(LOG_DIR)
	! ( $(call power_steps,power_bad_$*) )
	grep -q '$(POWER_BAD_REASON_$*)' $(POWER_REPORT) \
	  || { echo "FAIL power-windows-bad: the $* case did not fail for its reason"; exit 1; }

# timing cost at SS of one spare of a cluster used in a fix, beside the path
# and at the partition's spare distance
SPARE_COST_DIR = $(abspath $(MEASURE_TO))/$(PARTITION_MASTER)

.PHONY: spare-cost
spare-cost: LOG_DIR = $(SPARE_COST_DIR)/logs

spare-cost:
	mkdir -p $(LOG_DIR) $(SPARE_COST_DIR)/reports
	REPORT_DIR=$(SPARE_COST_DIR)/reports \
	  SPARE_DISTANCE=$(call level_setting,$(PARTITION_MASTER),SPARE_DISTANCE) \
	  MIN_ROUTING_LAYER=$(call level_setting,$(PARTITION_MASTER),MIN_ROUTING_LAYER) \
	  $(call layout,spare_cost,flow/checks/spare_cost.tcl)
	cat $(SPARE_COST_DIR)/reports/spare_cost.txt

# The part of the top's core_clk tree that runs in idle, on a database with
# a tree: buffers by master and depth, sinks, switched capacitance and the
# buffers' power at TT with the clock's activity. A report that compares
# two trees, not a check.
RUNNING_TREE_INPUT ?= $(MEASURE_FROM)/athenry_odm/cts.odb
RUNNING_TREE_REPORT ?= $(MEASURE_TO)/athenry_odm/reports/running_tree.txt
RUNNING_TREE_LEFS = $(patsubst build/%,$(MEASURE_FROM)/%,$(call level_setting,athenry_odm,ADDITIONAL_LEFS))
RUNNING_TREE_LIBS = $(TYPICAL_LIB_FILES) $(LIB_DIR)/fakeregfile_128x64.lib \
  $(MEASURE_FROM)/$(PARTITION_MASTER)/views/$(PARTITION_MASTER)_tt.lib

# $(1) names the log, $(2) is the database and $(3) the report
running_tree = mkdir -p $(dir $(3)); \
	DESIGN_NAME=athenry_odm TREE_CLOCK=core_clk TREE_SPARE_PATTERN='spare_*' TREE_INPUT=$(2) TREE_REPORT=$(3) \
	TREE_LEFS="$(RUNNING_TREE_LEFS)" TREE_LIBS="$(RUNNING_TREE_LIBS)" CORE_GRADE=1000 \
	SDC_FILE=constraints/athenry_odm.func.sdc \
	$(foreach name,CLOCK_WIRE_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER,$(name)=$(call level_setting,athenry_odm,$(name))) \
	REGIONAL_GATE_PATTERN='$(call level_setting,athenry_odm,REGIONAL_GATE_PATTERN)' \
	  $(call layout,$(1),flow/checks/running_tree.tcl)

.PHONY: running-tree
running-tree: LOG_DIR = $(MEASURE_LOGS)

running-tree:
	mkdir -p $(LOG_DIR)
	$(call running_tree,running_tree,$(RUNNING_TREE_INPUT),$(RUNNING_TREE_REPORT))
	tail -4 $(RUNNING_TREE_REPORT)

# Trial tree of the top without the spare flops of the free core_clk branch:
# the placed database with their clock pins taken off, then the flow's tree
# stage on it in a folder of its own, and the running tree of both the trial
# and the flow's own tree stage. A trial, not a step of the flow.
# FREE_SPARE_OFF=cell takes off only the spare flops of clusters with no
# logic flop of the branch within the spare distance of their cell, far
# those with none within that distance of the spare flop itself, near the
# others and none no spare flop. FREE_SPARE_ALSO names flops off the free
# branch whose clock pins go as well, and FREE_SPARE_TAG names the folder.
FREE_SPARE_OFF ?= all
FREE_SPARE_ALSO ?=
FREE_SPARE_TAG ?= $(if $(filter-out all,$(FREE_SPARE_OFF)),_$(FREE_SPARE_OFF))
FREE_SPARE_DIR = $(abspath $(MEASURE_TO))/athenry_odm/tree_without_free_spares$(FREE_SPARE_TAG)
FREE_SPARE_SETTINGS = SPARE_GRID SPARE_STRIP SPARE_FREE_BRANCH SPARE_DISTANCE REGIONAL_GATE_PATTERN PARTITION_MASTER

.PHONY: tree-without-free-spares
tree-without-free-spares: LOG_DIR = $(FREE_SPARE_DIR)/logs

tree-without-free-spares:
	test "$(LEVEL)" = athenry_odm || { echo "FAIL tree-without-free-spares: run it with LEVEL=athenry_odm"; exit 1; }
	mkdir -p $(LOG_DIR) $(FREE_SPARE_DIR)/reports
	STAGE_INPUT=$(MEASURE_FROM)/athenry_odm/placed.odb FREE_SPARE_OUTPUT=$(FREE_SPARE_DIR)/placed.odb \
	  FREE_SPARE_REPORT=$(FREE_SPARE_DIR)/reports/free_spare_flops.txt FREE_SPARE_OFF=$(FREE_SPARE_OFF) FREE_SPARE_ALSO='$(FREE_SPARE_ALSO)' \
	  $(foreach name,$(FREE_SPARE_SETTINGS),$(name)='$($(name))') \
	  $(call layout,free_spare_flops,flow/checks/free_spare_flops.tcl)
	tail -n 6 $(FREE_SPARE_DIR)/reports/free_spare_flops.txt
	BUILD_DIR=$(FREE_SPARE_DIR) REPORT_DIR=$(FREE_SPARE_DIR)/reports STAGE_INPUT=$(FREE_SPARE_DIR)/placed.odb \
	  $(call layout,8_cts,flow/cts.tcl)
	$(call running_tree,running_tree_trial,$(FREE_SPARE_DIR)/cts.odb,$(FREE_SPARE_DIR)/reports/running_tree.txt)
	$(call running_tree,running_tree_flow,$(MEASURE_FROM)/athenry_odm/cts.odb,$(FREE_SPARE_DIR)/reports/running_tree_flow.txt)
	tail -n 1 $(FREE_SPARE_DIR)/reports/running_tree_flow.txt $(FREE_SPARE_DIR)/reports/running_tree.txt
