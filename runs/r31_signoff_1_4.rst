Run R31: make signoff of release 1.4
====================================

``make signoff`` ran as one command on a clean checkout of commit
``20ab775`` with an empty ``build/``, in 125 minutes (7,481 s): the
partition's two sign-off runs beside the top's layout, then the top's two
runs side by side, then the project scripts. Beside its layout stages and
the partition's pair ran the end of a development build of the same flow
(the top's ECO stage to its views), that build's power windows and power
split, each session under 3 GB, and a CI trial on another clone
(``.ci/run`` on commit ``20ab775``, 23 passed, 0 failed). Nothing heavy ran
beside the top's sign-off pair. The picture of the routed top was drawn
from the development build, whose final DEF is byte for byte the same as
this run's. No process was ended.

Every configuration passed, and every project check:

.. code-block:: text

   SIGNOFF PASS odm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS odm_port_1100: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS athenry_odm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS athenry_odm_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS scan-hops odm_port: 166 buffers on 164 of 5446 hops from flop to flop, 5 on 5 of 62 hops that touch a spare flop; longest chain 369 flops
   PASS scan-hops athenry_odm: 1066 buffers on 941 of 15283 hops from flop to flop, 74 on 67 of 199 hops that touch a spare flop; longest chain 482 flops
   flat timing: PASS
   clock report: PASS
   PASS cell-mix odm_port: SLVT 5.2% of cells (1133 of 21867), at most 28%
   PASS cell-mix athenry_odm: SLVT 4.5% of cells (2898 of 63771), at most 28%
   PASS floorplan-measures odm_port: utilization 51.1%, at most 53.5% (52% and 1.5 tolerance)
   PASS floorplan-measures athenry_odm: 4 partitions, widest channel 9.936 um, at most 12 um
   PASS spare-check odm_port: 16 clusters, 205 spare cells (1.39% of logic cells), nearest gates within 21.9 um and flops within 21.1 um
   PASS spare-check athenry_odm: 52 clusters, 671 spare cells (1.67% of logic cells), nearest gates within 22.4 um and flops within 21.6 um
   PASS power-windows athenry_odm at 1000 MHz: idle 7.02% of full load
   PASS power-windows athenry_odm at 1100 MHz: idle 7.20% of full load
   16 passed, 0 failed

The top's ``sdc`` check, which failed in run R30, passed 25 of 25 items in
both configurations. ``runs/signoff.csv`` was renewed by ``--record`` for
all four configurations. The partition's final DEF is the same as run
R30's.

Changes since run R30
---------------------

Three commits change the layout: the client budgets of the top count from
either side of their reference register (``7662482``, the sdc failure of
run R30), the top's ECO stage evens out its routed clock trees on extracted
wires before its repair (``46de441``, the skew goal), and the same stage
returns cells with spare setup slack to RVT (``20ab775``, full-load power).

Full-load power
---------------

In run R30 full load rose over R25's by 1.02 mW at 1.0 GHz. Split by level
and kind of cell, 0.72 mW of it was the top's logic and registers, whose
internal power rose with the top's LVT and SLVT cells (6,061 and 2,450 in
R25, 11,382 and 8,627 in R30), and 0.43 mW the partitions, mostly their
``rx_clk`` trees (120 cells each against 108 in R25 and 131 in R22). The
top's threshold mix is set at placement: the first setup repair, which may
only swap thresholds, faced a worst slack of -179 ps and swapped 20,636
cells, and the later repairs, which size for slack and area together, ended
above their targets without taking any back. In R25 the same step left
-32.6 ps and the sizing step that followed took 1,295 cells down.

The top's ECO stage now swaps every timed, placed cell that drives no clock
and has more setup slack than its 50 ps margin and a 10 ps guard to its RVT
twin, which has the same footprint, so that no wire moves. A swapped cell
goes back if a net that it drives would exceed the placement stage's 90 ps
edge limit, or if it touches a path under the margin (a cell of the path, a
load of one of its nets or a register on its capture clock net). The stage
stops if the worst setup slack ends more than 1 ps under the margin or its
value before, since a swapped register also loads its clock net. The repair
that follows keeps the margin as before.

