Run R11: the ECO stage, and the top's free rx_clk registers
===========================================================

The repair after detailed routing used to run inside the route stage. At
commit ``6dab232`` it moved into a stage of its own, ``eco``, which reads
the routed database, extracts it, reports setup and hold at SS and FF,
repairs at both corners on the extracted wires and routes only the nets
that the repair touched, then places fill and checks the route again. It
writes ``eco.odb`` and lists every cell that it added or resized in
``reports/eco_changes.txt`` and ``reports/eco_cells.txt``. ``finish`` now
reads ``eco.odb``. Both levels were rebuilt from synthesis in the working
build (``make LEVEL=odm_port backend``, ``make top``, ``make LEVEL=athenry_odm
backend``), then timed by ``signoff run --only slack,electrical`` on the top
and by ``make flat-timing``.

.. list-table::
   :header-rows: 1

   * - ECO stage, flow's own timing
     - ``odm_port`` before
     - ``odm_port`` after
     - ``athenry_odm`` before
     - ``athenry_odm`` after
   * - ``core_clk`` setup at SS
     - +10.2 ps
     - +9.5 ps
     - -6.3 ps (9 endpoints)
     - +5.6 ps
   * - ``core_clk`` hold at FF
     - +3.2 ps
     - +10.1 ps
     - +1.6 ps
     - +6.1 ps
   * - cells added, resized
     -
     - 205, 161
     -
     - 2,567, 1,358
   * - nets routed again
     -
     - 581 of 24,923
     -
     - 7,824 of 83,644

The partition came out as before (within 1 ps of R10's flow figures, 8
cells fewer). Its new timing views changed the top's synthesis slightly,
so the top is a new layout, not R10's. Its sign-off timing passed (setup
+11.4 ps at SS, hold +7.3 ps at FF, electrical clean), but flat timing
failed at FF in both modes:

.. code-block:: text

   FAIL rx_clk0 hold: 2 endpoints, WNS -3.6 ps
   FAIL rx_clk1 hold: 2 endpoints, WNS -3.2 ps
   FAIL rx_clk3 hold: 1 endpoints, WNS -0.5 ps

   Startpoint: line_valid0 (input port clocked by rx_clk0)
   Endpoint: u_line_monitor0.valid_q$_DFF_P_
     74.5 ^ u_port0/u_fifo.storage[7][131]$_DFFE_PP_/CLK   reference
    105.8   data arrival time
     99.9 ^ u_line_monitor0.valid_q$_DFF_P_/CLK           capture
     -3.6   slack (VIOLATED)

Flat, the reference of the line inputs is the partition's line side, which
holds almost every ``rx_clkN`` register, while the line monitor hangs on the
top's free ``rx_clkN`` tree 25 ps later. The tree script had removed one
buffer level from that tree, aiming at the middle of the partition's
line-side insertion, and stopped 17 ps short of it because a further level
overshot the midpoint by more. The monitor's inputs have 515 ps of budget
and over 90 ps of setup in hand, so the fix at commit ``7369f81`` aims the
free registers at the partition's least line-side insertion instead.

.. code-block:: text

   rx_clk0: free registers 190.0 ps, now 140.2 ps after 2 levels removed, partition's least line side 147.0 ps
   rx_clk1: free registers 188.8 ps, now 140.0 ps after 2 levels removed, partition's least line side 147.1 ps
   rx_clk2: free registers 186.9 ps, now 157.8 ps after 1 levels removed, partition's least line side 145.4 ps
   rx_clk3: free registers 188.6 ps, now 157.2 ps after 2 levels removed, partition's least line side 146.6 ps

.. list-table::
   :header-rows: 1

   * - Flat timing, worst
     - R10
     - ECO stage
     - ECO stage, free tree aimed at least
   * - ``core_clk`` setup, SS
     - +42.6 ps
     - +18.0 ps
     - +14.6 ps
   * - ``core_clk`` hold, FF
     - +6.2 ps
     - +5.0 ps
     - +6.5 ps
   * - ``rx_clk`` hold, FF
     - +3.6 ps (``rx_clk2``)
     - -3.6 ps (``rx_clk0``)
     - +6.6 ps (``rx_clk2``)
   * - verdict
     - PASS
     - FAIL
     - PASS

``rx_clk2`` loses one level only, since removing the next would put its
free registers more than 12 ps before the target. Its hold, +6.6 ps, is now the thinnest on
``rx_clk``; the levels of this tree are 15 to 34 ps apart, so a finer step
would need a buffer of its own at the leaves.

A third build tried reading the constraints again on each stage's own wires
(placed wires in ``cts`` and ``route``, extracted ones in ``eco``), since the
constraints measure each clock's mean arrival, the reference of the port
budgets, when they are read. The top's setup before its ECO rose from
-4.5 to +61.7 ps, but the partition's hold at FF fell to +1.6 ps on
``core_reset_early``, which the repair could not raise, and flat setup fell
to +8.8 ps. It was not kept.

Setup at the top is lower than R10's (+14.6 ps flat against +42.6 ps). The
ECO stage, in a session of its own, counts about 8,900 pins at or over
their limits where the route session counted 36, and its repair puts in
about 1,900 buffers on nets over the partitions, which cost part of the
setup margin. Routing the design globally again before the repair did not
change that count. It stays listed as a weakness of the stage: the
sign-off limits are met either way.
