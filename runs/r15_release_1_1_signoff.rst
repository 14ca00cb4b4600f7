Run R15: make signoff of release 1.1, inferred clock gates
==========================================================

``make signoff`` ran as one command on a clean checkout of commit
``2f3b846`` with an empty ``build/``, after run R14 had stopped on the top's
old feed points. Synthesis now infers a clock gate for each bank of 3 to
32 flops that share an enable, at both levels, and the floorplan, clock
tree, scan and power scripts follow it. The RTL is still that of commit
``c2d8ec3``.

.. code-block:: text

   SIGNOFF PASS odm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS athenry_odm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS feed-points: signoff/athenry_odm.feed_points.toml is that of the placed top
   PASS xprop-test: no control output unknown after the minimum resets
   PASS scan-hops odm_port: 218 buffers on 210 of 5406 hops from flop to flop
   PASS scan-test odm_port: 16 chains of 317 to 363 flops, 5422 flops, 3 s
   PASS scan-hops athenry_odm: 2287 buffers on 1354 of 15148 hops from flop to flop
   PASS scan-test athenry_odm: 104 chains of 40 to 446 flops, 36876 flops, 7 s
   flat timing: PASS
   flat-timing-bad: all three bad inputs failed as expected
   clock report: PASS
   clock-report-bad: all three bad inputs failed as expected
   PASS power-windows athenry_odm: idle 6.93% of full load
   PASS cell-mix odm_port: SLVT 6.4% of cells (1381 of 21734), at most 28%
   PASS cell-mix athenry_odm: SLVT 2.0% of cells (1206 of 61682), at most 28%
   PASS floorplan-measures odm_port: utilization 51.0%, at most 53.5% (52% and 1.5 tolerance)
   PASS floorplan-measures athenry_odm: 4 partitions, widest channel 10.098 um, at most 12 um
   15 passed, 0 failed

The run took 93 minutes 39 seconds: the partition 53 s to its views and
7 min 58 s of sign-off, the top 25 s to placement, 13 min 42 s from the tree
to its views and 39 min 16 s of sign-off, and the project scripts 31 min
22 s, of which the power windows took 15 min 53 s while the release runs of
run R16 shared the machine. The final DEFs of both levels have the hashes of
run R14's. The sign-off runs wrote ``runs/signoff.csv`` anew. Equivalence
with the RTL (``equiv`` and ``rtl``) passed at both levels on netlists with
the inferred gates, as did the gate-level runs of the testbench.


Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R12 ``odm_port``
     - R15 ``odm_port``
     - R12 ``athenry_odm``
     - R15 ``athenry_odm``
   * - logic cells (buffers and ties aside)
     - 20,781
     - 18,373
     - 64,388
     - 49,061
   * - placed cells; whole block (four partitions and the top), against 110,000
     - 24,239
     - 21,734
     - 80,980; 177,936
     - 61,682; 148,618
   * - die
     - 7,828.5 um2
     - 7,511.7 um2
     - 64,499.0 um2
     - 60,632.8 um2
   * - utilization; widest channel
     - 52.1%
     - 51.0%
     - 10.098 um
     - 10.098 um
   * - setup slack, worst, SS
     - +9.3 ps
     - +0.8 ps
     - +11.5 ps
     - +31.9 ps
   * - hold slack, worst, FF
     - +9.7 ps
     - +8.3 ps
     - +7.4 ps
     - +11.0 ps
   * - flat timing, worst setup (SS) and hold (FF)
     - \-
     - \-
     - +14.6 ps, +6.5 ps
     - +15.2 ps, +10.1 ps
   * - clock-gating checks, inferred gates: setup (SS), hold (FF)
     - \-
     - \-
     - no inferred gate
     - 1,347 gates, +161.5 ps, +33.6 ps
   * - insertion; regional gate clock pins
     - \-
     - \-
     - 341.7 ps; 3.9 to 91.0 ps
     - 353.8 ps; 4.0 to 89.4 ps
   * - skew in a partition domain (``core_clk``, ``rx_clk``); across levels
     - \-
     - \-
     - 7.2 ps, 4.0 ps; 38.4 ps
     - 24.9 ps, 12.1 ps; 51.1 ps
   * - static IR drop
     - 0.086%
     - 0.085%
     - 1.00%
     - 1.01%
   * - clock slew, worst
     - 40.6 ps
     - 37.6 ps
     - 43.1 ps
     - 40.9 ps
   * - buffers on scan hops from flop to flop
     - 253 on 246 of 5,406
     - 218 on 210 of 5,406
     - 3,799 on 1,325 of 15,148
     - 2,287 on 1,354 of 15,148
   * - ECO stage: cells added, resized
     - 205, 161
     - 173, 227
     - 2,489, 1,340
     - 2,098, 1,065
   * - standard-cell power at TT, full load and idle; idle share
     - \-
     - \-
     - 98.64 mW, 8.94 mW; 9.06%
     - 80.05 mW, 5.55 mW; 6.93%
   * - SLVT share
     - 4.7%
     - 6.4%
     - 1.6%
     - 2.0%
   * - coverage, lines and branches; mutants caught
     - 98.6%, 99.1%; 28 of 30
     - 98.6%, 99.1%; 28 of 30
     - 98.8%, 98.4%; 27 of 30
     - 98.8%, 98.4%; 27 of 30

