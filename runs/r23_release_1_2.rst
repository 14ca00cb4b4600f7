Run R23: release 1.2
====================

Release 1.2 is commit ``3990e48``. On the build of run R22, from the same
clean checkout, ``signoff run --release`` ran in all four configurations,
each with its own output folder, with nothing on the pending list, and
``make LEVEL=odm_port handoff`` and ``make LEVEL=athenry_odm handoff``
gathered the hand-off sets with the constraints of both grades.

.. code-block:: text

   signoff run signoff/odm_port.toml --release          47 min 3 s
   PASS  record       21 of 21 items passed
   SIGNOFF PASS odm_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/odm_port_1100.toml --release     37 min 42 s
   PASS  record       21 of 21 items passed
   SIGNOFF PASS odm_port_1100: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/athenry_odm.toml --release       101 min 51 s
   PASS  record       21 of 21 items passed
   SIGNOFF PASS athenry_odm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff run signoff/athenry_odm_1100.toml --release  101 min 22 s
   PASS  record       21 of 21 items passed
   SIGNOFF PASS athenry_odm_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared each configuration's main figures with
``runs/signoff.csv`` as R22's ``--record`` had written it; that file is
committed after the release commit, with these records.

The partition's two release runs started on three cores each while R22
ran its flat timing and power windows, and the top's two side by side on
seven cores each once R22 had ended, so their times are longer than R22's
own sign-off. The first release run of ``odm_port_1100`` was ended by the
kernel 43 minutes in, when the machine ran out of memory with the top's
two release runs, the other partition run and a trial of the CI command
loaded beside it; it had been given the highest claim to be ended, so that
the top's runs would go on. The trial was stopped, and
``odm_port_1100`` ran again from the start on the same build, with the
result above. No other run was touched.

Each hand-off set holds the GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF, a standalone SDC for each grade and mode, the clock report and the
power windows of both grades of R22, with ``handoff.sha256``. For each
grade and mode the hand-off SDC was read alone in a second session and
timed every port path, endpoint by endpoint at SS and FF, as the project's
constraints do. The two grades' files differ only in ``CORE_GRADE`` and the
lines that follow from it, and name the same reference pins. Each clock's
mean arrival after its port at SS and FF, and the register clock pin that
the SDC names as its reference, are:

.. code-block:: text

   odm_port
     core_clk     139.3     86.1  u_compactor.c1_data[43]$_DFF_P_/CLK
     rx_clk       102.5     62.6  u_fifo.storage[3][122]$_DFFE_PP_/CLK
   athenry_odm
     core_clk     327.3    198.2  u_path2.u_buffer.in_data[60]$_DFF_P_/CLK
     reg_clk       93.3     54.7  u_reg_bridge.hold_wdata[21]$_DFFE_PP_/CLK
     rx_clk0      143.5     82.8  u_line_monitor0.idle_count[4]$_DFFE_PP_/CLK
     rx_clk1      133.8     78.6  u_clock_control1.open_count[0]$_DFFE_PP_/CLK
     rx_clk2      139.9     81.0  u_clock_control2.line_disable_q$_DFF_P_/CLK
     rx_clk3      140.0     81.2  u_line_monitor3.idle_count[0]$_DFFE_PP_/CLK

Each port's client budgets count from one of that port's own client output
registers, which the top's SDC names:

.. code-block:: text

   0  u_path0.u_client_out.entries[4][81]$_DFFE_PP_/CLK
   1  u_path1.u_client_out.entries[3][6]$_DFFE_PP_/CLK
   2  u_path2.u_client_out.entries[0][100]$_DFFE_PP_/CLK
   3  u_path3.u_client_out.write_pointer[2]$_DFFE_PP_/CLK

Against release 1.1 (run R16) the top's ``core_clk`` mean rose by 20.3 ps
at SS, with the deeper tree of the 1.1 GHz layout, and the partition's by
7.1 ps.

``make LEVEL=athenry_odm handoff`` ran the top's floorplan stage again
before gathering the set: its stamp of inputs and settings, called this
way, differed from the one that ``make signoff`` had left, and the cause
was not traced. The floorplan that it wrote has the same checksum as the
one that the next stage's stamp holds, so no later stage ran and the
routed database was not touched.
