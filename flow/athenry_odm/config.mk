# design
export DESIGN_NAME = athenry_odm
export VERILOG_FILES = \
  rtl/odm_pkg.sv \
  rtl/odm_sync.sv \
  rtl/odm_clock_gate.sv \
  rtl/odm_reset_sync.sv \
  rtl/odm_line_monitor.sv \
  rtl/odm_reg_bridge.sv \
  rtl/odm_registers.sv \
  rtl/odm_clock_control.sv \
  rtl/odm_sram_128x64.sv \
  rtl/odm_buffer.sv \
  rtl/odm_block_sync.sv \
  rtl/odm_descrambler.sv \
  rtl/odm_fill_remove.sv \
  rtl/odm_client_out.sv \
  rtl/odm_client_path.sv \
  rtl/odm_port.sv \
  rtl/athenry_odm.sv
export SDC_FILE = constraints/athenry_odm.func.sdc
export CLOCK_PORTS = core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 reg_clk
export NUM_CORES = 6
export MACRO_SLOW_LIB_FILES = $(LIB_DIR)/fakeregfile_128x64.lib
# The SRAM's abstract is the flow's copy with its supply rails clipped to its
# obstruction (flow/athenry_odm/sram_lef.py says why).
export SRAM_LEF = build/macros/fakeregfile_128x64.lef
export ADDITIONAL_LEFS = $(SRAM_LEF)

# synthesis
# The partitions are hardened on their own and stay instances here.
export SYNTH_BLACKBOXES = odm_port
export SYNTH_KEEP_MODULES =
# Synchronizers and the regional gates' control never sit behind an inferred
# gate: the clock control with the gates' enable flops, the line monitors and
# the reset synchronizers, which run on the free clocks beside the gates.
# Gated, the line side of these came 45 ps after the line-side flops that share
# the line inputs' budget.
export CLOCK_GATE_EXCEPT = *.stage1* *.stage2* u_clock_control* u_line_monitor* u_*reset_sync*

# equivalence
export EQUIV_REMOVED_PORTS = scan_out
export EQUIV_CONSTANTS = scan_en=0
export EQUIV_BUDGET = 1800
