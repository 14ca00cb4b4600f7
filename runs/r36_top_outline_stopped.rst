Run R36: the top on the abstract's outline, stopped after routing
=================================================================

``make signoff`` ran on a clone of commit ``9c73f70`` with a copy of run
R34's build, so that make redid the top from its floorplan on and found the
partition's stages up to date. The commit holds the top's die at the
outline of chip integration's abstract (391.500 x 155.250 um) and stops the
floorplan on a listed pin that touches no edge of the die. The run was
stopped by ending its own process group once the top was routed, because
the top's placement had added about 4,800 buffers that nothing asked for.

The floorplan
-------------

Run R34 had grown the band by one row, so its die was 391.500 x 155.520 um
and the north-edge pins (``cli_*``), placed at their listed coordinates,
stood 0.27 um inside the north edge. The floorplan now takes the die from
the abstract and reports the band's row use against the sizing rule:

.. code-block:: text

   abstract die 391.500 x 155.250 um; the sizing rule alone gives 155.520 um high
   die 391.500 x 155.250 um, core (2.160 2.160) (389.340 153.090) um
   south strip 6.480 um, band 57.510 um: 14.580 um under the SRAMs and 9.330 um over them
   top cells 9186 um2 scan-mapped (flops 5541), 10367 um2 with hold buffers and tree, band rows 18839 um2, 55.03% used (sizing rule 55%)
   pins: 1376 from flow/athenry_odm/pins_release_1_2.txt

With the abstract's outline left out (``ABSTRACT_DIE=``), the same stage on
the same netlist stops on the first north-edge pin, which is the fault of
R34 caught:

.. code-block:: text

   pins: cli_data0[0] at (97.728 155.166) is off the die's 391.500 x 155.520 um edge

The placement
-------------

The placement stage's last repair pass, which may use every move, started
with no failing path (+29.2 ps, where the stage needs -50 ps). It judges
paths with an allowance for the wires to come, so it saw four ends fail by
46.4 ps, and it resized 19,927 cells and put 4,917 buffers in to clear
them, ending at +68.9 ps (the repair's table is in the tools' notes).

The placed top had 68,144 cells against 63,307 in R34, whose same pass was
taken back because it ended worse than it began. The routed top had 72,941
cells (R34 67,829), +10.6 ps of ``core_clk`` setup on the router's
parasitics and no violation left by the detailed router.

Fix: the pass with every move runs only while a path still fails after
the threshold swaps and sizing (commit ``526d180``). The next run, R37,
placed the top in 63,334 cells at +29.2 ps.
