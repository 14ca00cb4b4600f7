Integration notes
=================

Athenry-ODM is one of four identical blocks of the chip, each serving four OTU4
lines. It is handed over as the routed top ``athenry_odm`` with its four
copies of the hardened partition ``odm_port``, and these notes give what chip
integration must provide and what it can rely on. Ports, registers and reset
behaviour are specified in the interface page. These notes describe release
1.5, whose RTL mends three faults of release 1.4 and whose layout is
signed off and handed over (see Changes in release 1.5). Figures are from
run R31 at commit ``20ab775`` where a section names that run or release
1.4; the sections that do not name it give release 1.3's figures from run
R25, which releases 1.4 and 1.5 keep unless the changes below say
otherwise. Release 1.5's figures are given under its changes and in the
record of run R39.

Changes in release 1.5
----------------------

Release 1.5 mends three faults of release 1.4 that could be shown at the
top-level ports (Design review, section Faults of release 1.4 at the
ports). The RTL changes in the register bridge, the GMP decoder and the
reset of the line monitors, and both levels were laid out again from it on
the same two grades, outlines and pins: the partition by the release 1.4
flow, the top by that flow with its die held at the abstract's outline and
with its placement and tree stage changed (run R39).
Integration sees the changes below against release 1.4.

Register port
   A core reset can no longer be missed by the register side. ``cfg_ack``
   stays 1 until ``cfg_req`` falls, also across a core reset, and an
   access whose ``cfg_ack`` the host first samples after ``core_rst_n``
   has risen has taken effect after the reset (interface, section
   Resets). The access bound of 12 ``reg_clk`` cycles now counts from the
   latest of ``cfg_req`` rising, ``cfg_ack`` falling and the end of a
   reset. The bridge takes ``core_rst_n`` through a synchronizer of its own
   on ``reg_clk``.

GMP
   The JC bytes are read in the layout of ITU-T G.709, Annex D (CnD and
   its CRC-5 in bits 4 to 0 of JC4 to JC6). A far-end mapper that follows
   the standard no longer raises ``CRC_ERROR_COUNT``.

Line reset
   ``rx_rst_nN`` no longer clears the line monitor, so the ``lineN`` gate
   stays open through a line reset, ``LINE_DOWN_COUNT`` does not count
   it, and the line is framed from the first frame alignment signal that
   the line side takes after the reset. The core reset clears the line
   monitors.

Pins and outline
   Both outlines and every pin are those of release 1.4. The top's cells
   with their allowances now fill 55.03% of the band's rows, and the die
   stays 391.500 x 155.250 um, which the floorplan takes from the abstract
   (specification, section Floorplan).

Layout figures
   From run R39, against release 1.4's run R31: setup at SS +14.0 ps in
   the partition, +145.2 and +54.2 ps at the top at 1.0 and 1.1 GHz, and
   +119.9 and +28.9 ps flat; hold at FF +9.4 ps in the partition, +11.8 ps
   at the top and +9.4 ps flat. Insertion reaches 369.9 ps, the regional
   gates' clock pins are 3.9 to 74.5 ps after their source, and skew within
   each partition domain is 24.2 ps (``core_clk``) and 11.7 ps
   (``rx_clk``). Every limit is met. Idle is 5.99 and 6.52 mW, 7.22% and
   7.40% of full load, within the goals of release 1.4 (7.25% and 7.45%).
   Three of its goals are missed: ``core_clk`` skew across the levels is
   64.0 ps (46.9 ps in release 1.4, goal 50 ps), full load 82.92 and
   88.11 mW (80.75 and 85.69 mW, goal not above 80.87 and 85.82 mW), and
   the partition's scan hops carry 240 buffers (166, goal 179). IR drop is
   0.102% in the partition and 1.010% at the top at 1.0 GHz (estimates).

Changes in release 1.4
----------------------

Release 1.4 gives each partition four spare inputs and four spare outputs,
and recovers what release 1.3's spare cells had cost in clock skew, idle
power, scan hop buffers and the ECO stage's edge buffers, on the same two
grades of ``core_clk`` and in the same outlines (run R31). Integration sees
the changes below against release 1.3.

Pins and outline
   The die, the partitions' outline and the top's pins are unchanged. Each
   partition gains ``spare_in[3:0]`` west of ``conf_*`` and
   ``spare_out[3:0]`` east of ``stat_*`` on its north edge, and its other
   pins keep their places. The top ties each partition's ``spare_in`` low
   and leaves its ``spare_out`` open. See Spare pins.

Views
   The Liberty views, LEF, netlists and SPEF hold the release 1.4 layouts.
   The partition's views of earlier releases lack the spare pins and must
   not be used with release 1.4.

Clock tree
   The tree stage balances the four partitions' ``core_clk`` pins within
   9 ps with buffers in front of the earlier pins, and the top's ECO stage
   evens out the routed trees on extracted wires. Insertion at SS reaches
   411.2 ps on ``core_clk`` (360.4 ps in release 1.3), skew within each
   partition domain is 34.7 ps on ``core_clk`` and 16.3 ps on ``rx_clk``,
   and 46.9 ps on ``core_clk`` across both levels (72.4 ps). The regional
   gates' clock pins are 3.9 to 120.7 ps after their clock pins.