Every target of the job is met: the top has 49,061 cells of its own against
52,000, the partition 18,373 against 20,781, both dies are smaller than
release 1.0's, full-load power fell by 18.8% to 80.05 mW with the same
workload at TT, and idle stays at 6.93% of it, against 15%. The block
places 148,618 cells, 35% over the 110,000 first estimated, where release
1.0 placed 177,936. Full-load power counts 16.91 mW in the clock network,
and idle power fell more than full load, since the inferred gates also stop
the free registers that hold their values. Power and IR figures rest on the
SRAM's typical-only view and are estimates.

The partition's setup margin is the thinnest figure. Its worst paths are
``conf_`` inputs (``conf_trib_slots[6]``), whose budget leaves the
partition 150 ps of the period after uncertainty. Each carries an input
buffer and two hold buffers for the minimum input delay of 0 ps at FF, which
cost about twice as much at SS, and the capture flop's clock is taken early
on a tree one level deeper than in release 1.0. Skew within a partition
domain rose from 7.2 to 24.9 ps, as the gated flops of a partition domain
spread 12 ps before to 5 ps after the direct ones, whose mean they meet
within 1 ps (clock report). At the top the means of gated and direct flops
lie within 6.5 ps of each other in every region.


How the flow came to this
-------------------------

The first layouts with inferred gates were judged at the clock tree and the
ECO stage before this run. What each showed, and what was changed:

- Bank width. Without a bound, synthesis split every enable into banks of
  at most six flops, which an ``ICGx1`` drives without a tree: 1,939 gates
  at the top. Banks of up to 32 flops gave 764 gates and 1,600 fewer cells,
  with one or two buffer levels behind each gate. Below three bits a gate
  (0.262 um2) costs more than the multiplexers it replaces (0.117 um2 a
  bit).
- Gate sizes. The tree builder sizes each gate by its load. Held at
  ``ICGx1``, the partition's subtrees took 45 to 110 ps (mean 80); sized,
  17 to 87 ps (mean 55). Its first choice, the ``DC`` gates, has a clock
  pin of two shapes joined inside the cell, and the router joined them
  again in metal, which left two rings on clock nets that the ECO stage's
  wiring check stopped on. The ``DC`` gates are barred, and the tree builder
  takes ``ICGx2`` to ``ICGx4`` instead.
- Tree order. Each gate's subtree is built first. In the partition the
  trees from the clock pins then count the subtrees' delay: gated and direct
  flops of a domain arrive within 1 ps of each other on the mean. At the
  top, built from the ports and the regional gates' outputs as separate
  nets, the tree left the free ``rx_clk`` registers 140 ps before the
  partitions' line side and the regional gates 277 ps after the port, and
  hold failed on about 3,000 endpoints. Built from the ports alone over the
  subtrees, as in release 1.0, it counts the partitions' insertion again.
- Ungated control. Gated, the top's line-side control (clock control, line
  monitors, line reset synchronizers) came 45 ps after the other line-side
  flops that share the line inputs' budget. These run beside the regional
  gates and decide them, so synthesis leaves them ungated with the
  synchronizers and the FIFO pointers.
- Outline. The allowance for the tree and hold cells rose from 4% to 8%,
  since the gates' subtrees and their sizing took 3.8% of the scan-mapped
  cells in the first layout. The placed partition stands at 51.0%.
- Hold margins. With 10 ps of hold at FF, the partition's ``conf_`` inputs
  missed sign-off's setup by 0.2 ps, since the hold buffers that their
  minimum input delay calls for cost about twice as much at SS. The
  partition now keeps 8 ps (setup +0.8 ps). Flat timing read the top's line
  monitor inputs 6 ps worse in hold than the top alone (-0.4 ps on
  ``rx_clk3``), so the top keeps 10 ps instead of 5 (flat hold +13.7 ps).
- Clock-gating margin. ``set_clock_gating_check -setup`` was tried in
  synthesis and found to reach no integrated gate's check: with 0 and
  200 ps the enable of ``clockgate$_102`` was required at 911.1 ps either
  way. Synthesis's layout estimate already times each enable against a clock
  pin earlier than its registers by the tree behind the gate (825.4 ps for
  that enable). No enable failed after the tree, so no bank is ungated for
  its timing.

The ECO stage's buffers
-----------------------

Release 1.0's record compared 36 pins at or over limits in the route
session with about 8,900 in the ECO session, and about 1,900 buffers that
the ECO stage put in. The 36 were counted on run R10's earlier layout. On
one database both sessions read the same Liberty files in the same order,
the same constraints, wire settings, dont-use list, layers and hold margin,
and count the same pins: replayed on release 1.0's clock tree database, the
route session counted 8,349 and put in 1,829 buffers, the ECO session 8,897
and 1,930. Neither session reports a slew, capacitance or fanout violation of the
Liberty or the SDC. The pins are those of the router's own rule for nets
into or over hardened blocks, whose edges switching neighbours inside a
block may slow past a bound that it derives (113.2 ps in this run), which
the route stage only warns about and the ECO stage's repair acts on. The
tools' README quotes the messages.

One real difference was found and fixed: the SDC picks each port budget's
reference register when it is read, and the route session read it on the
clock tree database and the ECO session on the routed database before
extraction, so the two timed the same partition against different
references. Both now read the constraints again on the extracted wires, as
sign-off does, and their reports agree.
