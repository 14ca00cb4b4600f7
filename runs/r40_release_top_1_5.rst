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
