Run R38: make signoff of release 1.5 on the abstract's outline
==============================================================

``make signoff`` ran on the clone of runs R36 and R37 at commit
``4cec3bb``, on the copy of run R34's build that they had used. Make found the partition's stages and the top's synthesis,
floorplan and placement up to date (R37 had placed the top at commit
``526d180``, and no placement input changed after it) and redid the top
from its tree stage on. The partition's database is therefore R34's, and
its sign-off pair ran again on it. The top's two sign-off runs went one
after the other on 14 cores each (commit ``9ce8f9d``).

Fifteen of its sixteen steps passed. The top's sign-off at 1.1 GHz failed
on one item alone, a gate-level test of the final netlist that ran past the
command's 20 minutes:

.. code-block:: text

   SIGNOFF PASS odm_port: 27 passed
   SIGNOFF PASS odm_port_1100: 27 passed
   SIGNOFF PASS athenry_odm: 29 passed
   SIGNOFF FAIL athenry_odm_1100: 28 passed
   fail final/test=alignment ... no verdict after 20 minutes
   15 passed, 1 failed

Beside that run a release run of the top (``signoff run --release`` on
seven cores) and a CI trial were started on the same machine, so its 14
cores were shared by about 25 threads, and the simulation ran slow. The
same test passed on the same netlist at 1.0 GHz, and at 1.1 GHz in run R35
on the same RTL. The release run was ended by its own process id after 70
minutes, unfinished. The other figures of the 1.1 GHz run were met: setup
at SS +54.2 ps, hold at FF +11.8 ps, IR drop 1.061% (estimate).

This run's build was lost with the machine before its failed item ran
again and before the hand-off sets were built, so run R39 is a
``make signoff`` of the same flow from a clean checkout.

The top's floorplan
-------------------

The die is the abstract's, 391.500 x 155.250 um, and every pin stands on
its edge, as the floorplan now checks:

.. code-block:: text

   abstract die 391.500 x 155.250 um; the sizing rule alone gives 155.520 um high
   top cells 9186 um2 scan-mapped (flops 5541), 10367 um2 with hold buffers and tree, band rows 18839 um2, 55.03% used (sizing rule 55%)
   pins: 1376 from flow/athenry_odm/pins_release_1_2.txt

The band holds 0.03 points more than the rule that sizes a new outline.
Placement, routing and the ECO stage met it without trouble: the top was
placed in 63,334 cells at +29.2 ps, routed with no violation left by the
detailed router, and closed at +52.9 ps by the ECO stage on its own
parasitics.

The top's layout
----------------

.. code-block:: text

   round 2: u_port0 238.7, u_port1 245.6, u_port2 238.0, u_port3 237.5, spread 8.1 ps
   cells 65470 after the tree stage
   route: core_clk setup +80.6 ps, 68,081 cells, no violation left by the detailed router
   eco: added 748, resized 6,605 (6,544 to RVT), 0 edge buffers; core_clk setup +52.9 ps

The ECO stage's evening of the routed trees read 89.5 ps across its
sinks after its round and took the round back, so the partition pins kept
the tree stage's balance. The ECO stage ends with 68,829 cells in the
flow's count, which takes in 6,457 taps and the 12 macros and partitions:
62,360 logic, buffer and spare cells, 2.0% of them SLVT.

Figures against R34
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R34
     - R38
     - Limit or goal
   * - ``core_clk`` setup at SS: top at 1.0 and 1.1 GHz, flat at 1.0 and 1.1 GHz
     - +144.2, +53.2 (R35), +119.9, +28.9 ps
     - +145.2, +54.2, +119.9, +28.9 ps
     - 0
   * - hold at FF: top, flat ``core_clk``, flat ``rx_clk``
     - +5.1, +8.7, +11.7 ps
     - +11.8, +9.4, +8.9 ps
     - 0
   * - insertion, worst; regional gate clock pins
     - 405.6 ps; 4.0 to 103.3 ps
     - 369.9 ps; 3.9 to 74.5 ps
     - 595 ps; 150 ps
   * - ``core_clk`` skew across the levels
     - 88.1 ps
     - 64.0 ps
     - 100 ps; goal 50 ps (missed)
   * - full load, 1.0 and 1.1 GHz (TT, estimate)
     - 82.95, 88.14 mW
     - 82.92, 88.11 mW
     - goal not above R25's 80.87, 85.82 mW (missed)
   * - idle, 1.0 and 1.1 GHz (estimate)
     - 7.42%, 7.61%
     - 7.22%, 7.40%
     - 15%; goals 7.25% and 7.45% (met)
   * - scan hop buffers, top (80 on spare hops in R38)
     - 970
     - 1,140
     - goal 2,647
   * - top cells at the end, taps and blocks left out; SLVT share
     - 62,032; 2.2%
     - 62,360; 2.0%
     - 28%

In the clock report the top's own ``core_clk`` sinks arrive at 305.9 to
343.9 ps, ``u_port0`` and ``u_port1`` at 345.5 to 369.9 ps and ``u_port2``
and ``u_port3`` at 328.1 to 355.4 ps. The two pins that the tree stage
buffered arrive about 15 ps after the other two once routed, which the
tree stage's 8.1 ps did not foresee, and that spread and the top's early
registers make the 64.0 ps. The full load at 1.0 GHz splits into about
48.5 mW in the partitions and, at the top, 15.22 mW of registers, 6.19 mW
of ``core_clk`` tree and 12.56 mW of other logic; its rise over R31 was not
traced further.

