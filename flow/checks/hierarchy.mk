# flat timing and clock report of the top with its partitions
# Both read the final netlist and parasitics of each level, whatever LEVEL
# is. Each input can be named on the command line instead.
FLAT_DIR ?= build/athenry_odm
FLAT_REPORT_DIR = $(FLAT_DIR)/reports
FLAT_LOG_DIR = $(abspath $(FLAT_DIR))/logs

export FLAT_TOP_DESIGN = athenry_odm
export FLAT_PORT_DESIGN = odm_port
export FLAT_TOP_NETLIST ?= build/athenry_odm/final.v
export FLAT_PORT_NETLIST ?= build/odm_port/final.v
# Parasitics are those that the sign-off command extracted from each level's
# final layout, one file a corner. The flow's own extraction for the views
# gives long nets about 10% more capacitance than sign-off's, which put six
# register-map paths of the top 16 ps short flat at 1.1 GHz where sign-off
# timed the same paths of the top with 30 ps to spare.
FLAT_TOP_PARASITICS ?= build/signoff/athenry_odm/parasitics
FLAT_PORT_PARASITICS ?= build/signoff/odm_port/parasitics
flat_spef = $(1)/$(if $(filter ff,$(2)),FF,SS).spef
export FLAT_SS_LIB_FILES = $(SLOW_LIB_FILES) $(LIB_DIR)/fakeregfile_128x64.lib
export FLAT_FF_LIB_FILES = $(FAST_LIB_FILES) $(LIB_DIR)/fakeregfile_128x64.lib
FLAT_MODES ?= func shift
FLAT_CORNERS ?= ss ff

# The sessions run side by side on one thread each, since most of their time
# goes into the constraints' search for each clock's mean arrival, which is
# not threaded.
export FLAT_THREADS ?= 1

# the specification's clock budgets, in ps
export CLOCK_INSERTION_LIMIT ?= 595
export CLOCK_GATE_LIMIT ?= 150
export CLOCK_DOMAIN_SKEW_LIMIT ?= 80
export CLOCK_SKEW_LIMIT ?= 100

# registers that no inferred gate may clock, by flat instance name:
# synchronizer stages, the regional gates' enable flops and the partition's
# crossing FIFO pointers
export FLAT_CLOCK_GATE_EXCEPT ?= *.stage1* *.stage2* *.line_disable_q* *.port_disable_q* *.buffer_disable_q* \
  u_clock_control* u_line_monitor* u_*reset_sync* \
  u_port*/u_fifo.write_count* u_port*/u_fifo.write_gray* u_port*/u_fifo.write_select* \
  u_port*/u_fifo.read_count* u_port*/u_fifo.read_gray*

# $(call flat_session,NAME,SCRIPT,MODE,CORNER,SDC,REPORT[,GRADE[,PARASITICS]]):
# one corner and one mode of the flat design in a session of its own, with
# core_clk at GRADE MHz (the faster grade unless named) and the partition's
# parasitics from the folder PARASITICS if named
FLAT_GRADE ?= 1100
flat_session = CORE_GRADE=$(or $(strip $(7)),$(FLAT_GRADE)) FLAT_MODE=$(strip $(3)) FLAT_CORNER=$(strip $(4)) \
  FLAT_TOP_SPEF=$(call flat_spef,$(FLAT_TOP_PARASITICS),$(strip $(4))) \
  FLAT_PORT_SPEF=$(call flat_spef,$(or $(strip $(8)),$(FLAT_PORT_PARASITICS)),$(strip $(4))) \
  FLAT_SDC=$(strip $(5)) FLAT_REPORT=$(strip $(6)) $(call layout,$(strip $(1)),$(strip $(2)))

# flat_timing.txt joins the reports of every mode and corner. Each session
# fails on a negative slack, an unclocked register or an input that it
# cannot read.
FLAT_TIMING_REPORT = $(FLAT_REPORT_DIR)/flat_timing.txt
# Both grades of core_clk are timed on the one layout.
FLAT_GRADES ?= 1000 1100
FLAT_TIMING_PARTS = $(foreach grade,$(FLAT_GRADES),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)_$(grade))))

.PHONY: flat-timing flat-timing-bad clock-report clock-report-bad
flat-timing flat-timing-bad clock-report clock-report-bad: LOG_DIR = $(FLAT_LOG_DIR)

