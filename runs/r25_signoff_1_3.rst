Run R25: make signoff of release 1.3
====================================

``make signoff`` ran as one command on a clean checkout of commit
``433a407`` with an empty ``build/``. Against release 1.2 the changes are
the spare cells of both levels, made in the scan stage (E1), the top's pins
placed from release 1.2's list, and the spare check among the project's
steps. The spare pins are left out (run R24). All four sign-off runs passed,
and every project check passed at both grades.

.. code-block:: text

   SIGNOFF PASS odm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS odm_port_1100: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS athenry_odm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS athenry_odm_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS feed-points: signoff/athenry_odm.feed_points.toml is that of the placed top
   PASS xprop-test: no control output unknown after the minimum resets
   PASS scan-hops odm_port: 169 buffers on 165 of 5438 hops from flop to flop
   PASS scan-test odm_port: 16 chains of 324 to 370 flops, 5454 flops, 4 s
   PASS scan-hops athenry_odm: 3825 buffers on 1468 of 15283 hops from flop to flop
   PASS scan-test athenry_odm: 104 chains of 41 to 455 flops, 37139 flops, 8 s
   func ss at 1000 MHz: PASS      (and func ff, shift ss, shift ff at 1000 MHz: PASS)
   func ss at 1100 MHz: PASS      (and func ff, shift ss, shift ff at 1100 MHz: PASS)
   flat timing: PASS
   flat-timing-bad: all three bad inputs failed as expected
   clock report: PASS
   clock-report-bad: all three bad inputs failed as expected
   PASS cell-mix odm_port: SLVT 5.5% of cells (1203 of 21894), at most 28%
   PASS cell-mix athenry_odm: SLVT 3.7% of cells (2450 of 65569), at most 28%
   PASS floorplan-measures odm_port: utilization 50.9%, at most 53.5% (52% and 1.5 tolerance)
   PASS floorplan-measures athenry_odm: 4 partitions, widest channel 9.936 um, at most 12 um
   PASS spare-check odm_port: 16 clusters, 192 spare cells (1.29% of logic cells), nearest gates within 21.7 um and flops within 21.1 um
   PASS spare-check athenry_odm: 52 clusters, 655 spare cells (1.63% of logic cells), nearest gates within 22.3 um and flops within 21.8 um
   PASS power-windows athenry_odm at 1000 MHz: idle 7.40% of full load
   PASS power-windows athenry_odm at 1100 MHz: idle 7.60% of full load
   16 passed, 0 failed

The run took 155 minutes: the partition 64 s to its views and 33 min for
its two sign-off runs beside the top's layout, the top 53 s to placement
and 22 min 36 s from the tree to its views, the top's two sign-off runs
99 min 49 s side by side, and the project scripts 21 min. Nothing else ran
beside the top's sign-off pair. Beside the partition's pair and the top's
layout ran the last steps of a CI trial started before R25 and the
partition's CI flow (``make ci-flow``) on another clone, and in the last
three minutes of the power windows ``make path-classes`` started on this
build. Each was given the first claim to be ended, and no process was
ended. The sign-off runs wrote ``runs/signoff.csv`` anew for all four
configurations.

An earlier start of the same flow at commit ``09da98d`` was stopped 21
minutes in, during the top's tree, when the CI trial beside it failed its
constraint check on the partition's constraints for the spare pins, which
matched nothing once the pins were left out. Commit ``433a407`` removed
them, and R25 started again from an empty ``build/``.

Spares
------

The spare check on the routed databases:

.. code-block:: text

   spare check of odm_port on build/odm_port/final.def
   region  clusters  inverter  nand  nor  aoi  oai  xor  buffer  flop  tiehi  tielo
   core    16 of 16  32        16    16   16   16   16   16      32    16     16
   branch    spare flops  in chains
   core_clk  20           20
   rx_clk    12           12
   distance from 21702 logic cells of the core to the nearest spare
   nearest           worst um  cells over
   inverter          21.3      0
   nand              21.3      0
   nor               21.6      0
   aoi               21.6      0
   oai               21.5      0
   xor               21.6      0
   buffer            21.7      0
   flop on core_clk  21.1      0
   flop on rx_clk    21.1      0

   spare check of athenry_odm on build/athenry_odm/final.def
   region  clusters  inverter  nand  nor  aoi  oai  xor  buffer  flop  tiehi  tielo
   band    48 of 48  96        48    48   48   48   48   48      127   48     48
   strip   4 of 4    8         4     4    4    4    4    4       8     4      4
   branch    spare flops  in chains
   buffer0   16           16
   buffer1   18           18
   buffer2   18           18
   buffer3   15           15
   core_clk  52           52
   reg_clk   12           12
   rx_clk0   1            1      (and rx_clk1 to rx_clk3 alike)
   distance from 63294 logic cells of the band to the nearest spare
   nearest           worst um  cells over
   inverter          21.5      0
   nand              22.2      0
   nor               22.3      0
   aoi               22.3      0
   oai               22.1      0
   xor               22.3      0
   buffer            22.2      0
   flop on buffer0   21.7      0
   flop on core_clk  21.5      0
   flop on reg_clk   21.5      0
   flop on buffer1   21.7      0
   flop on buffer2   21.8      0
   flop on buffer3   21.5      0

