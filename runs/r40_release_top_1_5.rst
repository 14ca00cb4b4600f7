Run R40: the top's release runs of release 1.5, and two of its missed goals traced
==================================================================================

``signoff run --release`` ran for ``athenry_odm`` and ``athenry_odm_1100``
on run R39's build, in its clean checkout of commit ``034eb96``, one after
the other on 14 cores each (69 and 63 minutes). Nothing else ran beside
them apart from one rebuild of release 1.4's partition, 85 seconds at the
lowest priority during the first run. Both passed, with the record of
``runs/signoff.csv`` that run R39 had written and no open item:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 3315 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS athenry_odm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  gatesim      24 of 24 items passed, 3389 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS athenry_odm_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With the partition's release runs of run R39, ``signoff run --release``
has now passed in all four configurations on release 1.5's layout. No
layout stage ran again, so every figure is run R39's (setup at SS +145.2
and +54.2 ps, hold at FF +11.8 ps).

Partition scan hop buffers
--------------------------

Release 1.5's partition carries 240 buffers on its scan hops, against 166
in release 1.4 (goal 179). To find where they were added, release 1.4's
partition was laid out again from a clean checkout of commit ``20ab775``
(``make LEVEL=odm_port backend``). It gave 166 buffers again, so both
final netlists could be compared. The scan hop report
(``tests/scan/hops.py``) now splits the hops from flop to flop by the clock
nets of their two flops, and gives on the two netlists:

.. code-block:: text

   release 1.4 (commit 20ab775)        count  buffered  buffers  inverters
   one leaf net, free                   2218        52       52         30
   one leaf net, behind a gate          2396         0        0          2
   one free tree, two leaf nets          567        67       69         26
   one gate, two leaf nets                36         0        0          0
   free tree and gate                    161        36       36          2
   two gates                              68         9        9          0

   release 1.5 (commit 034eb96)        count  buffered  buffers  inverters
   one leaf net, free                   2233        84       84         40
   one leaf net, behind a gate          2405         0        0          2
   one free tree, two leaf nets          553        98       98         22
   one gate, two leaf nets                21         0        0          0
   free tree and gate                    160        44       48          0
   two gates                              68        10       10          0

Every added buffer is on a hop that touches the free trees. The partition's RTL
changed only in the GMP decoder, by six flops, and its flow not at all, yet
the tree builder clustered the sinks differently. Its log at the tree stage
reads:

.. code-block:: text

   release 1.4   core_clk  4067 sinks, 94 clock buffers, 92 leaf buffers   rx_clk 1395 sinks, 30 clock buffers
   release 1.5   core_clk  4061 sinks, 81 clock buffers, 78 leaf buffers   rx_clk 1395 sinks, 19 clock buffers

The hold repair at FF in ``shift`` mode buffers every hop with less than
8 ps of slack (``HOLD_MARGIN``) beyond the 8 ps uncertainty, and fewer
leaves, each with more sinks and longer wires, put more hops under that
margin. The arrival spread
inside each leaf was not measured, so this last step is reasoning, not a
measurement. Chains are stitched by branch and then by location before the
tree is built, so no stitch order can follow the free tree's leaves.

Full load at the top
--------------------

Release 1.5's full load at 1.0 GHz is 82.92 mW, 2.17 mW above release
1.4's 80.75 mW, and run R39 had placed 1.97 mW of it at the top. Release
1.4's top was laid out again from the same checkout of commit ``20ab775``
(``make top``, ``make LEVEL=athenry_odm backend``), and its power windows
repeated run R31's figures exactly (80.75 and 85.69 mW, idle 7.02% and
7.20%). ``make power-split-grade POWER_GRADE=1000`` on that build gives
the top's split beside run R39's:

.. list-table::
   :header-rows: 1

   * - Top, full window at 1.0 GHz
     - Release 1.4 (mW)
     - Release 1.5 (mW)
   * - registers (15,188 and 15,198 cells)
     - 13.69
     - 15.22
   * - other logic
     - 12.36
     - 12.56
   * - ``core_clk`` tree and gates
     - 6.04
     - 6.19
   * - ``rx_clkN`` and ``reg_clk`` trees
     - 0.24
     - 0.33
   * - spares
     - 0.15
     - 0.15
   * - top
     - 32.48
     - 34.45

The registers take 1.54 mW of the 1.97 mW, almost all of it as internal
power (11.91 against 13.39 mW), with the same number of flops. The final
netlists hold them at other drive strengths:

.. code-block:: text

   scan flops of the top    x1      x2     x3     x4
   release 1.4          13,555   1,480     98    190
   release 1.5           7,988   3,864     34  3,447

The flops were sized in the top's placement stage. Its setup repair runs
threshold swaps, then sizing, then every move. In release 1.4 the swaps
met every path, and the sizing pass resized 2,187 cells, 765 of them up.
In release 1.5 four paths to ``u_clock_control0.port_hold`` still failed
after the swaps, by up to 182 ps, and the sizing pass, which sizes every
cell of the top together whenever an end fails, resized 19,613 cells,
15,466 of them up (the placement log's lines are in the tools' notes).

The four paths run from the core reset's synchronizer
(``u_core_reset_sync``) through the reset net's repair buffers to the hold
counter of port 0's clock control. Timed on each placed database with the
flow's settings (``make run`` with a ``report_checks`` from the
synchronizer to ``u_clock_control0.port_hold[3]``), the path runs through
6 buffers and arrives at 431.9 ps in release 1.4, and through 24 buffers
and arrives at 815.3 ps in release 1.5, after the sizing pass. Why the
reset net's buffering grew on that branch was not traced. The placed
netlist already holds about the final layout's counts of each flop size
(3,819 at x2 and 3,440 at x4), so the later stages kept the larger flops.
Run R41 held the sizing pass to the cells of failing paths, which did not
mend the path.
