Run R10: both levels sign off from one make signoff
===================================================

``make signoff`` ran once, as one command, on a clean checkout of commit
``e2e8238`` with an empty ``build/`` (a link to a cache folder). It rebuilt
the partition and the top from the RTL to GDS and views, ran the sign-off
command on each with ``--record``, and then every project script. The
commit brings in the renewed limits, which plan the top at 65,000 cells of
its own and hold both outlines as goals on ``die_area_um2``, and it removes
the size row, the last one, from the pending list.

.. code-block:: text

   SIGNOFF PASS odm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS athenry_odm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS scan-test odm_port: 16 chains of 332 to 346 flops, 5422 flops, 3 s
   PASS scan-test athenry_odm: 104 chains of 40 to 428 flops, 36876 flops, 7 s
   PASS xprop-test: no control output unknown after the minimum resets
   flat timing: PASS
   clock report: PASS
   PASS power-windows athenry_odm: idle 9.03% of full load
   PASS cell-mix odm_port: SLVT 4.6% of cells (1119 of 24247), at most 28%
   PASS cell-mix athenry_odm: SLVT 1.5% of cells (1215 of 80674), at most 28%
   PASS floorplan-measures odm_port: utilization 52.1%, at most 53.5% (52% and 1.5 tolerance)
   PASS floorplan-measures athenry_odm: 4 partitions, widest channel 10.098 um, at most 12 um
   14 passed, 0 failed

The whole run took 75 minutes 26 seconds on 15 cores, with other work beside
it.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - partition to GDS, views and SPEF
     - 42 s
   * - partition sign-off
     - 7 min 1 s
   * - top through placement, four-state reset check
     - 27 s
   * - top clock tree to GDS, views and SPEF
     - 7 min 51 s
   * - top sign-off
     - 42 min 33 s
   * - scan flush, flat timing and its bad cases, clock report and its bad
       cases, power windows, cell mix, floorplan measures
     - 16 min 52 s

The build is the same as that of runs R7 to R9: the same synthesis, cell
counts and routing (482,669 um of wire at the top), so every figure below
equals R8's and R9's, and ``runs/signoff.csv`` did not change under
``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``odm_port``
     - ``athenry_odm``
     - Limit
   * - setup slack, worst mode and corner
     - +8.6 ps (SS)
     - +114.4 ps (SS)
     - 0
   * - hold slack, worst
     - +9.5 ps (FF)
     - +6.9 ps (FF)
     - 0
   * - static IR drop
     - 0.086%
     - 1.00%
     - 1%, 2%
   * - clock slew, worst
     - 40.6 ps
     - 42.4 ps
     -
   * - logic cells (size check)
     - 20,781
     - 64,335
     - 72,000, 195,000
   * - die area
     - 7,828.5 um2
     - 64,499.0 um2
     - 7,900, 65,200 um2
   * - mutants caught, all and control logic
     - 93.3%, 85.0%
     - 90.0%, 90.0%
     - 85%, 70%
   * - flat timing, worst setup and hold
     - \-
     - +42.6 ps (``core_clk``, SS); +3.6 ps (``rx_clk2``, FF)
     - 0
   * - insertion, gate clock pins, skew across levels
     - \-
     - 343.4 ps; 4.1 to 87.3 ps; 40.6 ps
     - 595, 150, 100 ps

The thinnest margin is flat hold on ``rx_clk2`` at FF, +3.6 ps, from the
line inputs into the top's line monitor. The monitor's registers hang on the
top's free ``rx_clk2`` tree, whose mean arrival at SS (162.0 ps) stood
10.5 ps after the partition's line-side registers (151.5 ps), which set the
domain's mean and so the reference of the line inputs' hold. Run R11 takes
it up at that cause.
