Run R27: where release 1.3's idle power and skew across the levels come from
============================================================================

Release 1.3 (run R25) raised idle power from 7.06% to 7.40% of full load at
1.0 GHz, more than the spare flops were estimated to cost, and ``core_clk``
skew across the two levels from 46.8 to 72.4 ps. Both were listed as not
traced. This run traced them on the builds of runs R22 (release 1.2,
commit ``3990e48``) and R25 (release 1.3, commit ``433a407``), with two
reports added at commits ``0502ae5`` and ``5cf6e84``. Neither report changes
the design, and neither is a check. Nothing was rebuilt: both read the
final netlists, the sign-off parasitics and the activity files of each
run's own build, while the top's release run at 1.1 GHz (run R26) ran on
R25's build. Each report session took under 2 GB and one or two cores.

.. code-block:: text

   make power-split MEASURE_FROM=<build> MEASURE_TO=<build>
   make partition-clock-paths FLAT_DIR=<out> FLAT_TOP_NETLIST=<build>/athenry_odm/final.v \
        FLAT_PORT_NETLIST=<build>/odm_port/final.v \
        FLAT_TOP_PARASITICS=<build>/signoff/athenry_odm/parasitics \
        FLAT_PORT_PARASITICS=<build>/signoff/odm_port/parasitics

Idle power
----------

``make power-split`` loads the design, wires and activity windows as the
power-windows check does and splits standard-cell power by level, by kind
of cell (spare, clock network, register, other) and by clock. Its totals
equal the check's to the last digit in all eight windows (two runs, two
grades, full and idle). The idle window at 1.0 GHz, in mW:

.. list-table::
   :header-rows: 1

   * - Part
     - R22
     - R25
     - Change
   * - Top ``core_clk`` clock network (cells that switch in the window)
     - 2.0020 (598)
     - 2.2083 (569)
     - +0.2063
   * - Spare cells (the 70 spare flops on branches that run in idle)
     - \-
     - 0.0687
     - +0.0687
   * - Top registers
     - 1.9304
     - 1.9513
     - +0.0209
   * - Top ``reg_clk`` and ``rx_clkN`` trees
     - 0.1928
     - 0.2008
     - +0.0080
   * - Top other logic
     - 1.4131
     - 1.3995
     - -0.0136
   * - Partitions (leakage only: their clocks are stopped in the window)
     - 0.1633
     - 0.1550
     - -0.0083
   * - Standard cells
     - 5.7015
     - 5.9837
     - +0.2822

At 1.1 GHz the same parts moved by +0.2269, +0.0750, +0.0230, +0.0080,
-0.0149 and -0.0083 mW, +0.3100 mW in all (6.2105 to 6.5205 mW).

The spare cells themselves cost 0.069 mW, 0.085 points of full load, close
to the 0.1 point estimated. Three quarters of the rise is in the part of
the top's ``core_clk`` tree that runs in idle, above the clock gates: the
tree builder gave it 149 buffers where release 1.2 had 178, but 101 of them
BUFx8 or BUFx16f against 38, and 27 BUFx4 against 114.

.. code-block:: text

   clock network cells that switch in the window, by master (idle, 1.0 GHz)
                                                       R22              R25
   level  kind           master               cells     mW     cells     mW   spares below
   top    clock:core_clk BUFx12_ASAP7_75t_L      26   0.5368      21   0.3261      6
   top    clock:core_clk BUFx16f_ASAP7_75t_L     20   0.3594      50   0.9551     24
   top    clock:core_clk BUFx4_ASAP7_75t_L      114   0.6962      27   0.1114      8
   top    clock:core_clk BUFx8_ASAP7_75t_L       18   0.1951      51   0.6015     24

62 of the 149 running buffers have spare flops among their sinks, so the
spare flops on the running branches reach into much of the running tree. What this run does not
separate is how much of the larger buffers is the tree builder's answer to
those sinks and how much its different clustering of a changed netlist:
that would take a tree built without them. Full-load power moved by only
+0.16 mW, since the partitions' trees, rebuilt too, came out 0.48 mW
cheaper (108 in place of 131 ``rx_clk`` clock cells in each).

Skew across the levels
----------------------

``make partition-clock-paths`` follows each partition's ``core_clk`` pin
back to the clock port at SS on sign-off's parasitics (1.1 GHz
constraints, which do not change the tree's delays):

.. code-block:: text

   R25                                    R22
   u_port0/core_clk                       u_port0/core_clk
     clkbuf_0_core_clk       31.6           clkbuf_1_0__f_core_clk   44.8
     clkbuf_leaf_0_core_clk  59.3           u_gate_port0 GCLK        72.6
     clkbuf_leaf_1_core_clk  88.6           u_gate_port0 delay x3   146.6
     u_gate_port0 GCLK      128.8           clkbuf_0__016538_       185.8
     clkbuf_0__016538_      171.3
   pins: 171.3 198.6 199.8 202.7          pins: 185.8 196.6 190.0 188.4
   spread 31.3 ps                         spread 10.9 ps

The partitions are one hardened block, so each one's insertion behind its
pin is the same, and the skew across the levels follows the pins. In R25
the tree builder put port 0's regional gate three buffers down the trunk
and only one buffer behind it, where ports 1 to 3 have two or three, and
``u_port0/core_clk`` arrives 27 to 31 ps before the other three pins. The
tree stage's own report already has ``u_port0/core_clk`` as the earliest
``core_clk`` sink (164.8 ps at SS, R22 171.4 ps), so the shortfall comes
from the tree builder, not from routing. The flow's gate-move step does not
correct it: it moves a gate only when its clock pin arrives after 110 ps
at the tree stage, as port 0's did in R22 (120.5 ps, then three delay
buffers behind it), and then restores the arrival that the tree builder had
given the gate's branch, short or not. In R25 port 0's gate arrived within
110 ps and was not moved.

The next layout can balance the four partition pins after the gate moves,
with delay buffers behind the earliest pins' gates up to the latest pin,
as the gate moves already place them. With its pins within 10.9 ps,
release 1.2 had 46.8 ps across the levels. Release 1.3 keeps 72.4 ps,
within its 100 ps limit.