Every spare gate input is on its own cluster's tie nets, every gate output
is open, and every spare flop is clocked from its branch, enabled by
``scan_en`` and in a chain that runs from ``scan_in`` to ``scan_out``, whose
flush passed. The share is of the logic cells without buffers, inverters
and ties (14,836 in the partition, 40,208 at the top); against the sign-off
command's logic cells, 18,562 and 49,459, it is 1.03% and 1.32%.

The partition's utilization stayed at 50.9%. Its 192 spare cells, 25.4 um2,
came with fewer repair cells, and the placed partition holds 39 cells more
than in R22 (21,894), its cell area 2.9 um2 more. The plan had expected
0.4 to 0.7 points. At the top the placed cells rose by 3,830 to 65,569:
655 spares, 1,178 more buffers on scan hops (3,825 against 2,647), 95 more
ECO cells, and the rest in repair and hold buffers, which were not counted
apart.

Clocks and scan
---------------

The spare flops are sinks like any other, and the clock report passed with
them. Insertion at SS reaches 360.4 ps (R22: 375.8 ps). Skew across the two
levels rose from 46.8 to 72.4 ps, within its 100 ps: partition 0's core
side arrives 26 ps before the other three's (least 288.0 ps against 314.5
to 318.7 ps), while its ``port0`` gate's clock pin is the latest of the
four, 89.1 ps. The top's free ``core_clk`` registers behind inferred gates
arrive 18.0 ps later on average than those on the region's tree alone
(R22: at most 4.1 ps in any region). Neither was traced further.

The spare flops join the chains by location, and each cluster's flops sit
on two to four branches, so many of their hops cross between subtrees. The
top's scan hops took 3,825 buffers, 1,178 more than in R22, and the
partition's 169, 10 fewer.

Timing by path class
--------------------

