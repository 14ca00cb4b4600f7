Run R22: make signoff of release 1.2, both grades judged
========================================================

``make signoff`` ran as one command on a clean checkout of commit
``3990e48`` with an empty ``build/``. Against run R20 the one change is the
top's ECO stage, which now keeps 50 ps of setup in every round in place of
15 ps (commit ``cd0e4ea``), since the flat check had read a register-map
path of R20's top up to 33 ps slower than the stage did. The run built both
levels for 0.909 ns and judged the one layout in all four configurations,
each level's two grades side by side (the partition's on four cores each,
beside the top's layout; the top's on seven each). All four sign-off runs
passed, and every project check passed at both grades.

.. code-block:: text

   SIGNOFF PASS odm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS odm_port_1100: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS athenry_odm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS athenry_odm_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS feed-points: signoff/athenry_odm.feed_points.toml is that of the placed top
   PASS xprop-test: no control output unknown after the minimum resets
   PASS scan-hops odm_port: 179 buffers on 177 of 5406 hops from flop to flop
   PASS scan-test odm_port: 16 chains of 327 to 362 flops, 5422 flops, 4 s
   PASS scan-hops athenry_odm: 2647 buffers on 1337 of 15148 hops from flop to flop
   PASS scan-test athenry_odm: 104 chains of 40 to 455 flops, 36876 flops, 9 s
   func ss at 1000 MHz: PASS      (and func ff, shift ss, shift ff at 1000 MHz: PASS)
   func ss at 1100 MHz: PASS      (and func ff, shift ss, shift ff at 1100 MHz: PASS)
   flat timing: PASS
   flat-timing-bad: all three bad inputs failed as expected
   clock report: PASS
   clock-report-bad: all three bad inputs failed as expected
   PASS cell-mix odm_port: SLVT 6.7% of cells (1469 of 21855), at most 28%
   PASS cell-mix athenry_odm: SLVT 4.8% of cells (2985 of 61739), at most 28%
   PASS floorplan-measures odm_port: utilization 50.9%, at most 53.5% (52% and 1.5 tolerance)
   PASS floorplan-measures athenry_odm: 4 partitions, widest channel 9.936 um, at most 12 um
   PASS power-windows athenry_odm at 1000 MHz: idle 7.06% of full load
   PASS power-windows athenry_odm at 1100 MHz: idle 7.25% of full load
   15 passed, 0 failed

The run took about 157 minutes: the partition 51 s to its views and
27 min 40 s for its two sign-off runs beside the top's layout, the top
35 s to placement and 18 min 45 s from the tree to its views, the top's two
sign-off runs 105 min 21 s side by side, and the project scripts 23 min.
The top's sign-off took 24 minutes longer than in run R20, since a trial of
the CI command and of the top's hand-off target ran beside it for its
first 12 minutes: free memory fell to 1 GB, the kernel ended one synthesis
process of the CI trial, and both trials were then stopped. No process of
the run itself was ended. The sign-off runs wrote ``runs/signoff.csv``
anew for all four configurations.

The same commit's flow had been started once before on an empty build
folder outside the project's usual place, with no lock folder beside the
checkout, so that its partition runs passed with the lock comparison not
applicable. That run was stopped as the top's sign-off began, the lock
folder was put beside it, and R22 started again from an empty
``build/``. Its ECO stage gave the figures of R22 to the tenth of a ps, and
on its layout the flat check on the views SPEF of the flow, the more
pessimistic parasitics, passed every mode, corner and grade, with +21.1 ps
of setup on ``core_clk`` at SS and 1.1 GHz and +9.8 ps of hold at FF.

The ECO stage at the top
------------------------

Before the stage, the routed top met 1.1 GHz at SS with +84.3 ps on
``core_clk``. The stage put in 1,319 buffers on nets into or over the
partitions for the router's edge rule, 56.4 ps each on average and 88.8 ps
at most, and then repaired every path to at least 50 ps in its own timing:

.. code-block:: text

   ss  core_clk  setup WNS     52.1 ps  TNS       0.0 ps      0 failing
   ss  core_clk  hold  WNS     19.1 ps  TNS       0.0 ps      0 failing
   ff  core_clk  hold  WNS     10.1 ps  TNS       0.0 ps      0 failing
   edge buffers 1319, 1283 timed, delay mean 56.4 ps, largest 88.8 ps,
     worst setup slack through one 52.3 ps, 0 on failing paths

