Run R37: the top's tree stage, stopped
======================================

``make signoff`` ran on the clone of run R36 at commit ``526d180``, where
the top's placement runs its repair with every move only while a path
fails. Make redid the top from its placement on. The run was stopped by
ending its own process group after the top's tree stage, because the tree
stage had done what R36's placement did, and had moved the four partition
pins later than they needed to be.

The placement
-------------

The placement's last pass did not run. The placed top had 63,334 cells
(R36 68,144, R34 63,307) and +29.2 ps of ``core_clk`` setup, where the
stage needs -50 ps.

The tree stage's repair
-----------------------

The stage's repair of setup and hold started with every path met
(+14.8 ps) and still worked toward its allowance for the wires to come:
it put 4,731 buffers in and resized 19,027 cells, and ended at +30.7 ps,
before 1,481 hold buffers (the repair's table is in the tools' notes).
In run R34 the same pass was taken back. Fix: the top's tree stage has a
script of its own, which repairs setup only while a path fails and hold as
before (commit ``4cec3bb``). The partition's stage is unchanged.

The partition pins
------------------

The balance of the four partition ``core_clk`` pins counted every spread
up to 2 ps inside the 9 ps window alike. No buffer in front of a pin added
less than 22 ps, so a spread of 7 ps or less needed a buffer in front of
every pin:

.. code-block:: text

   round 1: u_port0 194.9, u_port1 221.5, u_port2 238.0, u_port3 237.5, spread 43.1 ps
   round 2: u_port0 261.0, u_port1 266.1, u_port2 262.7, u_port3 262.1, spread 5.1 ps
   top core_clk sinks 15068, 314.7 to 361.6 ps

In run R34 the partitions' flops arrived 108 to 146 ps after the tree
stage's figures for their pins (sign-off's parasitics, clock report), so
these pins put the partitions' flops at about 369 to 412 ps, all after the
top's latest sink. R34's balance had done the same, from 218.4-235.1 ps to
257.9-263.2 ps, and that is the larger part of its 88.1 ps across the
levels. Fix: every spread inside the window counts alike (same commit). On
the same placement a trial of the tree stage with both fixes gave:

.. code-block:: text

   round 2: u_port0 238.7, u_port1 245.6, u_port2 238.0, u_port3 237.5, spread 8.1 ps
   top core_clk sinks 15068, 314.7 to 361.6 ps
   cells 65470, area 43662.3 um2, utilization 74.7%

with +14.7 ps of setup, no setup repair and 1,623 hold buffers. The top's
own sinks still span 46.9 ps at the tree stage, so the goal of 50 ps
across the levels rests on the ECO stage's evening of the routed trees.
Run R38 is the next ``make signoff``.
