Run R12: make signoff with the ECO stage, release 1.0
=====================================================

``make signoff`` ran once more, as one command, on a clean checkout of
commit ``f2f5cd8`` with an empty ``build/``. The flow now has the ECO stage
of run R11 and the free ``rx_clk`` trees aimed at the partition's least
line-side insertion. The verdicts are those of R10: SIGNOFF PASS at both
levels and every project script passing.

.. code-block:: text

   SIGNOFF PASS odm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS athenry_odm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS scan-test odm_port: 16 chains of 332 to 346 flops, 5422 flops, 3 s
   PASS scan-test athenry_odm: 104 chains of 40 to 428 flops, 36876 flops, 7 s
   PASS xprop-test: no control output unknown after the minimum resets
   flat timing: PASS
   clock report: PASS
   PASS power-windows athenry_odm: idle 9.06% of full load
   PASS cell-mix odm_port: SLVT 4.7% of cells (1135 of 24239), at most 28%
   PASS cell-mix athenry_odm: SLVT 1.6% of cells (1276 of 80980), at most 28%
   PASS floorplan-measures odm_port: utilization 52.1%, at most 53.5% (52% and 1.5 tolerance)
   PASS floorplan-measures athenry_odm: 4 partitions, widest channel 10.098 um, at most 12 um
   14 passed, 0 failed

The run took 76 minutes 22 seconds: the partition 42 s to its views and
9 min 23 s of sign-off, the top 24 s to placement, 9 min 51 s from the tree
to its views and 38 min 7 s of sign-off, and the project scripts 18 min
17 s. The sign-off runs wrote ``runs/signoff.csv`` anew, since the top's
setup slack moved.

The ECO stage changed these cells and nets:

.. code-block:: text

   odm_port     cells added 205, resized 161, removed 0; nets rerouted 581 of 24923
   athenry_odm  cells added 2489, resized 1340, removed 0; nets rerouted 7723 of 84028

.. list-table::
   :header-rows: 1

   * - Figure
     - R10 ``odm_port``
     - R12 ``odm_port``
     - R10 ``athenry_odm``
     - R12 ``athenry_odm``
   * - setup slack, worst, SS
     - +8.6 ps
     - +9.3 ps
     - +114.4 ps
     - +11.5 ps
   * - hold slack, worst, FF
     - +9.5 ps
     - +9.7 ps
     - +6.9 ps
     - +7.4 ps
   * - static IR drop
     - 0.086%
     - 0.086%
     - 1.00%
     - 1.00%
   * - clock slew, worst
     - 40.6 ps
     - 40.6 ps
     - 42.4 ps
     - 43.1 ps
   * - placed cells
     - 24,247
     - 24,239
     - 80,674
     - 80,980
   * - coverage, lines and branches
     - 98.6%, 99.1%
     - 98.6%, 99.1%
     - 98.8%, 98.4%
     - 98.8%, 98.4%
   * - mutants caught, all and control logic
     - 93.3%, 85.0%
     - 93.3%, 85.0%
     - 90.0%, 90.0%
     - 90.0%, 90.0%
   * - flat timing, worst setup (SS) and hold (FF)
     - \-
     - \-
     - +42.6 ps, +3.6 ps (``rx_clk2``)
     - +14.6 ps, +6.5 ps (``core_clk``)
   * - insertion; gate clock pins; skew across levels
     - \-
     - \-
     - 343.4 ps; 4.1 to 87.3 ps; 40.6 ps
     - 341.7 ps; 3.9 to 91.0 ps; 38.4 ps
   * - idle and full-load power (TT), idle share
     - \-
     - \-
     - 8.99 mW, 99.51 mW, 9.03%
     - 8.94 mW, 98.64 mW, 9.06%

Flat hold, the margin that R10 left thinnest, is now +6.5 ps on
``core_clk`` and +6.6 ps on ``rx_clk2`` at FF. The top's setup margin fell
from +114.4 to +11.5 ps. The worst path runs from ``cli_ready0`` to the
client output of port 0 (``u_path0.u_client_out.fill[3]``) through three
hold buffers that the ECO stage put in and two slew buffers of the
placement repair. The input budget counts from the late arrival at the
reference pin (334.4 ps, a register of port 2's region), while the capture
register's clock is taken early (281.8 ps). The two share only the root of
the tree, so the 5% derates on about 330 ps of insertion stand against the
path on both sides, in setup as here and in hold, where they call for the
buffers that setup then pays for.

Run R13 is the release run on the same build: ``signoff run --release`` on
both levels, then ``make LEVEL=odm_port handoff`` and ``make
LEVEL=athenry_odm handoff``.
