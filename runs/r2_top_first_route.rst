Run R2: first routed pass of the top
====================================

At commit ``bb2798f`` the top was taken from its placement (run P3) through the clock tree,
routing and finishing with the partitions as hardened blocks (``make
LEVEL=athenry_odm finish``, 6 threads: tree 113 s, routing 380 s, finishing
89 s, at most 4.7 GB). The routed database, final DEF and a GDS merged with the
routed partition exist. The pass is dirty, and the sign-off command was not
run on it.

The tree builder first clocked ``u_gate_port0`` at 165 ps and
``u_gate_buffer0`` at 197 ps against the 150 ps budget, because it balanced
the short gated branches by delaying the gate itself. The top's tree script
now moves any gate later than 110 ps onto the root buffer's net and adds
buffers behind the gate until its branch is as late as before, and hangs each
SRAM clock pin on the nearest leaf of its own ``buffer`` tree after the tree
is built.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``core_clk`` setup at SS
     - ``core_clk`` hold at FF
     - Cells
   * - clock tree
     - +10.1 ps
     - +4.5 ps
     - 87,561
   * - global route
     - -76.6 ps
     - -161.0 ps (1,320 failing)
     - 87,561
   * - after repair on global routes
     - +1.7 ps
     - +3.8 ps
     - 92,200
   * - routed, extracted
     - -70.7 ps (7 failing)
     - -18.4 ps (39 failing)
     - 92,200

The ``rx_clk`` clocks and ``reg_clk`` meet at every stage. Clock budgets on
the routed top at SS, with the partition's own insertion added:

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
     - Routed
   * - ``core_clk`` to the regional gates
     - 150 ps
     - 50.9 to 87.6 ps
   * - ``core_clk`` to the partitions' pins
     - 330 ps
     - 266.1 to 282.5 ps
   * - ``rx_clkN`` to the partition's pin
     - 150 ps
     - 64.7 to 66.8 ps
   * - any port to any flop or SRAM pin
     - 595 ps
     - 476.4 ps
   * - ``core_clk`` skew across the levels
     - 100 ps
     - 102.4 ps, over

At global routing one ``core_clk`` branch became about 280 ps slower than the
tree builder's estimate, because it crosses ``u_port1`` from one channel to the
next to reach register-block flops that placement left in the channels and the
south strip. That branch holds the register the port budgets take as their
reference, so every port's budget moved with it and hold repair added thousands
of buffers, which then cost setup. Keeping the register block's flops out of
the channels, or repeaters on that branch, is the next fix.

Global routing left one gcell edge over its real capacity (GRT-9014), so the
zero-overflow rule was not strictly met. Detailed routing did not converge:
it stopped after five rounds at 1,798 markers, and repair brought it to 1,240
after fill, 1,158 of them on M4 at the SRAM pin edges (short, spacing and
end-of-line between signal wires and the macro's own supply pins in its LEF).
The stage lets these through only because ``ROUTE_MARKER_LIMIT`` is set for
this first pass. Not run: sign-off, equivalence and a picture of the routed
top.