It added 2,179 cells and resized 807 (run R20: 2,182 and 799). The larger
margin cost 3 cells fewer placed and 10 more in SLVT, and took the flat
check's worst ``core_clk`` path at 1.1 GHz from -16.2 ps on the views SPEF
(R20) and -2.2 ps on sign-off's parasitics (R21) to +34.2 ps on sign-off's
parasitics. The worst path is still one of that register map,
``u_registers.g_port[3].info_tributary[1] -> group_count[2][3]``. The
sign-off command passed the top at 1.1 GHz with +58.9 ps (R20: +30.3 ps).

Before and after
----------------

Figures of run R15 (release 1.1, built for 1.0 GHz) and of run R22 (release
1.2, built for 1.1 GHz) at each grade. Path classes are those of ``make
path-classes`` on sign-off's parasitics, each level alone unless it says
flat; run R20's record read them on the views SPEF. At 1.0 GHz only the
two single-level scopes were read: the flat scope's sessions were stopped
to free memory for the release runs, and the flat figures in that column
come from the flat check.

.. list-table::
   :header-rows: 1

   * - Figure
     - R15, 1.0 GHz
     - R22, 1.0 GHz
     - R22, 1.1 GHz
   * - setup at SS, partition (sign-off)
     - +0.8 ps (``conf_``)
     - +24.8 ps (outputs)
     - +24.8 ps (outputs)
   * - setup at SS, top (sign-off)
     - +31.9 ps
     - +131.8 ps
     - +58.9 ps
   * - setup at SS, flat (flat check)
     - +15.2 ps
     - +125.2 ps
     - +34.2 ps
   * - ``rx_clk`` setup at SS, flat
     - met
     - +129.2 ps (``rx_clk3``)
     - +129.2 ps (``rx_clk3``)
   * - hold at FF, partition, top, flat
     - +8.3, +11.0, +10.1 ps
     - +9.6, +10.2, +9.4 ps
     - +9.6, +10.2, +9.4 ps
   * - ``conf_`` inputs, partition setup at SS and hold at FF
     - +0.8 ps, -
     - +112.5 ps, +16.1 ps
     - +112.5 ps, +16.1 ps
   * - ``cli_readyN``, top setup at SS and hold at FF
     - -
     - over +150 ps, +13.0 ps
     - +89.7 ps, +13.0 ps
   * - accumulator, compaction network (partition setup at SS)
     - -
     - +134.3, +129.3 ps
     - +43.3, +38.3 ps
   * - register map, buffer read to block lock (top setup at SS)
     - -
     - +125.2 ps, over +150 ps
     - +34.2, +62.8 ps
   * - partition outputs (partition setup at SS, layout tool)
     - -
     - +15.4 ps
     - +15.4 ps
   * - inferred gate enables, setup SS and hold FF (flat)
     - +161.5, +33.6 ps
     - +214.4, +17.1 ps
     - +123.4, +17.1 ps
   * - regional gate enables, setup SS and hold FF (flat)
     - +419.5, +114.2 ps
     - +449.8, +111.6 ps
     - +358.8, +111.6 ps
   * - logic cells, partition and top
     - 18,373 and 49,061
     - 18,562 and 49,263
     - as at 1.0 GHz
   * - placed cells, partition and top
     - 21,734 and 61,682
     - 21,855 and 61,739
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
     - 375.8 ps
     - as at 1.0 GHz
   * - regional gate clock pins
     - 4.0 to 89.4 ps
     - 3.9 to 100.7 ps
     - as at 1.0 GHz
   * - skew in partition domains, across levels
     - 24.9 and 12.1 ps, 51.1 ps
     - 26.3 and 20.2 ps, 46.8 ps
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
     - 2,179 and 807 (1,319 edge buffers)
     - as at 1.0 GHz
   * - full-load and idle power, TT (estimates)
     - 80.05 and 5.55 mW, 6.93%
     - 80.71 and 5.70 mW, 7.06%
     - 85.63 and 6.21 mW, 7.25%
   * - leakage in the full-load window, TT
     - 0.171 mW
     - 0.190 mW
     - 0.190 mW
   * - mutants caught, partition and top
     - 28 and 27 of 30
     - 28 and 27 of 30
     - 28 and 27 of 30

The clock figures are those of the clock report on sign-off's parasitics
(R15's and R20's were on the views SPEF). The partition's outputs read
+15.4 ps in the layout tool and +24.8 ps in sign-off; their 150 ps share
does not depend on the period, so they are the partition's worst paths at
both grades. The ready inputs, the ``conf_`` inputs and the accumulator
closed without the RTL change that D1 allows. The gate enables' margins
stay well above the regional gates' latest clock arrival of 100.7 ps, so
each enable would meet with its gate clocked at the root too (D3). Full
load at 1.0 GHz rose from 80.05 to 80.71 mW against release 1.1, and
leakage by 11%, for the faster cells of the 1.1 GHz layout.