flat-timing:
	mkdir -p $(FLAT_REPORT_DIR) $(FLAT_LOG_DIR)
	rm -f $(FLAT_TIMING_REPORT) $(foreach part,$(FLAT_TIMING_PARTS),$(FLAT_REPORT_DIR)/flat_timing_$(part).txt)
	pids=""; \
	$(foreach grade,$(FLAT_GRADES),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  ( $(call flat_session,flat_timing_$(mode)_$(corner)_$(grade),flow/checks/flat_timing.tcl,$(mode),$(corner),\
	    constraints/$(FLAT_TOP_DESIGN).$(mode).sdc,$(FLAT_REPORT_DIR)/flat_timing_$(mode)_$(corner)_$(grade).txt,$(grade)) ) & \
	  pids="$$pids $$!";))) \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for part in $(FLAT_TIMING_PARTS); do \
	  file=$(FLAT_REPORT_DIR)/flat_timing_$$part.txt; \
	  if [ -f $$file ]; then cat $$file; else echo "$$part: FAIL, no report (see $(FLAT_LOG_DIR)/flat_timing_$$part.log)"; fi; \
	  echo; \
	done > $(FLAT_TIMING_REPORT); \
	echo "flat timing: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)" >> $(FLAT_TIMING_REPORT); \
	grep -E '^(FAIL|[a-z]+ [a-z]+ at [0-9]+ MHz: )|no report|^flat timing' $(FLAT_TIMING_REPORT); \
	exit $$status

# The same check must fail on constraints that take 530 ps from core_clk, on
# a gating margin of 500 ps at the inferred gates, and on a partition SPEF
# that is not there.
FLAT_BAD_DIR = $(FLAT_REPORT_DIR)/bad

flat-timing-bad:
	mkdir -p $(FLAT_BAD_DIR) $(FLAT_LOG_DIR)
	rm -f $(FLAT_BAD_DIR)/flat_short_period.txt $(FLAT_BAD_DIR)/flat_gating_margin.txt
	! $(call flat_session,flat_timing_bad_period,flow/checks/flat_timing.tcl,func,ss,\
	  tests/cases/flat_short_period.sdc,$(FLAT_BAD_DIR)/flat_short_period.txt)
	grep -q '^FAIL core_clk setup: [0-9]* endpoints' $(FLAT_BAD_DIR)/flat_short_period.txt \
	  || { echo "flat timing passed core_clk 530 ps short"; exit 1; }
	! $(call flat_session,flat_timing_bad_gating,flow/checks/flat_timing.tcl,func,ss,\
	  tests/cases/flat_gating_margin.sdc,$(FLAT_BAD_DIR)/flat_gating_margin.txt)
	grep -q '^FAIL inferred gates setup: [0-9]* of [0-9]* enables, WNS -' $(FLAT_BAD_DIR)/flat_gating_margin.txt \
	  || { echo "flat timing passed the inferred gates with a gating margin of 500 ps"; exit 1; }
	! $(call flat_session,flat_timing_bad_spef,flow/checks/flat_timing.tcl,func,ss,\
	  constraints/$(FLAT_TOP_DESIGN).func.sdc,$(FLAT_BAD_DIR)/flat_missing_spef.txt,,$(FLAT_BAD_DIR)/missing)
	grep -q 'FLAT_PORT_SPEF: cannot read $(FLAT_BAD_DIR)/missing/SS.spef' $(FLAT_LOG_DIR)/flat_timing_bad_spef.log \
	  || { echo "flat timing did not stop on a missing SPEF"; exit 1; }
	@echo "flat-timing-bad: all three bad inputs failed as expected"

# insertion delay by region, gate clock pins and skew at SS, a hand-off
# deliverable
CLOCK_REPORT = $(FLAT_REPORT_DIR)/clock_report.txt

clock-report:
	mkdir -p $(FLAT_REPORT_DIR) $(FLAT_LOG_DIR)
	rm -f $(CLOCK_REPORT)
	status=0; \
	( $(call flat_session,clock_report,flow/checks/clock_report.tcl,func,ss,\
	  constraints/$(FLAT_TOP_DESIGN).func.sdc,$(CLOCK_REPORT)) ) || status=1; \
	[ ! -f $(CLOCK_REPORT) ] || cat $(CLOCK_REPORT); \
	exit $$status