Scan
   Each chain keeps to one clock branch, and the spare flops have branches
   of their own, so the top's scan hops carry 1,066 hold buffers (3,825 in
   release 1.3). Chains, their count and the longest (482 flops) are as
   listed under Scan.

Power
   Standard-cell power at TT is 80.75 mW at full load and 5.67 mW idle at
   1.0 GHz, and 85.69 mW and 6.17 mW at 1.1 GHz (estimates), against
   80.87, 5.98, 85.82 and 6.52 mW in release 1.3. Idle is 7.02% and 7.20%
   of full load. The top's ECO stage returns cells with setup slack beyond
   its 50 ps margin to RVT, and the top's SLVT share is 4.5%.

Timing
   Setup at SS on ``core_clk`` is +23.5 ps in the partition, +134.0 and
   +56.5 ps at the top, and +110.0 and +19.0 ps flat, at 1.0 and 1.1 GHz.
   Hold at FF is +8.1, +10.6 and +8.1 ps.

Changes in release 1.3
----------------------

Release 1.3 is the layout of release 1.2 with spare cells in the base
layers of both levels, on the same RTL, at the same two grades of
``core_clk`` and in the same outlines (run R25). Integration sees the
changes below against release 1.2.

Pins and outline
   The die, the partitions' outline and every pin are those of release
   1.2, and the pin tables below are unchanged. The top's floorplan places
   its pins from a list written from release 1.2's layout, since a new top
   netlist moves them under the pin placer.

Spare cells
   Both levels carry spare cells for metal-only fixes, 192 in each
   partition and 655 at the top, described under Spare cells. They take
   no part in the function, and the spare flops stand in the scan chains.
   The partitions have no spare pins.

Views
   The Liberty views, LEF, netlists and SPEF hold the release 1.3 layouts.
   The views of release 1.2 must not be used with release 1.3, although
   the pins agree.

Clock tree
   The structure and budgets are those of release 1.2, and the spare
   flops are sinks of the tree like any other flop. Insertion at SS
   reaches 360.4 ps on ``core_clk`` (375.8 ps in release 1.2), skew within
   each partition domain is 33.8 ps on ``core_clk`` and 19.9 ps on
   ``rx_clk`` (26.3 and 20.2 ps), and 72.4 ps on ``core_clk`` across both
   levels (46.8 ps), since partition 0's core side arrives about 26 ps
   before the other three's: the tree builder left one buffer between
   partition 0's regional gate and its pin, where the others have two or
   three (run R27).

Power
   Standard-cell power at TT is 80.87 mW at full load and 5.98 mW idle at
   1.0 GHz, and 85.82 mW and 6.52 mW at 1.1 GHz (estimates), against
   80.71, 5.70, 85.63 and 6.21 mW in release 1.2. Idle rose from 7.06% to
   7.40% of full load at 1.0 GHz and from 7.25% to 7.60% at 1.1 GHz. The
   spare flops that run in idle draw 0.069 mW of the 0.282 mW rise at
   1.0 GHz, and the part of the top's ``core_clk`` tree that runs in idle,
   rebuilt with larger buffers, 0.206 mW (run R27).

Changes in release 1.2
----------------------

Release 1.2 is one layout of the same RTL as release 1.1, built for
``core_clk`` at 1.1 GHz and signed off at both 1.0 GHz and 1.1 GHz (runs
R22 and R23). A chip may run the block's core clock at either frequency, or
anywhere between them, and integration sees the changes below against
release 1.1. ``rx_clkN``, ``reg_clk`` and the shift mode are unchanged.

Clocks
   ``core_clk`` may run at up to 1.1 GHz (0.909 ns), with the same 30 ps of
   setup uncertainty. The hand-off SDC comes in one file for each grade and
   mode (``NAME.func.1000.sdc``, ``NAME.func.1100.sdc`` and so on), which
   differ in the core period and in the figures that follow it: the
   crossing bound, 200 ps less than the period, and the scan budgets of the
   functional mode.

Port budgets
   The client ports of each port now count their 400 ps budgets from one of
   that port's own client output registers, in place of one register for
   all four ports. Each is the register whose clock arrives nearest the
   register nearest the mean, so the budgets seen at the pins stay where
   they were. The hand-off SDC names these four registers. The MAC sees
   the same ready timing as before: ``cli_readyN`` is captured in a flop
   and may arrive up to 400 ps after the edge.

Partition budgets
   A partition's ``conf_*`` and ``core_reset`` inputs keep 300 ps of each
   path for the partition, in place of 150 ps, and its outputs 150 ps. This
   concerns only those who time a partition alone. Its Liberty views are
   timed from its layout as before.

Outline and pins
   The outline was derived again from the synthesis for 1.1 GHz. A
   partition is 86.940 x 86.940 um (86.670 x 86.670 um in release 1.1)
   and the top 391.500 x 155.250 um (391.230 x 154.980 um). Every pin keeps
   its edge, layer and width, and the pins moved along their edges.

Views
   The Liberty views hold the timing of the release 1.2 layout, and serve
   both grades. The views of release 1.1 must not be used with release 1.2.

Clock tree
   The structure and budgets are those of release 1.1. Insertion at SS
   reaches 375.8 ps on ``core_clk`` (353.8 ps in release 1.1), skew within
   each partition domain is 26.3 ps on ``core_clk`` and 20.2 ps on
   ``rx_clk``, and 46.8 ps on ``core_clk`` across both levels. Release
   1.2's clock figures are timed on sign-off's parasitics, release 1.1's on
   the flow's own.

