Run R30: make signoff of release 1.4
====================================

``make signoff`` ran as one command on a clean checkout of commit
``f05d9cc`` with an empty ``build/``, in 128 minutes (7,706 s): the
partition's two sign-off runs beside the top's layout, then the top's two
runs side by side (83 min), then the project scripts. Nothing else ran
beside the top's sign-off pair. Beside the partition's pair ran a check of
the clock report on the flow's own SPEF (one session, 1 GB); beside the
project scripts ran ``make running-tree`` and ``make partition-clock-paths``
on this build, a sign-off ``sdc`` run on this build with the changed top
constraints (below) and a CI trial on another clone. No process was ended.

Both partition configurations passed. The top failed one check at both
grades, and every project check passed:

.. code-block:: text

   SIGNOFF PASS odm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS odm_port_1100: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   FAIL  sdc          21 of 25 items passed
           fail input_delay/func: cli_ready2: [-0.005546, 0.3945] ns against the mean clock arrival at SS (min at most 0, max at least 0.4)
           fail output_delay/func: cli_data2[0], cli_data2[100], cli_data2[101] and 133 more: [0.005546, 0.4055] ns against the mean clock arrival at SS (min at most 0, max at least 0.4)
   SIGNOFF FAIL athenry_odm (not signed off): 28 passed; failed: sdc; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL athenry_odm_1100 (not signed off): 28 passed; failed: sdc; not applicable: frozen, antenna, rebuilt, faults, record
   PASS scan-hops odm_port: 166 buffers on 164 of 5446 hops from flop to flop, 5 on 5 of 62 hops that touch a spare flop; longest chain 369 flops
   PASS scan-hops athenry_odm: 1272 buffers on 1140 of 15283 hops from flop to flop, 71 on 63 of 199 hops that touch a spare flop; longest chain 482 flops
   flat timing: PASS
   clock report: PASS
   PASS cell-mix odm_port: SLVT 5.2% of cells (1133 of 21867), at most 28%
   PASS cell-mix athenry_odm: SLVT 13.5% of cells (8627 of 64129), at most 28%
   PASS floorplan-measures odm_port: utilization 51.1%, at most 53.5% (52% and 1.5 tolerance)
   PASS floorplan-measures athenry_odm: 4 partitions, widest channel 9.936 um, at most 12 um
   PASS spare-check odm_port: 16 clusters, 205 spare cells (1.39% of logic cells), nearest gates within 21.9 um and flops within 21.1 um
   PASS spare-check athenry_odm: 52 clusters, 671 spare cells (1.67% of logic cells), nearest gates within 22.4 um and flops within 21.6 um
   PASS power-windows athenry_odm at 1000 MHz: idle 7.19% of full load
   PASS power-windows athenry_odm at 1100 MHz: idle 7.37% of full load
   15 passed, 1 failed

The top's gate-level runs, equivalence, structure and crossings passed with
the spare pins, as did every check of the partition. ``runs/signoff.csv``
was not renewed from this run, since the top did not pass.

The failed check
----------------

The top's client budgets count from one client output register of each
port, the one whose clock arrives nearest the register nearest the mean
(review finding D1). The sign-off command holds every port budget against
the mean arrival itself. In this layout port 2's buffer region arrives
early (334.3 to 363.7 ps against 354.9 to 388.8 ps for the other regions of
the top), and its nearest client output register's clock came 5.5 ps
before the mean, so ``cli_ready2`` had 394.5 ps and the ``cli_data2``
outputs a minimum of +5.5 ps against the mean. Releases 1.2
and 1.3 had a client register within a rounding of the mean on every port.
Each port's budgets are now widened by that difference on the side that
would fall short (input maximum and output minimum for an earlier
register, output maximum and input minimum for a later one), so that they
are at least the specification's counted from either reference. The first
form of the change (commit ``48589de``) widened the other two sides and
failed the same items on this build, a sign-off ``sdc`` run of 42 minutes.
The corrected form (commit ``7662482``) passed on this build:

.. code-block:: text

   signoff run signoff/athenry_odm.toml --only sdc
   PASS  sdc          25 of 25 items passed, 2378 s

Only that check ran with it; the layout and every other figure here are
those of the constraints of ``f05d9cc``.

