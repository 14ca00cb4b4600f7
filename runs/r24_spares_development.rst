Run R24: spare cells, development build
=======================================

The first layouts of release 1.3, at commits ``6054d5d`` to ``a2d91be``,
built both levels with spare cells and with the partition's spare pins,
and ran parts of the sign-off command on them. Three things were decided
here: the spare pins are left out, the top's pins are taken from release
1.2's layout, and the measured cost of a spare gate replaces the plan's
estimate.

Spare pins
----------

The floorplan put ``spare_in[0:3]`` west of the ``conf_*`` pins (0.396 to
0.684 um along the north edge) and ``spare_out[0:3]`` east of the ``stat_*``
pins (84.396 to 84.684 um), each on a spare ``core_clk`` flop below its pin,
and the top tied each spare input to the ``_low`` net of the nearest band
cluster. The partition's equivalence with the RTL passed once the flow's
job held the netlist-only inputs at 0. The partition's sign-off passed
every check that ran before it was stopped (placement, size, structure,
design, equiv, rtl, crossings, lvs, grid, routing, corners, parasitics,
slack, electrical, clocks, sdc, constrained, exceptions and, at 1.0 GHz,
power). The top's logic checks did not:

.. code-block:: text

   signoff run signoff/athenry_odm.toml --only structure,equiv,rtl,gatesim,crossings
   PASS  structure    7 of 7 items passed
   FAIL  equiv        5 of 6 items passed
           fail macros: 16 of 3316 macro inputs differ from the synthesised netlist:
           u_port3/spare_in[0], u_port3/spare_in[1], u_port3/spare_in[2], u_port3/spare_in[3], ...
   PASS  rtl          7 of 7 items passed
   PASS  crossings    7 of 7 items passed

   gatesim/final/build.log
   %Error-PINNOTFOUND: .../gatesim/final/flat.sv:81661:6249: Pin not found: 'spare_in'
   %Error-PINNOTFOUND: .../gatesim/final/flat.sv:81661:6288: Pin not found: 'spare_out'

The top's gate-level runs take each partition as its RTL, which has no
spare pins, and the netlist that the command writes from the layout names
every pin of the partition's abstract, the open outputs too. The
equivalence of the final netlist with the synthesized one found the tied
inputs against the open ones of synthesis; holding ``odm_port/spare_in[N]``
at 0 under ``[[inserted]]`` did not change that. The plan allows for this
case: the spare pins are left out of the layout (``SPARE_INPUTS`` and
``SPARE_OUTPUTS`` of the partition are empty) and stand as a known
weakness. The gate-level runs of the partition, its function checks, its
DRC and IR drop, and every check of the top but the four above were not
run on this build.

Pins of the top
---------------

The new top netlist moved 698 of the top's 1,376 signal pins along the west
and north edges under the pin placer, against the committed pin table of
release 1.2. The top's floorplan now places every port from
``flow/athenry_odm/pins_release_1_2.txt``, written by
``flow/athenry_odm/pin_places.py`` from run R22's routed top, and the pin
table of the next floorplan equalled release 1.2's.

Hand-off floorplan stage
------------------------

``make top`` is called from the partition's make, whose exported
``CORE_UTILIZATION``, ``PLACE_GROWTH``, ``CORE_ASPECT_RATIO`` and
``UTILIZATION_TOLERANCE`` reached the top, which leaves them unset. The
floorplan stamp of ``make signoff`` held ``CORE_UTILIZATION=52``,
``PLACE_GROWTH=4`` and ``CORE_ASPECT_RATIO=1``, and a direct
``make LEVEL=athenry_odm handoff`` found them empty and ran the floorplan
again (run R23). ``make top`` now takes these four out of the environment.
After ``make top`` of this build, ``make LEVEL=athenry_odm backend`` ran
no stage before the clock tree.

Cost of a spare gate
--------------------

``make spare-cost`` times a path at SS through an ``NAND2x1`` driver with
a spare of each function taking one of its loads, beside the path (1 um
legs) and 25 um away, with the flow's M2 wire RC (0.0462 kohm and
0.1845 fF a um) and the kit's RVT cells. A spare at the bound adds 101.1 ps
(buffer) to 134.4 ps (NOR2) to the path, one beside it 22.9 ps (inverter)
to 45.6 ps (XOR2). The plan had estimated 70 to 90 ps and 38 ps: the
driver loses 25 to 31 ps on the leg as estimated, but each 25 um leg adds
3.6 to 4.1 ps of its own, the spare receives a 120 ps edge and takes 63 to
75 ps, and the slow edge back costs the next gate about 23 ps.

Layout figures
--------------

The partition holds 16 clusters, 201 spare cells with the pin flops
(1.35% of its logic cells), and every cell lies within 21.8 um of a spare
of each gate function and within 21.1 um of a spare flop of each branch
near it. The first partition with spares and spare pins read +2.1 ps of
setup at SS and +11.3 ps of hold at FF on ``core_clk`` in its ECO stage at
1.1 GHz (run R22: +11.4 ps of setup), and the last one of this build,
without spare pins, +9.5 ps and +8.4 ps. The top holds 52 clusters, 655
spare cells (1.63%), every band cell within 22.4 um of a spare gate and
21.7 um of a spare flop of each branch, and its ECO stage read +50.8 ps
(R22: +52.1 ps).
