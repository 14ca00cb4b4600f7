Run R39: make signoff of release 1.5 from a clean checkout
==========================================================

``make signoff`` ran as one command on a clean checkout of commit
``034eb96`` with an empty ``build/``, in 212 minutes, with nothing else on
the machine until its last step, the power windows, beside which the
partition's release runs started. The commit's flow is that of
run R38 (``034eb96`` changes only the tools' notes after ``4cec3bb``). The
partition's sign-off pair ran on four cores a grade beside the top's
layout, and the top's two sign-off runs one after the other on 14 cores
each (71 and 69 minutes).

Every step passed, and every configuration gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS odm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS odm_port_1100: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS athenry_odm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS athenry_odm_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS scan-hops odm_port: 240 buffers on 236 of 5440 hops from flop to flop, 4 on 4 of 63 hops that touch a spare flop; longest chain 369 flops
   PASS scan-hops athenry_odm: 1140 buffers on 875 of 15293 hops from flop to flop, 80 on 72 of 199 hops that touch a spare flop; longest chain 478 flops
   flat timing: PASS
   clock report: PASS
   PASS cell-mix athenry_odm: SLVT 2.0% of cells (1250 of 62360), at most 28%
   PASS floorplan-measures odm_port: utilization 51.2%, at most 53.5% (52% and 1.5 tolerance)
   PASS spare-check athenry_odm: 52 clusters, 671 spare cells (1.66% of logic cells), nearest gates within 22.4 um and flops within 21.6 um
   PASS power-windows athenry_odm at 1000 MHz: idle 7.22% of full load
   PASS power-windows athenry_odm at 1100 MHz: idle 7.40% of full load
   16 passed, 0 failed

The top's gate-level tests at 1.1 GHz, which ran past their 20 minutes in
run R38 with other runs beside them, all passed here, the last of them 53
minutes into the run. Every figure of the layout, of sign-off and of the project's checks is
that of run R38: the flow repeats exactly with its pinned thread counts,
and the partition's figures are also those of run R34. The four runs
renewed their rows of ``runs/signoff.csv`` through ``--record``.

Figures against release 1.4
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R31 (release 1.4)
     - R34 (first layout of 1.5)
     - R39 (release 1.5)
     - Limit or goal
   * - ``core_clk`` setup at SS: partition, top at 1.0 and 1.1 GHz
     - +23.5, +134.0, +56.5 ps
     - +14.0, +144.2, +53.2 ps (R35)
     - +14.0, +145.2, +54.2 ps
     - 0
   * - flat ``core_clk`` setup at SS, 1.0 and 1.1 GHz
     - +110.0, +19.0 ps
     - +119.9, +28.9 ps
     - +119.9, +28.9 ps
     - 0
   * - hold at FF: partition, top, flat ``core_clk``
     - +8.1, +10.6, +8.1 ps
     - +9.4, +5.1, +8.7 ps
     - +9.4, +11.8, +9.4 ps
     - 0
   * - insertion, worst; regional gate clock pins
     - 411.2 ps; 3.9 to 120.7 ps
     - 405.6 ps; 4.0 to 103.3 ps
     - 369.9 ps; 3.9 to 74.5 ps
     - 595 ps; 150 ps
   * - ``core_clk`` skew across the levels
     - 46.9 ps
     - 88.1 ps
     - 64.0 ps
     - 100 ps; goal 50 ps (missed)
   * - full load, 1.0 and 1.1 GHz (TT, estimate)
     - 80.75, 85.69 mW
     - 82.95, 88.14 mW
     - 82.92, 88.11 mW
     - goal not above R25's 80.87, 85.82 mW (missed)
   * - idle, 1.0 and 1.1 GHz (estimate)
     - 5.67 mW, 7.02%; 6.17 mW, 7.20%
     - 6.16 mW, 7.42%; 6.71 mW, 7.61%
     - 5.99 mW, 7.22%; 6.52 mW, 7.40%
     - 15%; goals 7.25% and 7.45% (met)
   * - scan hop buffers, partition and top
     - 166, 1,066
     - 240, 970
     - 240, 1,140
     - goals 179 (missed) and 2,647
   * - SLVT share, partition and top
     - 5.2%, 4.5%
     - 5.6%, 2.2%
     - 5.6%, 2.0%
     - 28%
   * - IR drop at 1.0 GHz, partition and top (estimate)
     - 0.088%, 1.008%
     - 0.102%, 1.011%
     - 0.102%, 1.010%
     - 1%, 2%
   * - placed cells, partition and top
     - 21,867 and 63,771
     - 21,981 and 62,032
     - 21,981 and 62,360
     - \-

Skew across the levels
----------------------

.. code-block:: text

   region    clock     content                    sinks  SRAM   least    mean greatest  limit
   core_clk  core_clk  top, free                   3951     0   307.3   322.7    343.9    595
   port0     core_clk  partition core side         4061     0   345.5   362.0    369.7    595
   port1     core_clk  partition core side         4061     0   346.1   362.4    369.9    595
   port2     core_clk  partition core side         4061     0   331.8   348.0    355.4    595
   port3     core_clk  partition core side         4061     0   328.1   344.3    351.7    595
   buffer2   core_clk  SRAM pair and top logic     2782     4   305.9   313.1    330.8    595

The tree stage left the four partition pins within 8.1 ps (238.7, 245.6,
238.0 and 237.5 ps), with buffers in front of ``u_port0`` and ``u_port1``
alone. On sign-off's parasitics those two partitions arrive about 15 ps
after the other two, and the top's ``buffer2`` registers, the earliest
sinks, 22 ps before the earliest partition flop. The ECO stage's evening of
the routed trees read 89.5 ps across its sinks after its round and took
the round back. The goal of 50 ps would need the buffered pins' routed
delay foreseen at the tree stage and the top's early regions brought
later; neither was tried in this release, whose changes were functional.

Full load
---------

Split by level and kind of cell (``make power-split-grade POWER_GRADE=1000``
on this build, full window at 1.0 GHz), the partitions draw 48.48 mW
together and the top 34.45 mW, against 48.28 and 32.48 mW in run R31, so
1.97 mW of the 2.17 mW rise is at the top:

.. code-block:: text

   level      kind                       cells  active   internal  switching    leakage      total
   top        clock:core_clk              1149    1138     2.0940     4.0850     0.0066     6.1856
   top        other                      45266   27917     5.0766     7.4555     0.0254    12.5575
   top        register                   15198   14298    13.3902     1.8266     0.0075    15.2243
   top        spare                        671     135     0.1496     0.0000     0.0001     0.1497
   standard cells 82.9246 mW

R31's top was not split by kind of cell and its build is gone, so the
rise is not traced further. The top has fewer cells than in R31 (62,360
against 63,771) and fewer at SLVT (1,250 against 2,898), so the rise does
not come from more cells or more SLVT cells. The 1.1 GHz split was not
run.

What was not run
----------------

``signoff run --release`` ran on this build for both partition
configurations on four cores each, after ``make signoff``: SIGNOFF PASS,
28 passed each, record 21 of 21. The top's release runs were not
completed: a top run takes about 70 minutes on 14 cores, and two of them
side by side do not fit in the machine's memory (run R34). The release run
at 1.0 GHz was started on seven cores beside the partition's and a CI trial,
and was ended by its own process group after 89 minutes, unfinished. Every
check that had reported by then passed or did not apply; the gate-level
tests, DRC, mutants, goals and the record had not reported. The release
run at 1.1 GHz was not started. The hand-off sets of both
levels were built from this build (``make LEVEL=odm_port handoff`` and
``make LEVEL=athenry_odm handoff``, 12 minutes together).
