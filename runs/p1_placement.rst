Runs P1 to P3: placement of both levels
=======================================

Both levels were placed with scan flops swapped in and chains stitched, at
SS with 5% derates, setup uncertainty, estimated parasitics and ideal clocks
(``make LEVEL=odm_port place``, then ``make top``). The stage's target was a
worst setup slack no worse than -50 ps on ``core_clk`` and -57 ps on the
``rx_clk`` clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1, ``odm_port``
     - P2, ``athenry_odm``
   * - ``core_clk`` WNS
     - +47.3 ps
     - +48.9 ps
   * - ``rx_clk`` WNS
     - +103.3 ps
     - +285.8 ps (``rx_clk3``)
   * - ``reg_clk`` WNS
     - \-
     - +5,245.8 ps
   * - TNS
     - 0
     - 0
   * - Placed cells
     - 23,819
     - 84,362
   * - Utilization
     - 50.2%, 52.1% with the tree and hold allowance
     - 60.6% of the top's rows
   * - SLVT share
     - 5.1%
     - 1.8%
   * - Die
     - 88.452 x 88.560 um
     - 398.196 x 144.990 um
   * - Scan chains
     - 12 on ``core_clk`` (332 to 338 flops), 4 on ``rx_clk`` (345 to 346)
     - 35 on ``core_clk``, 1 on ``reg_clk``, 1 on each ``rx_clkN``

The worst paths of the partition are its boundary outputs
(``stat_trib_aligned[0]``, ``word_data[*]``), which have 150 ps of the period
by the partition budget. At the top the worst path runs from
``scan_in[59]`` into ``u_port2``, then the slot-owner counts of the register
block. No path misses, so no RTL change was called for.

The partition's stitched netlist was proved equal to its RTL (``make
LEVEL=odm_port equivalence``, 3.4 s). The top's static IR drop, estimated at
placement with 34 mW for each partition, 2.5 mW for each SRAM and default
activity, was 1.45% on VDD and 1.03% on VSS against its 2% share, with feed
points every 21.6 um along each M7 strap. These figures rest on estimated
activity and on the macros' typical-only view, so they are estimates.

Not run at this stage: the clock tree, hold repair, routing and every
sign-off check after placement.

Run P3 placed the top again at commit ``cfce71c``, now against the LEF and
timing views of the routed partition (run R1) rather than the placed one. Its
own synthesis gave 64,415 cells and 15,188 flops. Setup WNS was +118.7 ps on
``core_clk`` and at least +294.4 ps on the ``rx_clk`` clocks, TNS 0, with
83,075 placed cells filling 60.4% of the top's rows and 2.7% of them SLVT.
Between otherwise identical placements of the top the ``core_clk`` WNS
varied by about 70 ps, so one run's slack is not a fine measure. The
estimated static IR drop was 1.52% on VDD and 1.03% on VSS.