.. code-block:: text

   threshold recovery: margin 50.0 ps, guard 10.0 ps, edge limit 90.0 ps
     cells tried 17237, back for slew 1185, back for setup 1382 in 5 rounds, kept at RVT 14670
     not tried: slack within margin and guard      1709
     not tried: clock cell                          950
     from L      8935
     from SL     5735
     endpoints under the margin 2 before, 2 after; worst setup slack 44.9 ps before, 44.4 ps after

Two forms of the script were tried first on a development build: the
repair command's own power recovery changed no
cell on the routed top, and the first form of this script, without the
load and capture-clock rules, read 80.72 and 85.65 mW. Tried on the
partition's routed database with a 20 ps margin, the guard stopped the
script at -17.8 ps after the swaps against +13.6 ps before, on an output
port path without a swapped cell, whose cause was not found; with 30 ps it
stopped at 13.3 against 13.6 ps. The partition keeps its thresholds.

Goals of release 1.4
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R22 (release 1.2)
     - R25 (release 1.3)
     - R30
     - R31
     - Goal
   * - spare pins on each partition
     - none
     - none
     - 4 in, 4 out
     - 4 in, 4 out
     - 8
   * - partition ``core_clk`` pins at SS, sign-off parasitics
     - 185.8 to 196.6 ps (10.9)
     - 171.3 to 202.7 ps (31.4)
     - 233.7 to 245.7 ps (12.0)
     - 247.9 to 263.2 ps (15.3)
     - within 9 ps at the tree stage (R31: 6.8)
   * - the top's own ``core_clk`` sinks
     - 334.1 to 375.8 ps (41.7)
     - 320.4 to 360.4 ps (40.0)
     - 334.3 to 388.8 ps (54.5)
     - 368.7 to 405.7 ps (37.0)
     - \-
   * - skew across the levels
     - 46.8 ps
     - 72.4 ps
     - 64.0 ps
     - 46.9 ps
     - at most 50 ps
   * - idle, 1.0 GHz
     - 5.70 mW, 7.06%
     - 5.98 mW, 7.40%
     - 5.89 mW, 7.19%
     - 5.67 mW, 7.02%
     - at most 7.25%
   * - idle, 1.1 GHz
     - 6.21 mW, 7.25%
     - 6.52 mW, 7.60%
     - 6.40 mW, 7.37%
     - 6.17 mW, 7.20%
     - at most 7.45%
   * - full load, 1.0 and 1.1 GHz
     - 80.71, 85.63 mW
     - 80.87, 85.82 mW
     - 81.88, 86.90 mW
     - 80.75, 85.69 mW
     - not above R25's
   * - full load by level, partitions and top, 1.0 GHz
     - 48.23, 32.49 mW
     - 47.85, 33.02 mW
     - 48.28, 33.60 mW
     - 48.28, 32.48 mW
     - \-
   * - full load by level, partitions and top, 1.1 GHz
     - 50.67, 34.96 mW
     - 50.30, 35.53 mW
     - \-
     - 50.74, 34.94 mW
     - \-
   * - idle by level, partitions and top, 1.0 GHz
     - 0.163, 5.538 mW
     - 0.155, 5.829 mW
     - \-
     - 0.142, 5.524 mW
     - \-
   * - running ``core_clk`` tree at the tree stage (TT, 1.0 GHz)
     - 178 buffers, 114/18/26/20 of x4/x8/x12/x16f, 1.821 mW
     - 149 buffers, 27/51/21/50, 2.039 mW
     - 147 buffers, 87/19/11/30, 1.806 mW
     - as R30 (the same tree stage)
     - \-
   * - scan hop buffers, partition and top
     - 179, 2,647
     - 169, 3,825 (559 on spare hops)
     - 166, 1,272 (5 and 71 on spare hops)
     - 166, 1,066 (5 and 74 on spare hops)
     - at most 179 and 2,647
   * - longest chain, partition and top
     - \-
     - 370, 455
     - 369, 482
     - 369, 482
     - at most 500
   * - ECO edge buffers, top
     - 1,319
     - 1,540
     - 15 (mean 59.0 ps, worst slack through one +197.0 ps)
     - 17 (mean 59.6 ps, worst slack through one +51.9 ps)
     - at most 308
   * - ECO cells added and resized, top
     - 2,179 and 807
     - 2,274 and 1,072
     - 934 and 326
     - 764 and 365, and 14,661 returned to RVT
     - \-
   * - setup at SS, partition, top at 1.0 and 1.1 GHz
     - +24.8, +131.8, +58.9 ps
     - +25.1, +146.0, +65.1 ps
     - +23.5, +170.1, +79.1 ps
     - +23.5, +134.0, +56.5 ps
     - 0
   * - flat setup at SS, 1.0 and 1.1 GHz
     - +125.2, +34.2 ps
     - +128.9, +37.9 ps
     - +122.9, +31.9 ps
     - +110.0, +19.0 ps
     - 0
   * - gate enables at SS, 1.1 GHz, flat: inferred, regional
     - +123.4, +358.8 ps
     - +134.5, +392.9 ps
     - \-
     - +70.1, +357.3 ps
     - 0
   * - hold at FF, partition, top, flat
     - +9.6, +10.2, +9.4 ps
     - +8.0, +10.4, +8.3 ps
     - +8.1, +10.1, +8.1 ps
     - +8.1, +10.6, +8.1 ps
     - 0
   * - insertion, greatest ``core_clk``
     - 375.8 ps
     - 360.4 ps
     - 398.3 ps
     - 411.2 ps
     - 595 ps
   * - regional gate clock pins
     - 3.9 to 100.7 ps
     - 4.0 to 89.3 ps
     - \-
     - 3.9 to 120.7 ps
     - 150 ps
   * - IR drop, partition and top (1.0 GHz)
     - 0.104%, 1.007%
     - 0.097%, 1.008%
     - 0.088%, 1.010%
     - 0.088%, 1.008%
     - 1% and 2%
   * - SLVT, partition and top
     - 6.7%, 4.8%
     - 5.5%, 3.7%
     - 5.2%, 13.5%
     - 5.2%, 4.5%
     - at most 28%
   * - placed cells, partition and top
     - 21,855, 61,739
     - 21,894, 65,569
     - 21,867, 64,129
     - 21,867, 63,771
     - \-
   * - spare cells, partition and top
     - none
     - 192, 655
     - 205, 671
     - 205, 671
     - \-
   * - partition utilization
     - 50.9%
     - 50.9%
     - 51.1%
     - 51.1%
     - at most 52%