# The same report must fail with a skew limit of 1 ps, on constraints that
# limit the clock slew, which it does not measure, and when the crossing
# FIFO's storage, which sits behind inferred gates, is named as never gated.
clock-report-bad:
	mkdir -p $(FLAT_BAD_DIR) $(FLAT_LOG_DIR)
	rm -f $(FLAT_BAD_DIR)/clock_tight_skew.txt $(FLAT_BAD_DIR)/clock_slew_limit.txt \
	  $(FLAT_BAD_DIR)/clock_gated_storage.txt
	! CLOCK_DOMAIN_SKEW_LIMIT=1 CLOCK_SKEW_LIMIT=1 \
	  $(call flat_session,clock_report_bad_skew,flow/checks/clock_report.tcl,func,ss,\
	  constraints/$(FLAT_TOP_DESIGN).func.sdc,$(FLAT_BAD_DIR)/clock_tight_skew.txt)
	grep -q '^FAIL skew core_clk, both levels: ' $(FLAT_BAD_DIR)/clock_tight_skew.txt \
	  || { echo "the clock report passed a skew limit of 1 ps"; exit 1; }
	! $(call flat_session,clock_report_bad_slew,flow/checks/clock_report.tcl,func,ss,\
	  tests/cases/clock_slew_limit.sdc,$(FLAT_BAD_DIR)/clock_slew_limit.txt)
	grep -q '^FAIL clock slew limit that this report does not measure: ' $(FLAT_BAD_DIR)/clock_slew_limit.txt \
	  || { echo "the clock report passed an unmeasured clock slew limit"; exit 1; }
	! FLAT_CLOCK_GATE_EXCEPT='$(FLAT_CLOCK_GATE_EXCEPT) u_port*/u_fifo.storage*' \
	  $(call flat_session,clock_report_bad_gated,flow/checks/clock_report.tcl,func,ss,\
	  constraints/$(FLAT_TOP_DESIGN).func.sdc,$(FLAT_BAD_DIR)/clock_gated_storage.txt)
	grep -q '^FAIL must never be gated, u_port\*/u_fifo\.storage\*: [0-9]* of [0-9]* registers behind inferred gates' \
	  $(FLAT_BAD_DIR)/clock_gated_storage.txt \
	  || { echo "the clock report passed gated registers named as never gated"; exit 1; }
	@echo "clock-report-bad: all three bad inputs failed as expected"

# clock path of each partition's core_clk pin from the port, at SS (a
# measure for the run records, not a check)
PARTITION_CLOCK_PATHS = $(FLAT_REPORT_DIR)/partition_clock_paths.txt

.PHONY: partition-clock-paths
partition-clock-paths: LOG_DIR = $(FLAT_LOG_DIR)
partition-clock-paths:
	mkdir -p $(FLAT_REPORT_DIR) $(FLAT_LOG_DIR)
	$(call flat_session,partition_clock_paths,flow/checks/partition_clock_paths.tcl,func,ss,\
	  constraints/$(FLAT_TOP_DESIGN).func.sdc,$(PARTITION_CLOCK_PATHS))
	cat $(PARTITION_CLOCK_PATHS)

# failing paths by class, of each level alone and flat, at one grade of
# core_clk (a measure for the run records, not a check)
PATH_GRADE ?= 1100
PATH_DIR = $(FLAT_REPORT_DIR)/path_classes_$(PATH_GRADE)
PATH_TOP_LIB_FILES = build/odm_port/views/odm_port_$(1).lib
path_scope_env = $(if $(filter odm_port,$(1)),PATH_NETLIST=$(FLAT_PORT_NETLIST) PATH_SPEF=$(call flat_spef,$(FLAT_PORT_PARASITICS),$(2)) \
    PATH_LIB_FILES="$(FLAT_$(call upper,$(2))_LIB_FILES)",\
  $(if $(filter athenry_odm,$(1)),PATH_NETLIST=$(FLAT_TOP_NETLIST) PATH_SPEF=$(call flat_spef,$(FLAT_TOP_PARASITICS),$(2)) \
    PATH_LIB_FILES="$(FLAT_$(call upper,$(2))_LIB_FILES) $(PATH_PORT_VIEW_DIR)/odm_port_$(2).lib",))
upper = $(if $(filter ss,$(1)),SS,FF)
PATH_PORT_VIEW_DIR ?= build/odm_port/views

.PHONY: path-classes
path-classes: LOG_DIR = $(FLAT_LOG_DIR)
path-classes:
	mkdir -p $(PATH_DIR) $(FLAT_LOG_DIR)
	pids=""; \
	$(foreach scope,odm_port athenry_odm flat,$(foreach mode,func shift,$(foreach corner,ss ff,\
	  ( PATH_SCOPE=$(scope) $(call path_scope_env,$(scope),$(corner)) \
	    $(call flat_session,path_classes_$(PATH_GRADE)_$(scope)_$(mode)_$(corner),flow/checks/path_classes.tcl,$(mode),$(corner),\
	    constraints/$(if $(filter flat,$(scope)),$(FLAT_TOP_DESIGN),$(scope)).$(mode).sdc,$(PATH_DIR)/$(scope)_$(mode)_$(corner).txt,$(PATH_GRADE)) ) & \
	  pids="$$pids $$!";))) \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(PATH_DIR)/*.txt; \
	exit $$status
