Run R20: make signoff of the 1.1 GHz grade, both grades judged
==============================================================

``make signoff`` ran as one command on a clean checkout of commit
``f009b98`` with an empty ``build/``, after run R19 had stopped on the
synchronizer at the end of scan chain 35. It built both levels for 0.909 ns
and judged the one layout in all four configurations, each level's two
grades side by side on seven cores each (the partition's on four each,
beside the top's layout). All four sign-off runs passed, and every project
check passed but flat timing at 1.1 GHz.

.. code-block:: text

   SIGNOFF PASS odm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS odm_port_1100: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS athenry_odm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS athenry_odm_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS feed-points: signoff/athenry_odm.feed_points.toml is that of the placed top
   PASS xprop-test: no control output unknown after the minimum resets
   PASS scan-hops odm_port: 179 buffers on 177 of 5406 hops from flop to flop
   PASS scan-test odm_port: 16 chains of 327 to 362 flops, 5422 flops, 3 s
   PASS scan-hops athenry_odm: 2647 buffers on 1337 of 15148 hops from flop to flop
   PASS scan-test athenry_odm: 104 chains of 40 to 455 flops, 36876 flops, 7 s
   func ss at 1000 MHz: PASS      (and func ff, shift ss, shift ff at 1000 MHz: PASS)
   FAIL core_clk setup: 6 endpoints, WNS -16.2 ps
   func ss at 1100 MHz: FAIL      (func ff, shift ss, shift ff at 1100 MHz: PASS)
   flat-timing-bad: all three bad inputs failed as expected
   clock report: PASS
   clock-report-bad: all three bad inputs failed as expected
   PASS cell-mix odm_port: SLVT 6.7% of cells (1469 of 21855), at most 28%
   PASS cell-mix athenry_odm: SLVT 4.8% of cells (2975 of 61742), at most 28%
   PASS floorplan-measures odm_port: utilization 50.9%, at most 53.5% (52% and 1.5 tolerance)
   PASS floorplan-measures athenry_odm: 4 partitions, widest channel 9.936 um, at most 12 um
   PASS power-windows athenry_odm at 1000 MHz: idle 7.06% of full load
   PASS power-windows athenry_odm at 1100 MHz: idle 7.25% of full load
   14 passed, 1 failed

The run took about 137 minutes: the partition 66 s to its views and
31 min 34 s for its two sign-off runs, the top 64 s to placement and
26 min 34 s from the tree to its views beside them, the top's two sign-off
runs 80 min 52 s side by side, and the project scripts 24 min. While both
top runs were loaded the machine's free memory fell to 2.3 GB, so the
grade's run was held for three minutes until the other had freed some. The
sign-off runs wrote ``runs/signoff.csv`` anew for all four configurations.

Flat timing at 1.1 GHz
----------------------

The six failing endpoints are register-map paths of the top, from
``u_registers.g_port[3].info_tributary[1]`` through two edge buffers of
the ECO stage and a chain of full adders to ``group_count`` registers, worst
``group_count[3][3]`` at -16.2 ps. The flat check reads each level's
parasitics from the views SPEF of the flow and times in the layout tool.
Sign-off passed the top alone at 1.1 GHz with +30.3 ps. On the same
path, three readings were taken on R20's database:

.. list-table::
   :header-rows: 1

   * - Timer
     - Parasitics
     - Scope
     - ``group_count[3][3]`` setup at SS, 1.1 GHz
   * - layout tool
     - views SPEF of the flow
     - flat, and the top alone
     - -16.2 ps
   * - layout tool
     - sign-off's extraction
     - flat, and the top alone
     - -2.2 ps
   * - OpenSTA
     - sign-off's extraction
     - the top alone
     - +54.5 ps

The views SPEF gives the long nets of this path about 10% more capacitance
than sign-off's extraction (8.57 against 7.75 fF on the net after the first
edge buffer). The rest is the timer: on identical inputs the layout tool
reads the full adders' arcs 10 to 18 ps slower each, and none of its delay
calculators or sign-off aims reproduced OpenSTA's figure. The flat check now
reads sign-off's parasitics (commit ``a788a08``), and run R21 timed R20's
layout with it. A flat check in OpenSTA itself was tried on one mode and
corner: it needed 998 s and 2.7 GB for the session against about 160 s in
the layout tool, and its report parser does not yet read OpenSTA's endpoint
format, so it failed on "no endpoint is timed" rather than giving a figure.

Before and after
----------------