The R22, R25 and R30 figures are from their records and reports, the power
by level from ``make power-split`` on each build (R30's on its full window
at 1.0 GHz only), the running tree from ``make running-tree``, and the
partition pins from ``make partition-clock-paths``.

Every goal of the release is met, and none ends worse than in R25. Skew
across the levels came to 46.9 ps (goal 50 ps), since the ECO stage's
evening of the routed trees brought the top's own sinks within 37.0 ps,
while the partition pins ended 15.3 ps apart on sign-off's parasitics
(6.8 ps at the tree stage). Idle met its goal at both grades, and full load
came 0.12 and 0.13 mW under R25's. That margin is small: the partitions
draw 0.43 mW more than in R25 at 1.0 GHz (their ``rx_clk`` trees and the
eight spare pin flops), and the top 0.54 mW less. Scan hops and edge
buffers met their goals with a wide margin.

The threshold recovery spends the top's spare slack. Setup at SS fell from
+170.1 to +134.0 ps at 1.0 GHz and from +79.1 to +56.5 ps at 1.1 GHz, flat
setup at 1.1 GHz from +31.9 to +19.0 ps, and the inferred gates' enables
from +134.5 to +70.1 ps at 1.1 GHz. The ECO stage's 50 ps margin stays: it
ended at +50.6 ps on the database at 1.1 GHz, and flat timing read +19.0
ps, 31.6 ps less, which is the gap that the margin is kept for. The path
of the flat figure was not traced in this run.

Open points
-----------

- Insertion rose to 411.2 ps (R25 360.4 ps) with the balance buffers in
  front of the partition pins and the evening of the routed trees, within
  the 595 ps budget.
- The threshold recovery was not tried on the partition, whose worst setup
  slack stands under any useful margin (+13.6 ps in the flow) and whose
  trial stopped on a path without a swapped cell, for a cause not found.
- Power, IR drop and timing figures rest on the SRAM's abstract and typical
  model and are estimates.

.. image:: athenry_odm_routed.png
   :alt: Routed top of run R31 with its four partitions