Goals of release 1.4
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R22 (release 1.2)
     - R25 (release 1.3)
     - R30
     - Goal
   * - spare pins on each partition
     - none
     - none
     - 4 in, 4 out
     - 8
   * - partition ``core_clk`` pins at SS, sign-off parasitics
     - 185.8 to 196.6 ps (10.9)
     - 171.3 to 202.7 ps (31.4)
     - 233.7 to 245.7 ps (12.0)
     - within 9 ps at the tree stage (6.8)
   * - the top's own ``core_clk`` sinks
     - 334.1 to 375.8 ps (41.7)
     - 320.4 to 360.4 ps (40.0)
     - 334.3 to 388.8 ps (54.5)
     - \-
   * - skew across the levels
     - 46.8 ps
     - 72.4 ps
     - 64.0 ps
     - at most 50 ps
   * - idle, 1.0 GHz
     - 5.70 mW, 7.06%
     - 5.98 mW, 7.40%
     - 5.89 mW, 7.19%
     - at most 7.25%
   * - idle, 1.1 GHz
     - 6.21 mW, 7.25%
     - 6.52 mW, 7.60%
     - 6.40 mW, 7.37%
     - at most 7.45%
   * - full load, 1.0 and 1.1 GHz
     - 80.71, 85.63 mW
     - 80.87, 85.82 mW
     - 81.88, 86.90 mW
     - not above R25's
   * - running ``core_clk`` tree at the tree stage (TT, 1.0 GHz)
     - 178 buffers, 114/18/26/20 of x4/x8/x12/x16f, 1.821 mW
     - 149 buffers, 27/51/21/50, 2.039 mW
     - 147 buffers, 87/19/11/30, 1.806 mW
     - \-
   * - scan hop buffers, partition and top
     - 179, 2,647
     - 169, 3,825 (559 on spare hops)
     - 166, 1,272 (5 and 71 on spare hops)
     - at most 179 and 2,647
   * - longest chain, partition and top
     - \-
     - 370, 455
     - 369, 482
     - at most 500
   * - ECO edge buffers, top
     - 1,319
     - 1,540
     - 15 (mean 59.0 ps, worst slack through one +197.0 ps)
     - at most 308
   * - ECO cells added and resized, top
     - 2,179 and 807
     - 2,274 and 1,072
     - 934 and 326
     - \-
   * - setup at SS, partition, top at 1.0 and 1.1 GHz
     - +24.8, +131.8, +58.9 ps
     - +25.1, +146.0, +65.1 ps
     - +23.5, +170.1, +79.1 ps
     - 0
   * - flat setup at SS, 1.0 and 1.1 GHz
     - +125.2, +34.2 ps
     - +128.9, +37.9 ps
     - +122.9, +31.9 ps
     - 0
   * - hold at FF, partition, top, flat
     - +9.6, +10.2, +9.4 ps
     - +8.0, +10.4, +8.3 ps
     - +8.1, +10.1, +8.1 ps
     - 0
   * - insertion, greatest ``core_clk``
     - 375.8 ps
     - 360.4 ps
     - 398.3 ps
     - 595 ps
   * - IR drop, partition and top (1.0 GHz)
     - 0.104%, 1.007%
     - 0.097%, 1.008%
     - 0.088%, 1.010%
     - 1% and 2%
   * - SLVT, partition and top
     - 6.7%, 4.8%
     - 5.5%, 3.7%
     - 5.2%, 13.5%
     - at most 28%
   * - placed cells, partition and top
     - 21,855, 61,739
     - 21,894, 65,569
     - 21,867, 64,129
     - \-
   * - spare cells, partition and top
     - none
     - 192, 655
     - 205, 671
     - \-
   * - partition utilization
     - 50.9%
     - 50.9%
     - 51.1%
     - at most 52%

The R22 and R25 figures are from their records and reports; the running
tree is read by ``make running-tree`` on each build's tree stage (run
R29 for R22 and R25).

Skew across the levels improved from 72.4 to 64.0 ps and misses the 50 ps
goal. The partition pins came within 12.0 ps on sign-off's parasitics
(6.8 ps at the tree stage), but the top's own regions spread to 54.5 ps:
the regional gates of buffer regions 2 and 3 lie nearer the root, and their
registers arrive 20 to 25 ps before the rest of the top, while the tree
stage judges them on placement estimates, which read the long trunk nets
slower than extraction does (run R29). Two attempts are spent: one buffer in
front of each earlier pin (run R29's first build, 58.0 ps on the flow's
SPEF) and the balance in rounds of this run. The third, in
commit order after this run, evens out the routed trees on extracted wires
in the top's ECO stage, the partition pins and the top's regions together;
a development build of it read 44.5 ps on the flow's SPEF (run R29).

Idle power met its goal at both grades, with the running tree at 147
buffers and 1.806 mW (R22 1.821 mW), but full load rose by 1.0 and 1.1 mW
over R25's. The edge limits of the placement and tree stages took the
top's SLVT share from 3.7% to 13.5% and its placed buffers up, and full
load must come down before release 1.4 can replace release 1.3. Scan hops
and edge buffers met their goals.

.. image:: r30_athenry_odm_routed.png
   :alt: Routed top of run R30 with its four partitions

Power, IR drop and timing figures rest on the SRAM's abstract and typical
model and are estimates.