Figures of run R15 (release 1.1, built for 1.0 GHz) and of run R20 (built
for 1.1 GHz) at each grade. Path classes are those of ``make path-classes``
on the views SPEF, each level alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - R15, 1.0 GHz
     - R20, 1.0 GHz
     - R20, 1.1 GHz
   * - setup at SS, partition (sign-off)
     - +0.8 ps (``conf_``)
     - +24.8 ps (outputs)
     - +24.8 ps (outputs)
   * - setup at SS, top (sign-off)
     - +31.9 ps
     - +121.3 ps
     - +30.3 ps
   * - setup at SS, flat (flat check)
     - +15.2 ps
     - +74.8 ps
     - -16.2 ps (6 endpoints)
   * - hold at FF, partition, top, flat
     - +8.3, +11.0, +10.1 ps
     - +9.6, +10.3, +9.8 ps
     - +9.6, +10.3, +9.8 ps
   * - ``conf_`` inputs, partition setup at SS and hold at FF
     - +0.8 ps, -
     - +112.1 ps, +16.2 ps
     - +112.1 ps, +16.2 ps
   * - ``cli_readyN``, top setup at SS and hold at FF
     - -
     - over +150 ps, +12.8 ps
     - +89.7 ps, +12.8 ps
   * - accumulator, compaction network (partition)
     - -
     - +129.4, +120.4 ps
     - +38.4, +29.4 ps
   * - register map, buffer read to block lock (top)
     - -
     - +74.8, +117.9 ps
     - -16.2, +26.9 ps
   * - inferred gate enables, setup SS and hold FF (flat)
     - +161.5, +33.6 ps
     - +207.9, +17.9 ps
     - +116.9, +17.9 ps
   * - regional gate enables, setup SS and hold FF (flat)
     - +419.5, +114.2 ps
     - +447.8, +112.3 ps
     - +356.8, +112.3 ps
   * - logic cells, partition and top
     - 18,373 and 49,061
     - 18,562 and 49,263
     - as at 1.0 GHz
   * - placed cells, partition and top
     - 21,734 and 61,682
     - 21,855 and 61,742
     - as at 1.0 GHz
   * - SLVT share, partition and top
     - 6.4% and 2.0%
     - 6.7% and 4.8%
     - as at 1.0 GHz
   * - partition outline, top die
     - 7,511.7 and 60,632.8 um2
     - 7,558.6 and 60,780.4 um2
     - as at 1.0 GHz
   * - partition utilization, widest channel
     - 51.0%, 10.098 um
     - 50.9%, 9.936 um
     - as at 1.0 GHz
   * - insertion, worst at SS
     - 353.8 ps
     - 374.3 ps
     - as at 1.0 GHz
   * - regional gate clock pins
     - 4.0 to 89.4 ps
     - 4.0 to 101.0 ps
     - as at 1.0 GHz
   * - skew in partition domains, across levels
     - 24.9 and 12.1 ps, 51.1 ps
     - 26.4 and 20.4 ps, 56.8 ps
     - as at 1.0 GHz
   * - IR drop, partition and top
     - 0.085% and 1.01%
     - 0.104% and 1.007%
     - 0.113% and 1.058%
   * - clock slew at TT, partition and top
     - 37.6 and 40.9 ps
     - 40.0 and 42.6 ps
     - as at 1.0 GHz
   * - scan hop buffers, partition and top
     - 218 and 2,287
     - 179 and 2,647
     - as at 1.0 GHz
   * - ECO cells added and resized, partition
     - 173 and 227
     - 235 and 153
     - as at 1.0 GHz
   * - ECO cells added and resized, top
     - 2,098 and 1,065
     - 2,182 and 799 (1,322 edge buffers)
     - as at 1.0 GHz
   * - full-load and idle power, TT (estimates)
     - 80.05 and 5.55 mW, 6.93%
     - 80.71 and 5.70 mW, 7.06%
     - 85.63 and 6.21 mW, 7.25%
   * - leakage in the full-load window, TT
     - 0.171 mW
     - 0.189 mW
     - 0.190 mW
   * - mutants caught, partition and top
     - 28 and 27 of 30
     - 28 and 27 of 30
     - 28 and 27 of 30

The ready inputs, the ``conf_`` inputs and the accumulator closed without
the RTL change that D1 allows. The outputs of the partition, with their
150 ps share, are now its worst paths at both grades, since their slack
does not depend on the period. The gate enables' margins stay well above
the regional gates' latest clock arrival of 101.0 ps, so each enable would
meet with its gate clocked at the root too (D3). Full load at 1.0 GHz rose
from 80.05 to 80.71 mW against release 1.1, and leakage by 11%, for the
faster cells of the 1.1 GHz layout.

Not run: ``signoff run --release`` and the hand-off sets, which wait for a
clean run in which every project check passes at both grades.