Power
   Standard-cell power at TT is 80.71 mW at full load and 5.70 mW idle at
   1.0 GHz, and 85.63 mW and 6.21 mW at 1.1 GHz (estimates), against
   80.05 mW and 5.55 mW in release 1.1. The feed points follow the new
   die, 257 on the VDD straps and 252 on the VSS straps.

Changes in release 1.1
----------------------

Release 1.1 infers clock gates in synthesis at both levels. The RTL, ports,
registers, clocks, resets and port budgets are those of release 1.0, and
integration sees the following changes.

Outline and pins
   The partition outline was derived again from the smaller netlist. A
   partition is now 86.670 x 86.670 um (88.398 x 88.560 um in release 1.0)
   and the top 391.230 x 154.980 um (398.142 x 162.000 um). Every pin keeps
   its edge, layer and width, but the pins moved along their edges, and
   their order along an edge changed with them, bit order within buses
   included.

Views
   The partition's Liberty views hold the timing of its release 1.1 layout,
   whose clock paths now pass through the inferred gates, and its LEF holds
   the new outline and pins. The top's views change in the same way, and
   the views of release 1.0 must not be used with release 1.1.

Power
   Standard-cell power at TT is 80.05 mW at full load and 5.55 mW idle,
   against 98.64 mW and 8.94 mW in release 1.0 (estimates). The feed points
   changed with the outline (see Power).

Clock tree
   The 1,347 inferred gates are leaves inside each region's tree, below its
   regional gate (see Regional clock gates). Insertion at SS now reaches
   353.8 ps on ``core_clk`` (341.7 ps in release 1.0). Skew within each
   partition domain is 24.9 ps on ``core_clk`` and 12.1 ps on ``rx_clk``
   (7.2 and 4.0 ps), and 51.1 ps on ``core_clk`` across both levels
   (38.4 ps), within unchanged limits. The regional gates' clock pins arrive
   4.0 to 89.4 ps after their clock port (3.9 to 91.0 ps).

Scan
   The 104 chains keep their ports and clocks, but their lengths changed.
   The flops behind one inferred gate are consecutive in their chain, and
   the buffers on the scan hops are given in Scan.

Outline and pins
----------------

The top is 391.500 x 155.250 um and routes on M1 to M7. The partitions
are 86.940 x 86.940 um each and route on M1 to M6. Every signal pin of the top
is 24 nm wide. Pins on the west edge are on M4 and those on the south and
north edges on M5, all on the routing grid. Positions run from the south
west corner, along the edge. The table is written by ``flow/pin_table.py``
from the final DEF.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layer
     - Position along the edge (um)
   * - ``rx_rst_n0``
     - 1
     - west
     - M4
     - 96.684
   * - ``rx_rst_n1``
     - 1
     - west
     - M4
     - 96.780
   * - ``rx_rst_n2``
     - 1
     - west
     - M4
     - 96.876
   * - ``rx_rst_n3``
     - 1
     - west
     - M4
     - 96.972
   * - ``scan_in``
     - 104
     - west
     - M4
     - 97.068 to 152.844
   * - ``scan_en``
     - 1
     - west
     - M4
     - 97.164
   * - ``core_clk``
     - 1
     - west
     - M4
     - 97.740
   * - ``scan_out``
     - 104
     - west
     - M4
     - 103.404 to 121.356
   * - ``cfg_rdata``
     - 32
     - west
     - M4
     - 105.228 to 111.180
   * - ``cfg_wdata``
     - 32
     - west
     - M4
     - 107.340 to 113.196
   * - ``cfg_addr``
     - 16
     - west
     - M4
     - 108.300 to 153.036
   * - ``cfg_ack``
     - 1
     - west
     - M4
     - 111.852
   * - ``cfg_req``
     - 1
     - west
     - M4
     - 111.948
   * - ``cfg_write``
     - 1
     - west
     - M4
     - 112.620
   * - ``reg_clk``
     - 1
     - west
     - M4
     - 113.292
   * - ``reg_rst_n``
     - 1
     - west
     - M4
     - 113.388
   * - ``core_rst_n``
     - 1
     - west
     - M4
     - 116.844
   * - ``line_data0``
     - 128
     - south
     - M5
     - 32.364 to 79.500
   * - ``rx_clk0``
     - 1
     - south
     - M5
     - 56.268
   * - ``line_frame0``
     - 1
     - south
     - M5
     - 64.812
   * - ``line_valid0``
     - 1
     - south
     - M5
     - 67.404
   * - ``line_data1``
     - 128
     - south
     - M5
     - 129.132 to 176.268
   * - ``rx_clk1``
     - 1
     - south
     - M5
     - 153.036
   * - ``line_frame1``
     - 1
     - south
     - M5
     - 161.580
   * - ``line_valid1``
     - 1
     - south
     - M5
     - 164.172
   * - ``line_data2``
     - 128
     - south
     - M5
     - 225.900 to 273.036
   * - ``rx_clk2``
     - 1
     - south
     - M5
     - 249.804
   * - ``line_frame2``
     - 1
     - south
     - M5
     - 258.348
   * - ``line_valid2``
     - 1
     - south
     - M5
     - 260.940
   * - ``line_data3``
     - 128
     - south
     - M5
     - 322.668 to 369.804
   * - ``rx_clk3``
     - 1
     - south
     - M5
     - 346.572
   * - ``line_frame3``
     - 1
     - south
     - M5
     - 355.116
   * - ``line_valid3``
     - 1
     - south
     - M5
     - 357.708
   * - ``cli_data0``
     - 132
     - north
     - M5
     - 42.156 to 98.988
   * - ``cli_tag0``
     - 3
     - north
     - M5
     - 47.244 to 65.772
   * - ``cli_ready0``
     - 1
     - north
     - M5
     - 60.684
   * - ``cli_valid0``
     - 1
     - north
     - M5
     - 60.876
   * - ``cli_empty0``
     - 1
     - north
     - M5
     - 66.444
   * - ``cli_data1``
     - 132
     - north
     - M5
     - 136.620 to 195.756
   * - ``cli_ready1``
     - 1
     - north
     - M5
     - 151.692
   * - ``cli_valid1``
     - 1
     - north
     - M5
     - 151.884
   * - ``cli_tag1``
     - 3
     - north
     - M5
     - 156.108 to 194.988
   * - ``cli_empty1``
     - 1
     - north
     - M5
     - 159.372
   * - ``cli_data2``
     - 132
     - north
     - M5
     - 205.644 to 261.900
   * - ``cli_tag2``
     - 3
     - north
     - M5
     - 209.388 to 245.484
   * - ``cli_ready2``
     - 1
     - north
     - M5
     - 223.596
   * - ``cli_valid2``
     - 1
     - north
     - M5
     - 223.884
   * - ``cli_empty2``
     - 1
     - north
     - M5
     - 260.748
   * - ``cli_tag3``
     - 3
     - north
     - M5
     - 302.796 to 320.652
   * - ``cli_data3``
     - 132
     - north
     - M5
     - 306.540 to 368.748
   * - ``cli_empty3``
     - 1
     - north
     - M5
     - 306.924
   * - ``cli_ready3``
     - 1
     - north
     - M5
     - 322.380
   * - ``cli_valid3``
     - 1
     - north
     - M5
     - 322.572

