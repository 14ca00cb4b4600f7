Run R28: the router's edge rule met before routing at the top
===========================================================

Release 1.3's top (run R25) took 1,540 edge buffers in its ECO stage, 56.0 ps
each on average, for the router's own rule on nets among the hardened
blocks. The rule has no counterpart in the constraints or the libraries,
whose slew limit is 320 ps. This run found why the placement and tree
stages left those nets to the ECO stage and moved the repair there. The top
was restarted from its placement stage on copies of R25's build
(``make LEVEL=athenry_odm eco``), with the partition as built.

Cause
-----

The placement stage's ``repair_design`` saw 22 such nets, the tree stage's
repair sized 4,508 of 12,350 resized cells down for area, the route stage
warned of 2,217 pins over the rule's 113.2 ps bound, and the ECO session on
extracted wires counted 4,831 pins at or over limits and repaired 1,886
nets (the log lines are in the tools README, under Messages).

Despite its name, the rule does not follow the partitions. The partitions
block M1 to M6, and only 8 signal segments of the routed top cross one.
Every ECO edge buffer stands in the band (y 90 to 155 um), on nets of 13
to 34 um (quartiles). Of the 1,540, 512 sit on scan hops into ``SI`` (495
driven by scan flops), 234 behind full adders, 467 behind ``BUFx2`` buffers,
and 11 on nets into partition pins. On extracted wires the rule acts on
plain slew of about 95 ps and more. Of the 1,527 buffered nets that
already stood in R25's tree database, 1,513 have an extracted slew over
90 ps, and of the 1,923 top nets over 95 ps, 1,486 were buffered.

The two earlier sessions could not see this limit. With the placement
estimate, which leads wires round the blocks, ``repair_design`` on R25's
tree database found no edge net, with or without the extraction rules,
since the rule covers only nets that the estimate leads into the blocks.
On a global route estimate it found 13,777 nets, far more than extraction.
The estimated slew of the 1,527 nets was already close (deciles 87 to 115
ps, extracted 96 to 118 ps, extracted over estimated 0.92 to 1.24), and the
repairs after placement size for area up to the libraries' 320 ps.

Fix
---

``flow/athenry_odm/edges.tcl`` sets a slew limit for the session,
``EDGE_SLEW_LIMIT`` (90 ps), sizes the driver of every signal net over it
up within its family and threshold, and then runs ``repair_design``
against ``EDGE_BUFFER_LIMIT`` (105 ps). That call buffers the nets that no
size reaches (full adders, the weak OAI22 and NOR2, partition outputs and
the fixed spare flops) and leaves the sized nets alone, since it also
buffers nets that meet a limit narrowly. The limit then stays for the rest
of the session, so later setup and hold repairs do not weaken the drivers.
The top's placement stage calls it in place of its ``repair_design``, and
the tree stage calls it before its repair when ``EDGE_RULE_TCL`` is set,
which only the top's configuration does. The constraints, the hand-off SDC
and the ECO stage's 50 ps margin are unchanged. The partition's tree stage
ran again for the new text of ``flow/cts.tcl`` and wrote a byte-identical
``cts.odb``, so nothing after it ran.

Trials
------

T1, T2, T3 and T5 ran the full fix at four limits. T4 ran T2's placement
with the tree stage's pass switched off, to see whether placement alone
holds.

.. list-table::
   :header-rows: 1

   * - Figure
     - R25
     - T1
     - T2
     - T3 (kept)
     - T4
     - T5
   * - slew limit, buffer limit (ps)
     - \-
     - 80, 94
     - 85, 100
     - 90, 105
     - 85, 100, placement only
     - 95, 110
   * - placement: drivers sized, buffers
     - 0, 1,719
     - 5,634, 5,376
     - 4,872, 4,858
     - 4,232, 4,539
     - as T2
     - 3,538, 4,356
   * - ECO edge buffers
     - 1,540
     - 0
     - 0
     - 2
     - 1,585
     - 0
   * - edge buffer delay mean, worst slack through one
     - 56.0, +54.5 ps
     - \-
     - \-
     - 60.9, +218.7 ps
     - 56.0, +60.1 ps
     - \-
   * - ECO cells added, resized
     - 2,274, 1,072
     - 1,175, 241
     - 1,165, 191
     - 1,984, 317
     - 2,373, 1,185
     - 1,337, 255
   * - setup SS ``core_clk``, before and after ECO
     - +73.0, +54.5 ps
     - +52.8, +52.8 ps
     - +26.6, +50.8 ps
     - +90.9, +89.5 ps
     - +94.0, +60.0 ps
     - +20.5, +50.7 ps
   * - setup FF ``core_clk``, before and after ECO
     - +258.6, +258.6 ps
     - +251.0, +251.0 ps
     - +252.0, +254.9 ps
     - +265.9, +265.4 ps
     - +276.4, +276.4 ps
     - +267.7, +263.2 ps
   * - hold SS ``core_clk``, before and after ECO
     - -0.8, +23.6 ps
     - +17.6, +27.6 ps
     - +5.6, +15.2 ps
     - -0.3, +21.9 ps
     - +11.9, +17.6 ps
     - +7.5, +17.0 ps
   * - hold FF ``core_clk``, before and after ECO
     - -1.5, +10.0 ps
     - +1.0, +10.0 ps
     - +1.6, +10.0 ps
     - -0.8, +9.9 ps
     - +2.3, +10.0 ps
     - +1.1, +9.9 ps
   * - cells and area after ECO
     - 72,038, 43,391 um2
     - 73,309, 44,514 um2
     - 72,430, 44,351 um2
     - 70,483, 44,217 um2
     - 71,793, 43,416 um2
     - 73,628, 43,930 um2
   * - utilization after ECO, SLVT share
     - 74.3%, 3.4%
     - 76.2%, 1.8%
     - 75.9%, 1.6%
     - 75.7%, 3.2%
     - 74.3%, 3.8%
     - 75.2%, 3.7%
   * - global route, gcell edges over adjusted capacity
     - 170 (174 tracks)
     - 541 (569)
     - 291 (301)
     - 331 (340)
     - 255 (271)
     - 90 (90)

Placement overflow was 0.0985 in every trial, since the change follows
global placement. Every route ended with free tracks on all edges. The
``rx_clkN`` and ``reg_clk`` checks of T3 pass at both corners after the ECO
stage, hold at least +50.4 ps at SS and +15.9 ps at FF. T3's placed top
holds 63,205 cells (R25 60,235), 3.4% SLVT, with setup +44.2 ps against
its -50 ps target.

Without the tree stage's pass (T4), the tree's repair sized 12,738 of
19,679 resized cells down for area and the ECO stage repaired 1,976 nets
again. With it (T3) the ECO session counted no pins at or over limits and
repaired 4 nets.

Every limit from 80 to 95 ps left at most 2 edge buffers. T3's limits are
kept, 5 ps under the plain slew at which the rule acts on extracted wires,
while T5 shows that 95 ps still met it with less area. T3's setup after
the ECO stage rose by 35 ps over R25's, though setup after the route stage
varied by up to 74 ps between the trials, so part of that is the spread of the
flow. The ECO stage now mends hold more than edges: its hold
buffers rose from 733 to 1,976, since sharper edges make short paths
faster.

Open points
-----------

Sign-off, flat timing, the 1.1 GHz grade, power windows, equivalence and
the project checks were not run on any trial. The bound that the tool
derives moved from 113.201 ps in R25's route session to 71.263 ps in those
of T1, T3 and T4 (T2 and T5 warned of no pin), while the ECO
sessions counted no pins at or over limits. How the tool derives it was not found, so a later design may see a
lower bound.
