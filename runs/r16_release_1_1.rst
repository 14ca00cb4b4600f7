Run R16: release 1.1
====================

Release 1.1 is commit ``2f3b846``. On the build of run R15, from the same
clean checkout, ``signoff run --release`` ran on each level, with nothing on
the pending list, and then ``make LEVEL=odm_port handoff`` and ``make
LEVEL=athenry_odm handoff`` gathered the hand-off sets.

.. code-block:: text

   signoff run signoff/odm_port.toml --release       13 min 45 s
   PASS  record       21 of 21 items passed
   SIGNOFF PASS odm_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/athenry_odm.toml --release    48 min 48 s
   PASS  record       21 of 21 items passed
   SIGNOFF PASS athenry_odm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared each level's main figures with
``runs/signoff.csv`` as R15's ``--record`` had written it; that file is
committed after the release commit, with these records. Both release runs
started while R15 ran its flat timing and power windows, and read only
finished databases, so their times are longer than R15's own sign-off.

Each hand-off set holds the GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF, a standalone SDC for each mode, the clock report and the power
windows of R15, with ``handoff.sha256``. For each mode the hand-off SDC was
read alone in a second session and timed every port path, endpoint by
endpoint at SS and FF, as the project's constraints do. The reference pins
that it names, and each clock's mean arrival after its port at SS and FF,
are:

.. code-block:: text

   odm_port
     core_clk     132.2     79.6  u_decoder.trib_cm[1]$_DFFE_PP_/CLK
     rx_clk        95.0     56.2  u_fifo.storage[3][42]$_DFFE_PP_/CLK
   athenry_odm
     core_clk     307.0    187.9  u_path1.u_client_out.entries[2][122]$_DFFE_PP_/CLK
     reg_clk       88.9     52.1  u_reg_bridge.hold_address[13]$_DFFE_PP_/CLK
     rx_clk0      149.6     86.3  u_line_reset_sync0.u_sync.stage1$_DFF_P_/CLK
     rx_clk1      134.7     79.4  u_line_monitor1.idle_count[1]$_DFFE_PP_/CLK
     rx_clk2      137.6     80.3  u_line_reset_sync2.stretch[0]$_DFFE_PP_/CLK
     rx_clk3      135.9     80.1  u_clock_control3.u_port_enable_sync.stage1$_DFF_P_/CLK

Against release 1.0 (run R13) the partition's means rose by about 10 ps on
``core_clk`` and 4 ps on ``rx_clk``, since its trees are a level deeper over
the inferred gates' subtrees, and the top's ``core_clk`` mean by 1.6 ps.