Each partition has its pins as below, on M4 at its west edge and on M5 at
its south and north edges, from its own final DEF.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layer
     - Position along the edge (um)
   * - ``scan_in``
     - 16
     - west
     - M4
     - 3.564 to 83.436
   * - ``scan_out``
     - 16
     - west
     - M4
     - 39.564 to 54.540
   * - ``scan_en``
     - 1
     - west
     - M4
     - 41.772
   * - ``line_data``
     - 128
     - south
     - M5
     - 20.268 to 67.404
   * - ``rx_reset``
     - 1
     - south
     - M5
     - 42.540
   * - ``rx_clk``
     - 1
     - south
     - M5
     - 44.172
   * - ``line_frame``
     - 1
     - south
     - M5
     - 52.716
   * - ``line_valid``
     - 1
     - south
     - M5
     - 55.308
   * - ``conf_slot_tributary``
     - 240
     - north
     - M5
     - 0.876 to 32.940
   * - ``conf_slot_valid``
     - 80
     - north
     - M5
     - 11.436 to 30.828
   * - ``conf_trib_slots``
     - 28
     - north
     - M5
     - 33.612 to 37.548
   * - ``core_reset``
     - 1
     - north
     - M5
     - 36.492
   * - ``conf_trib_last_slot``
     - 28
     - north
     - M5
     - 37.644 to 40.236
   * - ``conf_trib_enable``
     - 4
     - north
     - M5
     - 40.332 to 40.620
   * - ``conf_line_up``
     - 1
     - north
     - M5
     - 40.716
   * - ``conf_enable``
     - 1
     - north
     - M5
     - 40.812
   * - ``core_clk``
     - 1
     - north
     - M5
     - 40.908
   * - ``word_data``
     - 128
     - north
     - M5
     - 41.772 to 57.324
   * - ``word_valid``
     - 1
     - north
     - M5
     - 48.012
   * - ``word_tributary``
     - 3
     - north
     - M5
     - 49.644 to 50.124
   * - ``word_restart``
     - 1
     - north
     - M5
     - 49.932
   * - ``stat_align_loss_toggle``
     - 4
     - north
     - M5
     - 58.284 to 58.572
   * - ``stat_busy``
     - 1
     - north
     - M5
     - 58.668
   * - ``stat_crc_error_toggle``
     - 4
     - north
     - M5
     - 58.764 to 59.052
   * - ``stat_multiframe_locked``
     - 1
     - north
     - M5
     - 59.148
   * - ``stat_trib_aligned``
     - 4
     - north
     - M5
     - 59.244 to 59.724
   * - ``stat_frame_locked``
     - 1
     - north
     - M5
     - 59.340
   * - ``stat_lock_loss_toggle``
     - 1
     - north
     - M5
     - 59.436
   * - ``stat_trib_cm_valid``
     - 4
     - north
     - M5
     - 59.820 to 60.108
   * - ``stat_trib_cm``
     - 56
     - north
     - M5
     - 68.364 to 84.204

Line inputs and ``rx_clkN`` enter on the south edge under partition ``N``,
client streams leave on the north edge above it, and the clocks, resets,
register port and scan enter on the west edge beside the register block and
the gate cluster.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Requirement
   * - ``core_clk``
     - 1.0 GHz, or up to 1.1 GHz
     - from the core PLL, entering on the west edge; jitter and PLL
       uncertainty within the 30 ps setup uncertainty
   * - ``rx_clk0`` to ``rx_clk3``
     - 873.5 MHz +/-20 ppm
     - one for each line, from its receiver, entering on the south edge below
       its partition; jitter within the 35 ps setup uncertainty
   * - ``reg_clk``
     - 100 MHz
     - from the control plane, entering on the west edge

