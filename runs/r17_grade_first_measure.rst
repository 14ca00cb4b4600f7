Run R17: release 1.1's layout timed at 1.1 GHz
==============================================

Before any change for the 1.1 GHz grade, the routed databases of run R15
(commit ``2f3b846``) were timed with ``core_clk`` at 0.909 ns in the
functional mode. The constraints were those of release 1.1 with the grade
setting alone added, so that only the core period and the figures that
follow from it changed: the crossing bound (period less 200 ps, now 709 ps),
the top's side of each boundary path and the functional scan budgets. Each
level was timed by the sign-off command's timing group under the grade's
configuration, and each level alone and the flat design by the project's
``make path-classes``, which sorts every failing endpoint by class, at SS and
FF in both modes.

.. code-block:: text

   odm_port_1100     fail setup/func/SS: -0.050083 ns (at least 0), u_compactor.contexts[0].u_context.fill[2]$_DFF_P_/QN to
                     u_compactor.contexts[0].u_context.column[0]$_DFFE_PP_/D; 20 of 10986 endpoints miss, by 0.6703 ns in all
   athenry_odm_1100  fail setup/func/SS: -0.042819 ns (at least 0), u_registers.port_select[2]$_DFF_P_/QN to
                     u_registers.port_read[2][29]$_DFF_P_/D; 47 of 33867 endpoints miss, by 0.4324 ns in all
                     fail min_period/func/SS: -0.063493 ns (at least 0), u_port0/core_clk; 4 of 4 endpoints miss

The top's ``min_period`` is the partition view's own worst path, which the
view carries as the least period of its ``core_clk`` pin.

Failing paths by class
----------------------

Setup in the functional mode at SS, on each level's extracted wires. The
flat column counts the four partitions together. No path fails at FF, and
none in the shift mode at either corner.

.. list-table::
   :header-rows: 1

   * - Class
     - Level
     - Failing, alone
     - Worst (ps)
     - Failing, flat
     - Worst flat (ps)
   * - MAC's ready input (``cli_readyN``)
     - top
     - 2
     - -27.7
     - 2
     - -27.2
   * - client outputs
     - top
     - 0
     - \-
     - 0
     - \-
   * - partition boundary
     - both
     - 0
     - \-
     - 0
     - \-
   * - regional gate enables
     - top
     - 0
     - \-
     - 0
     - \-
   * - inferred gate enables
     - both
     - 0
     - \-
     - 0
     - \-
   * - SRAM
     - top
     - 0
     - \-
     - 0
     - \-
   * - accumulator (sigma-delta)
     - partition
     - 18
     - -47.5
     - 72
     - -46.2
   * - compaction network
     - partition
     - 2
     - -63.4
     - 8
     - -63.4
   * - scan ports in ``func``
     - top
     - 3
     - -57.1
     - 3
     - -57.6
   * - register map read
     - top
     - 13
     - -68.6
     - 13
     - -68.6
   * - buffer read register to block lock
     - top
     - 58
     - -29.5
     - 58
     - -29.5

The gate enables still met setup at SS in flat timing, the inferred gates by
+70.5 ps (+161.5 ps at 1.0 GHz) and the regional gates by +328.5 ps. Hold at
FF was unchanged: +8.6 ps in the partition, +10.4 ps at the top and +10.1 ps
flat. In the shift mode the partition's worst setup was +2.5 ps, on
``conf_slot_tributary[181]``. Its budget left the partition 150 ps, the
capture flop sat 27.5 ps before the reference register at SS, and two hold
buffers took 67.7 ps of it.

The worst ready path runs from ``cli_ready3`` through the fill count's
adder to ``u_path3.u_client_out.fill[3]``. Its budget counted from
``u_path1.u_client_out`` registers behind port 1's gate, 61.5 ps later in
the late clock than the capture's early clock. With each port's budget taken
from its own client output registers the same path read -26.6 ps, not
better by the common part of the clock path: the timer credits no common
path between a ``-reference_pin`` launch and the capture register (its
clock reconvergence pessimism is 0.0 on that path, 32.2 ps on a path between
two registers of port 0).

What followed
-------------

Every class that failed lies inside a level and is a path that release 1.1
had closed for 1 ns. The layout is built again for 0.909 ns (run R18), with
synthesis, placement, tree and routing repair all timing against the faster
clock. The ready input also gets each port's own reference register (D1 of
the design review). The partition's ``conf_`` and ``core_reset`` inputs get a
share of 300 ps in place of 150 ps (D2).
