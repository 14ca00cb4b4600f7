Run R7: the top's full sign-off and the project's checks
========================================================

The top was rebuilt from its placement with the clock tree of commit
``0900ce7`` (``make LEVEL=athenry_odm backend``: 0 router markers, flow's
estimate +103.7 ps setup at SS) and the sign-off command ran in full from a
clean checkout of that commit (``signoff run signoff/athenry_odm.toml
--record``, 58 minutes). Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       40 of 40 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv, rtl, gatesim, parasitics, electrical, routing, drc, lvs, ir, power
   FAIL  structure    4 of 6 items passed
           fail constant_output: 4 constant outputs not listed under [[allow]]
           what = "constant_output": cli_tag0[2], cli_tag1[2], cli_tag2[2], cli_tag3[2]
           fail unread_input: 2 unread inputs not listed under [[allow]]
           what = "unread_input": cfg_addr[0], cfg_addr[1]
   OPEN  size         64335 cells (at most 42000), buffers and ties aside
   OPEN  mutants      83.333 % (at least 85), 25 of 30 caught
   OPEN  levels       odm_port's own run (R6) is OPEN
   SIGNOFF FAIL athenry_odm (not signed off): 25 passed; failed: structure;
   open: mutants, size, levels

Both structure items are ports that the interface fixes: the client tag is 3
bits wide whatever the number of tributary contexts, and the register port
ignores the two low bits of a byte address. They are now listed under
``[[allow]]`` with those reasons, and the check then passes on the same
database (``signoff run signoff/athenry_odm.toml --only structure``). The mutant figure is the M1 bench's; run
M2 raised it to 27 of 30. The partition's own run stays OPEN until it runs
again with the M2 bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - R7
     - Limit
   * - setup slack, worst of both modes and all corners
     - +114.4 ps (SS)
     - 0
   * - hold slack, worst
     - +6.9 ps (FF)
     - 0
   * - clock slew at the registers
     - 42.4 ps
     - 60 ps
   * - spread of the port registers about their mean
     - 18.4 ps
     - 50 ps
   * - static drop, at 84.7 mW on the workload
     - 1.00% (VDD), 0.97% (VSS)
     - 2%
   * - coverage, lines and branches
     - 98.6%, 98.2%
     - 90%
   * - DRC, LVS, router markers
     - clean, clean, 0
     - clean

The drop is worst at the SRAMs of port 3, fed at the specification's
2.5 mW each from the M7 straps' feed points.

The project's own checks on the same databases
----------------------------------------------

Flat timing of both levels (``make flat-timing``) passes in both modes at SS
and FF. Worst setup is +42.6 ps on ``core_clk`` at SS and worst hold
+3.6 ps on ``rx_clk2`` and +6.2 ps on ``core_clk`` at FF. Before the
free line-side registers were moved up their tree, the same check failed at
-14.2 ps on ``rx_clk3`` (R4's databases).

The clock report (``make clock-report``, ``build/athenry_odm/reports/
clock_report.txt``) passes: insertion at most 343.4 ps, the regional gates'
clock pins 4.1 to 87.3 ps from their ports, skew within each partition
domain 7.2 ps on ``core_clk`` and 4.0 ps on ``rx_clk``, and 40.6 ps on
``core_clk`` over all 31,111 of its sinks at both levels. The constraints
set no clock slew limit, which the report checks.

The power windows (``make power-windows``) give 99.51 mW of standard-cell
power at full load and 8.99 mW idle, 9.03% against 15%, at TT from a
gate-level run of the workload on both levels' final netlists. Almost all of
the idle power is the free ``core_clk`` trunk and the register block; each
idle partition draws about 0.04 mW. The SLVT share is 4.6% in the partition
and 1.5% in the top, the partition's utilization 52.1% and the widest
channel 10.098 um. The scan flush of the routed netlists passes on all 16
chains of the partition and all 104 that pass through the top. These figures
rest on the SRAM's typical-only view where its pins are involved, and are
estimates there.
