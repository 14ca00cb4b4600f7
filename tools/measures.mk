# gate-level activity for power
# Verilator builds the testbench with the final netlists and the window
# harness of tb/power, and each run starts every flop at random, as the
# sign-off command's gate-level runs do. The netlists name most nets with a
# leading underscore, which tracing leaves out unless told otherwise.
VERILATOR_EXE ?= verilator
ACTIVITY_JOBS ?= 4

# The code that declares every traced pin runs once, so it is compiled
# without optimization, which takes about 5 s a file where -O1 takes 5 min.
export ACTIVITY_BUILD = $(VERILATOR_EXE) --cc --exe --build --timing --trace-saif --trace-underscore \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique --prefix Vactivity -o activity \
  --build-jobs $(ACTIVITY_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"
export ACTIVITY_RUN_ARGS = +verilator+rand+reset+2 +verilator+seed+1
