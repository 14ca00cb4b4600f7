Run R13: release 1.0
====================

Release 1.0 is commit ``f2f5cd8``. On the build of run R12, from the same
clean checkout, ``signoff run --release`` ran on each level, with nothing on
the pending list, and then ``make LEVEL=odm_port handoff`` and ``make
LEVEL=athenry_odm handoff`` gathered the hand-off sets.

.. code-block:: text

   signoff run signoff/odm_port.toml --release       7 min 58 s
   PASS  record       21 of 21 items passed
   SIGNOFF PASS odm_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/athenry_odm.toml --release    34 min 56 s
   SIGNOFF PASS athenry_odm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared each level's main figures with
``runs/signoff.csv`` as R12's ``--record`` had written it; that file is
committed after the release commit, with these records. The partition's
release run started while R12 was still in the top's sign-off, and the
top's while R12 ran its power windows; both read only finished databases.

Each hand-off set holds the GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF, a standalone SDC for each mode, the clock report and the power
windows of R12, with ``handoff.sha256``. For each mode the hand-off SDC was
read alone in a second session and timed every port path, endpoint by
endpoint at SS and FF, as the project's constraints do. The reference pins
that it names, and each clock's mean arrival at SS and FF, are:

.. code-block:: text

   odm_port
     core_clk     122.3     71.3  u_decoder.trib_cm[48]$_DFFE_PP_/CLK
     rx_clk        90.7     53.7  u_fifo.storage[1][23]$_DFFE_PP_/CLK
   athenry_odm
     core_clk     305.4    187.3  u_path2.u_fill_remove.held_block[3][65]$_DFFE_PP_/CLK
     reg_clk       80.2     50.3  u_reg_bridge.cfg_rdata[23]$_DFFE_PP_/CLK
     rx_clk0      130.2     76.5  u_line_reset_sync0.stretch[0]$_DFFE_PP_/CLK
     rx_clk1      129.7     76.2  u_clock_control1.open_count[0]$_DFFE_PP_/CLK
     rx_clk2      145.3     84.2  u_clock_control2.open_count[0]$_DFFE_PP_/CLK
     rx_clk3      143.4     83.1  u_clock_control3.u_trib_any_sync.stage2$_DFF_P_/CLK

The comparison was seen to fail once, on a copy of the partition's
functional SDC with ``core_clk``'s reference pin moved to a line-side
register (``cmp`` found the first difference on line 7 of the slack list).
