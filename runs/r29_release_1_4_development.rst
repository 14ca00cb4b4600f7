Run R29: release 1.4, development builds and trials
====================================================

Release 1.4 was developed on three builds of both levels in the working
tree, from commit ``072c7bc`` (spare ports) to ``e611ff8`` (pin balance in
rounds), beside two sets of trials on copies of run R25's build: the scan
order and the trial trees of the top without its free-branch spare flops.
The edge-rule trials are run R28. Nothing here is a sign-off; the clock
report and the partition clock paths were read on the flow's own SPEF
(``views/*.spef``), not on sign-off's parasitics.

Spare ports
-----------

With ``spare_in`` and ``spare_out`` in the partition's RTL, the partition's
netlist changed enough to move 708 of its 758 pins under the pin placer,
and its outline rule gave 1,567 sites a row in place of 1,570 (3,287.4 um2
of scan-mapped cells, against 3,293.2 in release 1.3). The floorplan now
keeps release 1.2's outline (``CORE_OUTLINE = 314:1570``) and places the
pins from a list of release 1.2's layout (``flow/odm_port/pins_release_1_2.txt``,
written by ``flow/athenry_odm/pin_places.py`` from run R22's partition),
and the pin table of the next floorplan equalled release 1.3's with the
eight spare pins added (``spare_in[0:3]`` at 0.684 to 0.396 um and
``spare_out[0:3]`` at 84.396 to 84.684 um on M5).

The first build's partition passed its equivalence with the RTL in the
flow (``EQUIVALENT``) and these checks of the sign-off command, and the top
passed the checks that had stopped on the layout-only pins in run R24:

.. code-block:: text

   signoff run signoff/odm_port.toml --only structure,equiv,rtl,crossings,sdc,constrained,slack,clocks
   PASS  structure    7 of 7 items passed
           note: constant outputs that are listed: 4
   PASS  equiv        5 of 5 items passed
   PASS  slack        30 of 30 items passed
   SIGNOFF PARTIAL odm_port (not signed off): 8 passed

   signoff run signoff/athenry_odm.toml --only structure,equiv,rtl,crossings,gatesim
   PASS  structure    7 of 7 items passed, 29 s
   PASS  equiv        6 of 6 items passed, 58 s
   PASS  rtl          7 of 7 items passed, 472 s
   PASS  crossings    7 of 7 items passed, 622 s
   PASS  gatesim      24 of 24 items passed, 1620 s

The spare check with the new pin rules passed at both levels on every
build (205 and 671 spare cells), and failed on the first build's old top,
whose spare inputs were tied to band clusters' low nets ("is one of 17 loads
of spare_band_00_low, not its only one").

Skew across the levels
----------------------

The tree stage balances the four partition pins after the gate moves. A
buffer behind a regional gate's output made its pin earlier, not later
(``u_port0/core_clk`` 21.1 ps short before, 28.7 to 38.4 ps short with a
BUFx2 to BUFx8 there), because it took the long trunk wire off the gate, so
the buffers go in front of the pins. The balance holds on placement
estimates at the tree stage, but the extracted wires of the routed top
spread the pins again:

.. list-table::
   :header-rows: 1

   * - Build
     - Pins at the tree stage (estimate)
     - Pins on the routed top (SPEF)
     - Across the levels
   * - R25
     - \-
     - 171.3 to 202.7 ps (31.4)
     - 72.4 ps
   * - first, one buffer a pin
     - 227.4 to 234.6 ps (7.2)
     - 189.3 to 217.8 ps (28.5)
     - 58.0 ps
   * - third, rounds of pairs
     - 254.0 to 258.4 ps (4.4)
     - 228.5 to 245.5 ps (17.0)
     - 69.6 ps

The estimates read the pins 14 to 61 ps later than extraction, most on
the eastern partitions, whose paths cross the top on long trunk nets (the
routed trunk runs on M6, 161 of 165 um of the longest net). Neither a
clock wire resistance of M6 in the estimate (0.5 ps change) nor global
route parasitics (288.2, 264.4, 259.0 and 243.2 ps) brought them nearer.
On the third build the extra buffer in front of every pin moved the
partitions' flops to 344.7 to 398.9 ps while the top's earliest register
stayed at 329.4 ps, so the spread across the levels grew although the pins
came closer. The stage now takes, among balances within 7 ps, the one with
the earliest latest pin (251.7 to 258.4 ps at the tree stage); run R30
read it at 64.0 ps across the levels.

After run R30 the third build's routed top (its ECO database) was read on
extracted wires in a session of its own, and its trees were evened out by
the layout tool's repair of routed clock trees (``even_out_routed_clock_trees``
in ``tools/layout.tcl``, aiming at 40 ps), which reroutes and extracts each
round and takes back a round that loses. It took 30 s and left no wiring
fault:

.. list-table::
   :header-rows: 1

   * - Extracted wires
     - Partition pins
     - The top's own ``core_clk`` sinks
     - ``core_clk`` skew, the tool's count
     - Hold at FF
   * - before
     - 234.1 to 251.5 ps (17.4)
     - 329.4 to 387.2 ps (57.8)
     - 89.1 ps
     - +10.8 ps
   * - after
     - 249.4 to 255.6 ps (6.2)
     - 354.5 to 395.2 ps (40.7)
     - 65.1 ps
     - +3.5 ps

The ECO stage's repair that follows restores the 10 ps hold margin. The
ECO stage of the top now evens out its trees this way before its repair
(``ECO_CLOCK_SKEW``), the third attempt on the skew goal. A fourth
development build, from the top's tree stage of commit ``46de441`` on, took
the router's count of ``core_clk`` skew from 89.0 to 65.4 ps in the ECO
stage, which then ended at +55.1 ps of setup at SS and +10.5 ps of hold at
FF with 21 edge buffers, and the clock report on the flow's SPEF read
44.5 ps across the levels, every ``core_clk`` region within 362.6 to
407.1 ps. No sign-off ran on it.

Idle power: the free-branch spare flops
---------------------------------------

``make LEVEL=athenry_odm tree-without-free-spares`` builds the top's tree
stage on R25's placed database with the clock pins of the 52 free-branch
spare flops taken off, and ``make running-tree`` reads the part of the
``core_clk`` tree that runs in idle on placement estimates at TT, 1.0 GHz.
Its buffer counts and masters equal run R27's for releases 1.2 and 1.3, and
its power reads 1.821 and 2.039 mW against R27's 1.787 and 1.994 mW on the
final builds. The tree builder is deterministic: the same stage on the same
database gave the same DEF byte for byte.

.. list-table::
   :header-rows: 1

   * - Tree
     - Free spares on it
     - Buffers
     - x4/x8/x12/x16f
     - Switched cap
     - Power
   * - R22
     - 0
     - 178
     - 114/18/26/20
     - 2,495.5 fF
     - 1.821 mW
   * - R25
     - 52
     - 149
     - 27/51/21/50
     - 2,634.0 fF
     - 2.039 mW
   * - R25 without the free spares
     - 0
     - 155
     - 68/50/10/27
     - 2,497.0 fF
     - 1.812 mW
   * - clusters with free flops within 25 um of their grid cell
     - 50
     - 209, 210
     - 120/50/10/29
     - 2,653 to 2,670 fF
     - 2.008, 2.047 mW
   * - clusters with free flops within 25 um of the cluster
     - 40
     - 119 to 127
     - 22/67/21/17
     - 2,473 to 2,499 fF
     - 1.707 to 1.770 mW

The spare sinks account for the whole rise of the running tree (0.227 mW
of 0.218 mW on the tree stage's estimates); R25's placement without them
gives R22's figure within 0.01 mW, so the tree builder's own clustering of
the changed netlist adds nothing. Internal power rose more than switching
(+0.149 and +0.068 mW): with the spares the builder takes 50 to 57
BUFx16f, without them 27 to 29. All 52 spares hang under one trunk buffer,
19.7 um from their leaf buffer on average (65 um at most), and two BUFx8
leaves drive only spare flops. The effect is not additive: keeping only 12
or only 40 of them also stays low, and one gated flop taken off moves the
tree by up to 0.03 mW.

The plan's rule, free-branch flops within 25 um of the cluster's grid cell,
keeps 50 of the 52 clusters and its trees stay high. Counted from the
cluster's own site, 40 keep one and the trees come out below release 1.2,
but the second build failed the spare check with that rule:

.. code-block:: text

   FAIL spare-check athenry_odm: distance: 107 logic cells over 25 um from a spare flop on core_clk,
        worst u_path2.u_fill_remove.held_block[3][18]$_DFFE_PP_ at 220.1 142.7 um, 30.4 um from spare_band_24_flop2

The flow keeps the plan's rule. Placing each free-branch spare flop beside
the free-branch flops of its cluster's area, where the tree already has a
leaf, is the next attempt if the idle goal is missed.

Scan hops
---------

R25's top had 3,825 hop buffers, 2,988 of them on 777 hops between
different clock branches (``buffer0`` to ``buffer3`` against ``core_clk``),
since its chains were height bands of the whole ``core_clk`` domain. Each
chain now holds one clock branch, and the eight enable flops of the
regional gates are ordered at their gates, where placement moves them. On
a copy of R25's build, without the edge change, the top took 690 hop
buffers (70 on hops that touch a spare flop, none between branches, at most
3 on one hop, longest chain 481 flops), and the partition's scan stage wrote
the same database as before. On the third build, with the edge change:

.. code-block:: text

   PASS scan-hops odm_port: 166 buffers on 164 of 5446 hops from flop to flop, 5 on 5 of 62 hops that touch a spare flop; longest chain 369 flops
   PASS scan-hops athenry_odm: 1296 buffers on 1142 of 15283 hops from flop to flop, 75 on 66 of 199 hops that touch a spare flop; longest chain 482 flops

The sharper edges of the edge change make short paths faster, so hold
takes more buffers than on the trial without it.

Third build, other figures
--------------------------

The top's ECO stage added 29 edge buffers (mean 58.0 ps, worst setup
slack through one +50.9 ps, none on a failing path; R25 1,540) and ended
at +50.9 ps of setup at SS on ``core_clk`` (+66.2 ps before it), with the
stage's 50 ps margin. The spare check passed at both levels (nearest gates
within 21.9 and 22.4 um, flops within 21.1 and 21.6 um). Power, IR drop,
flat timing and the sign-off command were not run on it.
