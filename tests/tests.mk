# models of the clock gates that the Liberty leaves out
# The layout sizes the inferred gates, so every gate of the kit has one,
# written by make clock-gate-models.
CELL_MODELS = tb/cells/ICGx1_ASAP7_75t_R.v tb/cells/clock_gates_ASAP7_75t.v

.PHONY: clock-gate-models
clock-gate-models:
	$(PYTHON) tests/cells/clock_gate_models.py --libs $(TYPICAL_LIB_FILES) \
	  --modelled tb/cells/ICGx1_ASAP7_75t_R.v -o tb/cells/clock_gates_ASAP7_75t.v

# scan shift
# A level's last netlist is flushed through every chain in gate-level
# simulation. The top links in the partitions' netlists, so the chains that
# pass through them are flushed too. Nothing here starts a layout.
# SCAN_STAGE=final takes the routed netlists instead.
SCAN_STAGE ?= placed
SCAN_NETLIST ?= $(BUILD_DIR)/$(SCAN_STAGE).v
SCAN_BLOCK_NETLISTS ?= $(if $(filter athenry_odm,$(LEVEL)),build/odm_port/$(SCAN_STAGE).v)
SCAN_MODELS = $(CELL_MODELS) models/fakeregfile_128x64.v
# The four-state run starts every flop unknown. Verilator, the other choice,
# takes about three minutes at the top.
SCAN_SIMULATOR ?= four-state
SCAN_FLUSH = $(PYTHON) tests/scan/flush.py --simulator $(SCAN_SIMULATOR) --libs $(TYPICAL_LIB_FILES) \
  --models $(SCAN_MODELS) --max-length $(SCAN_MAX_LENGTH) --scan-enable $(SCAN_ENABLE)

# The buffers and inverters on each level's scan hops are counted from the
# same netlists before the flush.
SCAN_HOPS = $(PYTHON) tests/scan/hops.py --libs $(TYPICAL_LIB_FILES)

.PHONY: scan-test scan-flush scan-test-bad
scan-test:
	status=0; \
	for level in odm_port athenry_odm; do \
	  $(MAKE) --no-print-directory LEVEL=$$level SCAN_STAGE=$(SCAN_STAGE) scan-flush || status=1; \
	done; \
	exit $$status

scan-flush:
	for netlist in $(SCAN_NETLIST) $(SCAN_BLOCK_NETLISTS); do \
	  [ -f $$netlist ] || { echo "FAIL scan-test $(LEVEL): $$netlist is missing"; exit 1; }; \
	done
	mkdir -p build/scan_test/$(LEVEL)
	$(SCAN_HOPS) --top $(DESIGN_NAME) --netlists $(SCAN_NETLIST) $(SCAN_BLOCK_NETLISTS) \
	  | tee build/scan_test/$(LEVEL)_hops.txt
	$(SCAN_FLUSH) --top $(DESIGN_NAME) --netlists $(SCAN_NETLIST) $(SCAN_BLOCK_NETLISTS) \
	  --clocks $(CLOCK_PORTS) --build build/scan_test/$(LEVEL) | tee build/scan_test/$(LEVEL).txt

# the hop count and the flush must fail on the partition with one chain cut
# in its middle
SCAN_CUT_CHAIN = 5
SCAN_CUT_DIR = build/scan_test/cut

scan-test-bad:
	mkdir -p $(SCAN_CUT_DIR)
	$(PYTHON) tests/scan/cut_chain.py build/odm_port/placed.v --top odm_port --chain $(SCAN_CUT_CHAIN) \
	  --libs $(TYPICAL_LIB_FILES) -o $(SCAN_CUT_DIR)/odm_port.v
	! $(SCAN_HOPS) --top odm_port --netlists $(SCAN_CUT_DIR)/odm_port.v | tee $(SCAN_CUT_DIR)_hops.txt
	grep -q '^FAIL scan-hops odm_port: chain $(SCAN_CUT_CHAIN) not traced, open after ' $(SCAN_CUT_DIR)_hops.txt \
	  || { echo "FAIL scan-test-bad: the hop count went on through the cut in chain $(SCAN_CUT_CHAIN)"; exit 1; }
	! $(SCAN_FLUSH) --top odm_port --netlists $(SCAN_CUT_DIR)/odm_port.v --clocks core_clk rx_clk \
	  --build $(SCAN_CUT_DIR) | tee $(SCAN_CUT_DIR).txt
	grep -q '^FAIL chain $(SCAN_CUT_CHAIN): trace: open after .*; flush: pattern never out' $(SCAN_CUT_DIR).txt \
	  || { echo "FAIL scan-test-bad: the cut in chain $(SCAN_CUT_CHAIN) went unseen"; exit 1; }
	[ "$$(grep -c '^FAIL chain' $(SCAN_CUT_DIR).txt)" = 1 ] \
	  || { echo "FAIL scan-test-bad: chains that were not cut failed too"; exit 1; }
	echo "PASS scan-test-bad: chain $(SCAN_CUT_CHAIN), cut, fails the hop count, the trace and the flush"

# control outputs after reset, in the four-state simulator from an unknown
# start
.PHONY: xprop-test xprop-test-bad
xprop-test:
	tests/xprop/run.sh four-state rtl \
	  && echo "PASS xprop-test: no control output unknown after the minimum resets" \
	  || { echo "FAIL xprop-test: a control output is unknown after the minimum resets"; exit 1; }

# the same run must fail on a copy of the RTL whose cli_valid flop has no reset
XPROP_BAD_DIR = build/xprop/unreset

xprop-test-bad:
	$(PYTHON) tests/xprop/unreset.py --file odm_client_out.sv --register cli_valid -o $(XPROP_BAD_DIR)/rtl
	! tests/xprop/run.sh four-state $(XPROP_BAD_DIR)/rtl unreset
	grep -q 'cli_valid is unknown' build/xprop/unreset.log \
	  || { echo "FAIL xprop-test-bad: cli_valid without its reset went unseen"; exit 1; }
	echo "PASS xprop-test-bad: cli_valid without its reset is seen unknown"