The receiver must keep ``rx_clkN`` running from its reference while its line
is down. The line monitor, the line reset synchronizer and the enable of the
``lineN`` gate run on the free ``rx_clkN``, so a stopped receiver clock leaves
the port unable to see its line return and to leave reset. The six clocks are
asynchronous to each other, and no phase relation between them is assumed.
Hold uncertainty is 8 ps on every clock.

The block's clock trees start at its clock pins. The table gives the clock
arrival after each pin as the late arrival at the clock pins of the
registers of each region, measured at the flops and SRAM pins through every
gate, the spare flops included (per-region clock report of run R31, on
sign-off's parasitics). The last column is from the hand-off SDC written on
run R31's build, the same at both grades.

.. list-table::
   :header-rows: 1

   * - Clock
     - Clock pins of registers and SRAMs
     - Insertion at SS, least to greatest
     - Mean at the top's own registers, SS and FF
   * - ``core_clk``
     - 31,342 (16 SRAM)
     - 364.2 to 411.2 ps
     - 351.9 ps, 208.7 ps
   * - ``rx_clkN``
     - 1,436 each (1,395 in the partition)
     - 152.0 to 171.4 ps
     - 143.3 to 146.1 ps, 82.8 to 84.7 ps
   * - ``reg_clk``
     - 101
     - 150.9 to 169.4 ps
     - 150.5 ps, 87.8 ps

Every insertion is within the 595 ps budget. Skew is 34.7 ps on ``core_clk``
and 16.3 ps on ``rx_clk`` within each partition domain, against 80 ps, and
46.9 ps on ``core_clk`` across both levels, against 100 ps.

Port budgets count from the mean clock arrival at the registers on each
clock's tree, not from the clock pin. An input with a 515 ps budget may
therefore change up to 515 ps after the clock edge reaches those registers,
which is their mean arrival after the pin. The chip's clock tree must
deliver each clock to the block's pin early enough that the driving block's
launch and the block's capture see the same edge within that budget, and
the same holds for the client outputs and the register port. The hand-off
SDC names a register clock pin near the mean of each clock as the reference
of every port delay (see Hand-off constraints).

Regional clock gates
--------------------

Twelve clock gates stop the clocks of idle regions, so that a port whose line
is down or that has nothing provisioned costs almost nothing. The gate of
``portN`` (partition ``N``'s core side) and of ``bufferN`` (the SRAM pair and
the top logic of port ``N``) sit in a column beside the ``core_clk`` pin on
the west edge. The gate of ``lineN`` (partition ``N``'s line side) sits in
the south strip under the partition's ``rx_clk`` pin. Each gate is an ICG
cell whose enable comes from a flop abutting it. The conditions under which
each gate is open are in the interface page.

A ``portN`` or ``bufferN`` gate opens within 4 ``core_clk`` cycles of the
register write that enables it, and a ``lineN`` gate within 4 ``rx_clkN``
cycles of the enable reaching its synchronizer. A unit test
(``tests/unit/gate_open``) checks the opening of a gate in every cycle
offset. The gate clock pins are 3.9 to 120.7 ps after their clock pin,
against the 150 ps budget (run R31).

Below the regional gates, synthesis puts an integrated clock gate of the
kit's ICG family, sized by the tree builder, in front of every bank of 3 to
32 flops that share an enable. There are 743 such gates at the top and 151
in each partition, with 20,534 flops behind them. Each gate's subtree is
built first, and the region's tree then clocks the gate earlier by that
subtree's delay (15.8 to 105.4 ps), so that the mean arrivals of the gated
and the directly clocked flops of a region differ by at most 3.6 ps (the
partitions' line side, run R31). The
synchronizers, the crossing FIFO's pointers, the clock control with the
regional gates' enable flops, the line monitors, the reset synchronizers and
the SRAM clock pins are never behind an inferred gate. In the shift mode
``scan_en`` holds every gate open through its test enable, the inferred
ones included.

Resets
------

The resets are asynchronous at the pins and active low. Each must be held
for at least its minimum length, in cycles of its own clock, and its clock
must run during that time. The resets may be asserted and released in any
order. At power-up all five must be asserted together.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
   * - ``core_rst_n``
     - ``core_clk``
     - 8 cycles (8 ns, 7.3 ns at 1.1 GHz)
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - ``rx_clkN``
     - 8 cycles (9.2 ns)
   * - ``reg_rst_n``
     - ``reg_clk``
     - 8 cycles (80 ns)

The length counts the two synchronizer stages, the gate's enable flop, the
gate, the boundary flop and the partition's two-stage reset pipeline, plus
one cycle for the asynchronous pin. A reset holds every gate of its domain
open for its whole length and 8 cycles after it.

Line inputs, client outputs and register port
---------------------------------------------

The FEC decoder drives ``line_dataN``, ``line_frameN`` and ``line_validN``
from flops on ``rx_clkN``, with at most 515 ps of delay at the pins after
the edge and no minimum. The block has no backpressure toward the decoder.
The inputs pass the top through buffers only and are captured at the
partition's south edge.

Each client stream leaves on the north edge above its port, launched from
flops, with an output budget of 400 ps and a load of up to 6 fF.
``cli_readyN`` is captured in a flop and may arrive up to 400 ps after the
edge. The MAC receives blocks with the idle control blocks removed and must
regenerate idles.

The register port is timed with 4 ns of external delay each way against
``reg_clk``. An access takes at most 12 ``reg_clk`` cycles, counted as the
interface page says.

The inputs are timed as driven by a BUFx4 and the clock pins by a BUFx8.

Scan
----

The top has 104 scan chains, ``scan_in[103:0]`` to ``scan_out[103:0]``. Each
chain holds the flops of one clock, at most 500 of them, and shifts on that
clock at 100 MHz with ``scan_en`` at 1.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Flops a chain
   * - 0 to 34
     - top
     - ``core_clk``
     - 405 to 455
   * - 35
     - top
     - ``reg_clk``
     - 101
   * - 36 to 39
     - top
     - ``rx_clk0`` to ``rx_clk3``
     - 41
   * - 40 + 16N to 51 + 16N
     - partition ``N``
     - ``core_clk``
     - 327 to 347
   * - 52 + 16N to 55 + 16N
     - partition ``N``
     - ``rx_clkN``
     - 324 to 370

The scan flops are ``SDFHx1``, whose only output is inverted, so every
chain inverts between two flops. No chain ends on the first stage of a
synchronizer. The flops behind one inferred gate are consecutive in their
chain, and the banks are walked by location, the spare flops among them.
The routed top has 3,825 buffers on 1,468 of its 15,283 hops from flop to
flop, and each partition 169 buffers on 165 of its 5,438 hops. The shift mode
(``constraints/athenry_odm.shift.sdc``) runs every clock at 100 MHz with
``scan_en`` at 1 by case analysis. A simulation of the routed netlists
(``make scan-test SCAN_STAGE=final``) shifts a pattern through every chain
of both levels.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a fault found
after tape-out can be fixed in metal alone. They are placed in clusters, and
each cluster holds these cells of the kit's RVT library, the threshold of
most of the logic:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs held by
   * - ``INVx1``
     - 2
     - the tie-low cell
   * - ``NAND2x1``
     - 1
     - the tie-high cell
   * - ``NOR2x1``
     - 1
     - the tie-low cell
   * - ``AOI21x1``
     - 1
     - the tie-low cell
   * - ``OAI21x1``
     - 1
     - the tie-high cell
   * - ``XOR2x1``
     - 1
     - the tie-low cell
   * - ``BUFx4``
     - 1
     - the tie-low cell
   * - ``SDFHx1``
     - one on each clock branch near the cluster, at least 2
     - data input on the tie-low cell, scan input and output in a chain
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     -

A cluster's cells are named ``spare_REGION_NN_ROLE``: the region is
``core`` in the partition and ``band`` or ``strip`` at the top, ``NN`` is
the cluster's index in its region, and the role is ``inv0``, ``inv1``,
``nand``, ``nor``, ``aoi``, ``oai``, ``xor``, ``buf``, ``tiehi``,
``tielo`` or ``flop0`` upward. The tie nets are ``spare_REGION_NN_high``
and ``spare_REGION_NN_low``. Every gate output is left open. The gates and
tie cells are dont_touch, so repair, hold fixing and the ECO stage leave
them, while the flops are sinks of the clock tree like any other.
``get_cells spare_*`` in a timing session of the final netlist lists them,
and the spare check's report (``build/LEVEL/reports/spare_check.txt``,
``make spare-check``) gives every cluster with the clock branch and the
scan chain of each flop.

The partition holds 16 clusters, one at the centre of each cell of a 4 by 4
grid over its core, and the top 48 on a 16 by 3 grid over the northern
band, whose centres fall between each port's two SRAMs, and one beside
each ``line`` gate in the south strip, west of the gate, since the sites
east of it are its enable flop's. The scan stage places them after its
first global placement, on the free sites nearest each centre, clear of
the macros' halos, the channels' soft blockages and fixed cells, and locks
them, so that placement legalizes the logic around them. A cluster's flops
take every clock branch whose registers lie within 25 um of its grid cell,
and the free ``core_clk`` branch: in the partition ``core_clk`` and, in the
three rows of clusters nearest the line logic, ``rx_clk``; at the top the
branch behind the ``bufferN`` gate of the port below, the free
``core_clk``, and ``reg_clk`` in the clusters beside the register bridge.
The strip clusters have a flop on the free ``rx_clkN`` and one on the free
``core_clk``, since the ``lineN`` gate's branch drives only the partition's
pin. Flops on a gated branch stop with their region. A spare flop is
stitched into a chain of its own clock like any other flop, so a fix that
uses one stays in scan.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Spare flops by branch
     - Share of logic cells
     - Worst reach, gates and flops
   * - partition
     - 16 (``core``)
     - 205, the spare pins' ties and flops included
     - 28 ``core_clk`` (8 of them at the spare pins), 12 ``rx_clk``
     - 1.39% (1.11% of sign-off's 18,491)
     - 21.9 um, 21.1 um
   * - top
     - 48 (``band``), 4 (``strip``)
     - 671, the ties of the partitions' spare inputs included
     - 50 ``core_clk``, 16 to 18 on each ``bufferN``, 12 ``reg_clk``, 1 on each
       ``rx_clkN``
     - 1.67% (1.35% of sign-off's 49,591)
     - 22.4 um, 21.6 um

The share counts logic cells without buffers, inverters and ties, and the
reach is the worst Manhattan distance from a logic cell of the partition or
of the band to the nearest spare of each gate function, and to the nearest
spare flop of each clock branch that has registers within 25 um of the cell
(spare check, run R31). Every cell is within the 25 um bound. Free-branch
spare flops stand only in the clusters that have free-branch flops within
25 um of their grid cell, 50 of the top's 52.

Using a spare
~~~~~~~~~~~~~

A spare gate is not free. ``make spare-cost`` times one at SS with the
kit's RVT cells and the flow's M2 wire RC: taken from 25 um away it adds
101 to 134 ps to the path, and taken from beside the path 23 to 46 ps.
The x1 driver that gains the 25 um leg loses 25 to 31 ps, the spare takes
63 to 75 ps from the slow edge that reaches it, and the next gate about
23 ps more. The table gives each path class's worst setup slack at SS
against that cost.

.. list-table::
   :header-rows: 1

   * - Path class
     - Worst setup slack, 1.0 GHz
     - Worst setup slack, 1.1 GHz
   * - partition outputs (150 ps share)
     - +10.8 ps (sign-off +36.4 ps)
     - +10.8 ps (sign-off +36.4 ps)
   * - accumulator
     - +127.6 ps
     - +36.6 ps
   * - compaction network
     - +132.2 ps
     - +41.2 ps
   * - register map (top)
     - over +150 ps
     - +64.5 ps
   * - SRAM read to block lock (top)
     - over +150 ps
     - +64.5 ps
   * - ``cli_readyN`` (top)
     - over +150 ps
     - +74.2 ps
   * - inferred gate enables
     - over +150 ps
     - +133.1 ps
   * - ``conf_`` inputs (300 ps share)
     - +139.2 ps
     - +139.2 ps

The slacks are those of ``make path-classes`` on sign-off's parasitics at SS,
each level alone, in the functional mode. At 1.1 GHz only the inferred
gate enables and the ``conf_`` inputs can take a spare 25 um away, the
enables any but the NOR. The accumulator can take only an inverter, NAND,
NOR, AOI or OAI gate beside the path, the compaction network also the
buffer, and the top's classes any spare beside the path. At 1.0 GHz the accumulator takes an
inverter, NAND, AOI or buffer at the bound, and the compaction network any
spare but the NOR. The partition's outputs take none at either grade,
since their share of the path is fixed in ps.

A fix on a class with less slack than the cost of the spares that it needs
does not keep that grade, and must take spares beside the path or be
planned with the grade given up.

A metal-only change follows these steps. The fix is written as a patch in
``eco/`` to a copy of the frozen RTL, and make synthesizes the patched copy
with the release's script. The changed registers and their fan-in cones are
found by comparing that netlist with the released one, since registers keep
their RTL names. Each new gate is mapped onto the nearest spare of its
function, a larger function onto several, and each new register onto a
spare flop of its clock branch. A script on the released final database then
takes each used spare's inputs off its tie nets, connects them and its
output to the fix's nets, and routes only the touched nets, with every cell
left in its place. The change has a sign-off configuration of its own, with
the release's limits and a ``[frozen]`` table whose start is the released
layout and which keeps the base layers and the outline, the spares that the
change uses named under ``except`` with the reason. That script and
configuration are written with the first change that is asked for.

Spare pins
~~~~~~~~~~

From release 1.4 each partition has four spare inputs and four spare
outputs on its north edge, in its RTL like the scan ports. ``spare_in[3:0]``
is read by nothing in the RTL, and ``spare_out[3:0]`` is driven low.

.. list-table::
   :header-rows: 1

   * - Pins
     - Place on the north edge
     - In the partition
     - At the top
     - Budget
   * - ``spare_in[0:3]``
     - 0.684 to 0.396 um, west of ``conf_*``
     - the data input of a spare ``core_clk`` flop below the pin
     - a tie-low cell of its own beside the pin
     - that of ``conf_*``
   * - ``spare_out[0:3]``
     - 84.396 to 84.684 um, east of ``stat_*``
     - a tie-low cell below the pin, with a spare ``core_clk`` flop beside it
     - open
     - that of ``stat_*``

A fix inside a partition that needs a new setting from the top's registers
cuts the top's tie of a spare input in metal and connects the input to a
flop of the register map, or to a spare flop of the band, and uses the
partition's flop behind the pin, whose data input is the pin. A fix that
reports a new event drives the partition's spare flop beside a spare
output's tie from the new logic, cuts the tie off the pin and connects the
flop's output to it, and at the top connects the open output to a spare
flop or to the register map. A spare flop cannot drive the pin in the base
layers, because it powers up at a random value and the RTL drives the pin
low. The pins are timed with the budgets of ``conf_*`` and ``stat_*``, so a
fix that keeps within them keeps both levels' timing, and a fix that needs
more must be timed at both levels. The spare check holds each spare output
to a tie-low cell alone within 5 um of its pin with a spare flop of its own
beside the tie, and each partition's spare input at the top to a tie-low
cell that drives only it, within 5 um of the pin.

Power
-----

The block has one supply, VDD at 0.7 V nominal, with VSS. The top joins the
partitions' M6 straps from M7. The static IR drop limit of 3% per rail is
split 1% to the partitions and 2% to the top, since their drops add. The
chip's grid must feed the block's M7 straps every 21.6 um along each strap,
where the chip's M8 straps are assumed to cross. On the top of releases 1.2
to 1.4 these are 257 points on the 37 VDD straps and 252 on the 36 VSS straps,
written from the placed top (``make LEVEL=athenry_odm feed-points``).
Releases 1.1 and 1.2 each moved the straps with the die, so the points of a
release before 1.2 do not serve them. Each SRAM macro is assumed to draw 2.5 mW. The drop and power
figures below are given at each grade of ``core_clk``, from run R31.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 1.0 GHz
     - 1.1 GHz
   * - IR drop, partition
     - 1%
     - 0.088%
     - 0.096%
   * - IR drop, top
     - 2%
     - 1.008% on VDD, 0.995% on VSS (estimate)
     - 1.059% on VDD, 1.046% on VSS (estimate)
   * - Standard-cell power, full load (TT)
     -
     - 80.75 mW (estimate)
     - 85.69 mW (estimate)
   * - Standard-cell power, idle (TT)
     - 15% of full load
     - 5.67 mW, 7.02% of full load (estimate)
     - 6.17 mW, 7.20% of full load (estimate)

Full load is the testbench's workload with all four lines at one word every
``rx_clk`` cycle and every tributary provisioned; idle is a window with every
line down and nothing provisioned. Both are taken from the gate-level
activity of the routed netlists (``make power-windows``).

SRAM abstract
-------------

The SRAM macro ``fakeregfile_128x64`` (8.36 x 33.6 um) has all its pins on
the west edge on M4, and each port places two of them with their pin edges
facing the logic that drives them. The kit's abstract starts its M4 supply
rails 24 nm from the signal pins, inside the end-of-line keep-out of any
wire that ends on a pin in a rail's row. The flow reads a copy with the
rails clipped to the macro's M4 obstruction (``flow/athenry_odm/sram_lef.py``),
and keeps M5 off each pin column, so that every pin is reached on M4 from
its edge. A real memory of this footprint must give an abstract whose pins
can be reached from their edge without such a change.

The macro has only a typical timing view. Its delays get 10% of derate at
SS and FF, its 50 ps hold is applied at every corner, and the read is
registered with 320 ps allowed. Every figure that depends on the macro's
timing or power (the SRAM read and hold slacks, the IR drop with 2.5 mW a
macro, and the power figures) is therefore an estimate.

Hand-off constraints
--------------------

The project's constraints take each port budget from the mean clock arrival
at the registers of the clock, through a procedure that the sign-off tool
provides. The hand-off SDC of each mode is written from the final layout by
``flow/handoff_sdc.tcl``: it resolves that mean on the extracted layout at
SS and FF, names the register clock pin nearest it as each clock's
reference pin, and copies the project's constraints without the procedure
file. A second session reads only the hand-off SDC and must time every path
from an input and to an output exactly as the project's constraints do,
endpoint by endpoint at both corners, or ``make handoff`` fails; a copy
with ``core_clk``'s reference pin moved to another register was seen to
fail that comparison. The hand-off SDC propagates the clocks, since the
tree is built, and keeps the driving cells of the project's constraints.
The top's SDC is meant for the top with its partitions as timing views, so
each clock's mean is taken over the top's own registers (the last column of
the clock table). Timed flat, the mean takes in the partitions' registers
as well. In run R25 it lay within 2.3 ps of it on ``core_clk`` (308.5 ps
at SS) and within 3.7 ps on ``rx_clkN`` (143.1 to 144.2 ps at SS).

Hand-off set
------------

``make LEVEL=NAME handoff`` gathers each level's set in ``build/NAME/handoff``
with a checksum file. The sets of release 1.4 were built from the build of
``make signoff`` in run R31 (run R32), those of release 1.3 from that of
run R25, at commit ``433a407``, and those of release 1.2 in run R23 from
that of run R22. One set serves both grades: only the
constraints and the power windows come once for each grade.

.. list-table::
   :header-rows: 1

   * - File
     - Holds
   * - ``final.gds``
     - the layout; the top's holds the partitions and the kit's cells, not
       the SRAM macros, which have no layout in the kit
   * - ``NAME.lef``
     - the abstract, with every routing layer that the level uses blocked
       over its area
   * - ``NAME_ss.lib``, ``NAME_tt.lib``, ``NAME_ff.lib``
     - timing views, one corner a session, from the constraints without
       driving cells
   * - ``final.v``
     - the netlist without taps and fill
   * - ``NAME.spef``
     - extracted parasitics; the kit has one set of extraction rules, so one
       file serves every corner
   * - ``NAME.func.1000.sdc``, ``NAME.shift.1000.sdc``,
       ``NAME.func.1100.sdc``, ``NAME.shift.1100.sdc``
     - the standalone constraints of each grade and mode
   * - ``clock_report.txt``
     - insertion delay and skew by region, flops behind inferred gates and
       direct ones, the inferred gates' subtree delays, regional gate clock
       pins, skew across levels (``make clock-report``)
   * - ``power_windows_1000.txt``, ``power_windows_1100.txt``
     - standard-cell power at full load and idle at each grade (``make
       power-windows``)
   * - ``handoff.sha256``
     - checksums of the files above