``make path-classes`` ran on this build at both grades after the run (each
level alone and flat, sign-off's parasitics). The worst setup slack at SS
of each class within 150 ps, beside the cost of one spare gate from
``make spare-cost`` (run R24), is in the integration notes. At 1.1 GHz:
accumulator +36.6 ps (flat +37.9 ps), compaction network +41.2 ps, register
map +64.5 ps (flat +64.7 ps), SRAM read to block lock +64.5 ps,
``cli_readyN`` +74.2 ps (flat +81.7 ps), partition outputs +10.8 ps in the
layout tool. At 1.0 GHz only the accumulator (+127.6 ps), the compaction
network (+132.2 ps), the ``conf_`` inputs (+139.2 ps) and the partition
outputs (+10.8 ps) lie within 150 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R22, 1.0 GHz
     - R22, 1.1 GHz
     - R25, 1.0 GHz
     - R25, 1.1 GHz
   * - spare cells, partition and top
     - none
     - none
     - 192 and 655
     - as at 1.0 GHz
   * - spare flops by branch, partition
     - \-
     - \-
     - 20 ``core_clk``, 12 ``rx_clk``
     - as at 1.0 GHz
   * - spare flops by branch, top
     - \-
     - \-
     - 52 ``core_clk``, 67 ``bufferN``, 12 ``reg_clk``, 4 ``rx_clkN``
     - as at 1.0 GHz
   * - worst reach to a spare gate and flop, partition and band
     - \-
     - \-
     - 21.7 and 21.1 um, 22.3 and 21.8 um
     - as at 1.0 GHz
   * - setup at SS, partition, top, flat
     - +24.8, +131.8, +125.2 ps
     - +24.8, +58.9, +34.2 ps
     - +25.1, +146.0, +128.9 ps
     - +25.1, +65.1, +37.9 ps
   * - hold at FF, partition, top, flat
     - +9.6, +10.2, +9.4 ps
     - as at 1.0 GHz
     - +8.0, +10.4, +8.3 ps
     - as at 1.0 GHz
   * - accumulator, compaction network (partition)
     - +134.3, +129.3 ps
     - +43.3, +38.3 ps
     - +127.6, +132.2 ps
     - +36.6, +41.2 ps
   * - register map, SRAM read to block lock (top)
     - +125.2 ps (flat), over +150 ps
     - +34.2 ps (flat), +62.8 ps
     - over +150 ps, over +150 ps
     - +64.5 ps (flat +64.7), +64.5 ps
   * - ``cli_readyN`` (top)
     - over +150 ps
     - +89.7 ps
     - over +150 ps
     - +74.2 ps
   * - inferred gate enables, setup SS and hold FF (flat)
     - +214.4, +17.1 ps
     - +123.4, +17.1 ps
     - +225.5, +18.3 ps
     - +134.5, +18.3 ps
   * - regional gate enables, setup SS and hold FF (flat)
     - +449.8, +111.6 ps
     - +358.8, +111.6 ps
     - +483.9, +114.0 ps
     - +392.9, +114.0 ps
   * - logic cells, partition and top
     - 18,562 and 49,263
     - as at 1.0 GHz
     - 18,562 and 49,459
     - as at 1.0 GHz
   * - placed cells, partition and top
     - 21,855 and 61,739
     - as at 1.0 GHz
     - 21,894 and 65,569
     - as at 1.0 GHz
   * - SLVT share, partition and top
     - 6.7% and 4.8%
     - as at 1.0 GHz
     - 5.5% and 3.7%
     - as at 1.0 GHz
   * - partition utilization, widest channel
     - 50.9%, 9.936 um
     - as at 1.0 GHz
     - 50.9%, 9.936 um
     - as at 1.0 GHz
   * - insertion, worst at SS
     - 375.8 ps
     - as at 1.0 GHz
     - 360.4 ps
     - as at 1.0 GHz
   * - regional gate clock pins
     - 3.9 to 100.7 ps
     - as at 1.0 GHz
     - 4.0 to 89.3 ps
     - as at 1.0 GHz
   * - skew in partition domains, across levels
     - 26.3 and 20.2 ps, 46.8 ps
     - as at 1.0 GHz
     - 33.8 and 19.9 ps, 72.4 ps
     - as at 1.0 GHz
   * - IR drop, partition and top
     - 0.104% and 1.007%
     - 0.113% and 1.058%
     - 0.097% and 1.008%
     - 0.105% and 1.058%
   * - scan chains, top and partition
     - 40 to 455, 327 to 362 flops
     - as at 1.0 GHz
     - 41 to 455, 324 to 370 flops
     - as at 1.0 GHz
   * - scan hop buffers, partition and top
     - 179 and 2,647
     - as at 1.0 GHz
     - 169 and 3,825
     - as at 1.0 GHz
   * - ECO cells added and resized, partition
     - 235 and 153
     - as at 1.0 GHz
     - 0 and 0
     - as at 1.0 GHz
   * - ECO cells added and resized, top
     - 2,179 and 807 (1,319 edge buffers)
     - as at 1.0 GHz
     - 2,274 and 1,072 (1,540 edge buffers)
     - as at 1.0 GHz
   * - full-load and idle power, TT (estimates)
     - 80.71 and 5.70 mW, 7.06%
     - 85.63 and 6.21 mW, 7.25%
     - 80.87 and 5.98 mW, 7.40%
     - 85.82 and 6.52 mW, 7.60%
   * - mutants caught, partition and top
     - 28 and 27 of 30
     - 28 and 27 of 30
     - 28 and 27 of 30
     - 28 and 27 of 30

The partition's routed database already met its margins, so its ECO stage
changed nothing. The top's ECO stage put in 1,540 edge buffers, 56.0 ps
each on average and 84.5 ps at most, none on a path with less than 54.5 ps
of setup in its own timing. The top's worst path at 1.1 GHz in sign-off is
now ``u_registers.port_select[2] -> port_read[2][28]`` (+65.1 ps), and at
1.0 GHz a functional-mode scan input (+146.0 ps). The partition's worst
setup is its ``rx_reset`` input (+25.1 ps), and its worst hold a line input
at FF (+8.0 ps, margin 8 ps in the flow). The idle share rose by 0.34 and
0.35 points, more than the plan's 0.1 point for the free spare flops; its
cause was not traced. R22's register-map figures are flat, R25's are the
top alone where the text says so; ``path-classes`` at 1.0 GHz lists only
classes within 150 ps.

Hand-off sets and the floorplan stamp
-------------------------------------

After the run, ``make LEVEL=odm_port handoff`` and
``make LEVEL=athenry_odm handoff`` built both levels' sets on this build,
with the constraints of both grades, each timed alone in a second session
as the project's constraints time it. The partition's target ran no stage.
The top's ran its floorplan stage once more, although ``make top`` had
taken the partition's settings out of its environment: ``make signoff``
runs every step inside the partition's make, so ``make LEVEL=athenry_odm
feed-points-check`` in the run had already stamped the floorplan with the
partition's ``CORE_UTILIZATION``, ``PLACE_GROWTH`` and
``CORE_ASPECT_RATIO``, and ran it again, and the hand-off, made alone,
found them empty. The floorplan's output was the same each time, so no
later stage ran. Commit ``7b41b02`` sets the four settings empty in the
top's configuration. On this build, in a checkout of that commit,
``make top`` from the partition's make and
``make LEVEL=athenry_odm feed-points-check`` alone then ran no layout stage;
only the feed points' report, whose rule goes by dates, was written again
from the unchanged placed top.

``signoff run --release`` passed on this build in both of the partition's
configurations and in the top's at 1.0 GHz (run R26). The top's at 1.1 GHz
was not run in this session.
