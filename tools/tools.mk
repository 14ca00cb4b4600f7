# synthesis gatesyn, layout laypnr, equivalence eqcheck, simulation poppy,
# pictures OpenROAD
SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= laypnr
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy
PICTURE_EXE ?= openroad
TIME_EXE ?= /usr/bin/time

TOOL_VERSIONS := $(shell $(SYNTH_EXE) --version 2>/dev/null | cut -d' ' -f1-3 | tr ' ' _) \
                 $(shell $(LAYOUT_EXE) -version 2>/dev/null | tail -1 | cut -d' ' -f1-3 | tr ' ' _) \
                 $(shell $(EQUIV_EXE) --version 2>/dev/null | cut -d' ' -f1-3 | tr ' ' _)

SYNTH_SCRIPTS = tools/synth.tcl
export LAYOUT_HOOKS = tools/layout.tcl
EQUIV_SCRIPTS = tools/eqcheck_job.py

# Each step runs with the level's settings in its environment, logs to
# LOG_DIR/NAME.log and records its time and peak memory in NAME.time.
# $(1) is the step's name.
timed = $(TIME_EXE) -f '%e s %M KB' -o $(LOG_DIR)/$(1).time
logged = > $(LOG_DIR)/$(1).log 2>&1 || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }

# $(call synthesize,NAME)
synthesize = $(call timed,$(1)) $(SYNTH_EXE) $(SYNTH_SCRIPTS) $(call logged,$(1))

# $(call layout,NAME,SCRIPT)
layout = $(call timed,$(1)) $(LAYOUT_EXE) -exit $(2) $(call logged,$(1))

# $(call picture,NAME,SCRIPT): OpenROAD reads the DEF and draws it
picture = QT_QPA_PLATFORM=offscreen $(call timed,$(1)) $(PICTURE_EXE) -exit $(2) $(call logged,$(1))

# $(call reference,NAME,OUTPUT,REMOVED_PORTS): the RTL as the golden design
reference = $(call timed,$(1)) $(SYNTH_EXE) ref --top $(DESIGN_NAME) \
  $(foreach lib,$(LIB_FILES),--lib $(lib)) \
  $(foreach box,$(SYNTH_BLACKBOXES),--blackbox $(box)) \
  $(foreach port,$(3),--remove-port $(port)) \
  --findings $(2).findings -o $(2) $(abspath $(VERILOG_FILES)) $(call logged,$(1))

# $(call equivalence,NAME,FOLDER,NETLIST,REFERENCE,HINTS): writes the job
# into FOLDER, with its inputs one level below, and runs it there by the real
# path, as the checker refuses paths through links
equivalence = $(PYTHON) $(EQUIV_SCRIPTS) --folder $(2) --top $(DESIGN_NAME) \
  --reference $(4) --netlist $(3) --hints $(5) --libs $(LIB_FILES) \
  --clocks $(CLOCK_PORTS) --constants $(EQUIV_CONSTANTS) \
  --remove-ports $(EQUIV_REMOVED_PORTS) --budget $(EQUIV_BUDGET) --threads $(NUM_CORES) \
  && cd "$$(realpath $(2))" && $(call timed,$(1)) $(EQUIV_EXE) --config job.yaml $(call logged,$(1))

# $(call equivalence_verdict,NAME): the verdict line of a finished check
equivalence_verdict = grep -h Verdict $(LOG_DIR)/$(1).log

# the four-state simulator, for the unit tests: files, --top and plusargs follow
export FOUR_STATE_SIM = $(SIM_EXE) sim
