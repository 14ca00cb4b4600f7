Integration notes
=================

Athenry-ODM is one of four identical blocks of the chip, each serving four OTU4
lines. It is handed over as the routed top ``athenry_odm`` with its four
copies of the hardened partition ``odm_port``, and these notes give what chip
integration must provide and what it can rely on. Ports, registers and reset
behaviour are specified in the interface page. Every figure below is from
run R12 at commit ``f2f5cd8`` unless it names another run.

Outline and pins
----------------

The top is 398.142 x 162.000 um and routes on M1 to M7. The partitions are
88.398 x 88.560 um each and route on M1 to M6. Every signal pin of the top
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
     - 98.316
   * - ``rx_rst_n1``
     - 1
     - west
     - M4
     - 98.412
   * - ``rx_rst_n2``
     - 1
     - west
     - M4
     - 98.508
   * - ``rx_rst_n3``
     - 1
     - west
     - M4
     - 98.604
   * - ``scan_in``
     - 104
     - west
     - M4
     - 98.700 to 126.828
   * - ``scan_en``
     - 1
     - west
     - M4
     - 98.796
   * - ``core_clk``
     - 1
     - west
     - M4
     - 99.372
   * - ``scan_out``
     - 104
     - west
     - M4
     - 105.036 to 122.988
   * - ``cfg_rdata``
     - 32
     - west
     - M4
     - 105.804 to 113.196
   * - ``cfg_wdata``
     - 32
     - west
     - M4
     - 108.012 to 114.348
   * - ``cfg_addr``
     - 16
     - west
     - M4
     - 109.164 to 127.020
   * - ``cfg_write``
     - 1
     - west
     - M4
     - 114.444
   * - ``reg_rst_n``
     - 1
     - west
     - M4
     - 114.732
   * - ``cfg_req``
     - 1
     - west
     - M4
     - 115.212
   * - ``cfg_ack``
     - 1
     - west
     - M4
     - 115.404
   * - ``core_rst_n``
     - 1
     - west
     - M4
     - 115.884
   * - ``reg_clk``
     - 1
     - west
     - M4
     - 116.268
   * - ``line_data0``
     - 128
     - south
     - M5
     - 27.468 to 85.068
   * - ``rx_clk0``
     - 1
     - south
     - M5
     - 57.132
   * - ``line_frame0``
     - 1
     - south
     - M5
     - 75.276
   * - ``line_valid0``
     - 1
     - south
     - M5
     - 77.388
   * - ``line_data1``
     - 128
     - south
     - M5
     - 125.964 to 183.564
   * - ``rx_clk1``
     - 1
     - south
     - M5
     - 155.628
   * - ``line_frame1``
     - 1
     - south
     - M5
     - 173.772
   * - ``line_valid1``
     - 1
     - south
     - M5
     - 175.884
   * - ``line_data2``
     - 128
     - south
     - M5
     - 224.460 to 282.060
   * - ``rx_clk2``
     - 1
     - south
     - M5
     - 254.124
   * - ``line_frame2``
     - 1
     - south
     - M5
     - 272.268
   * - ``line_valid2``
     - 1
     - south
     - M5
     - 274.380
   * - ``line_data3``
     - 128
     - south
     - M5
     - 322.956 to 380.556
   * - ``rx_clk3``
     - 1
     - south
     - M5
     - 352.620
   * - ``line_frame3``
     - 1
     - south
     - M5
     - 370.764
   * - ``line_valid3``
     - 1
     - south
     - M5
     - 372.876
   * - ``cli_ready0``
     - 1
     - north
     - M5
     - 65.772
   * - ``cli_valid0``
     - 1
     - north
     - M5
     - 65.964
   * - ``cli_data0``
     - 132
     - north
     - M5
     - 67.500 to 100.428
   * - ``cli_tag0``
     - 3
     - north
     - M5
     - 82.476 to 97.548
   * - ``cli_empty0``
     - 1
     - north
     - M5
     - 97.452
   * - ``cli_data1``
     - 132
     - north
     - M5
     - 135.564 to 198.924
   * - ``cli_empty1``
     - 1
     - north
     - M5
     - 141.036
   * - ``cli_tag1``
     - 3
     - north
     - M5
     - 143.244 to 197.964
   * - ``cli_ready1``
     - 1
     - north
     - M5
     - 150.924
   * - ``cli_valid1``
     - 1
     - north
     - M5
     - 151.116
   * - ``cli_data2``
     - 132
     - north
     - M5
     - 209.100 to 255.852
   * - ``cli_tag2``
     - 3
     - north
     - M5
     - 211.884 to 228.108
   * - ``cli_empty2``
     - 1
     - north
     - M5
     - 220.332
   * - ``cli_valid2``
     - 1
     - north
     - M5
     - 245.388
   * - ``cli_ready2``
     - 1
     - north
     - M5
     - 245.484
   * - ``cli_tag3``
     - 3
     - north
     - M5
     - 307.596 to 313.260
   * - ``cli_data3``
     - 132
     - north
     - M5
     - 307.692 to 377.196
   * - ``cli_empty3``
     - 1
     - north
     - M5
     - 318.924
   * - ``cli_valid3``
     - 1
     - north
     - M5
     - 325.356
   * - ``cli_ready3``
     - 1
     - north
     - M5
     - 325.548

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
     - 3.564 to 84.972
   * - ``scan_out``
     - 16
     - west
     - M4
     - 40.428 to 50.700
   * - ``scan_en``
     - 1
     - west
     - M4
     - 42.540
   * - ``line_data``
     - 128
     - south
     - M5
     - 15.372 to 72.972
   * - ``rx_reset``
     - 1
     - south
     - M5
     - 43.308
   * - ``rx_clk``
     - 1
     - south
     - M5
     - 45.036
   * - ``line_frame``
     - 1
     - south
     - M5
     - 63.180
   * - ``line_valid``
     - 1
     - south
     - M5
     - 65.292
   * - ``conf_slot_tributary``
     - 240
     - north
     - M5
     - 0.972 to 31.788
   * - ``conf_slot_valid``
     - 80
     - north
     - M5
     - 7.692 to 30.540
   * - ``conf_trib_slots``
     - 28
     - north
     - M5
     - 32.268 to 38.700
   * - ``conf_trib_enable``
     - 4
     - north
     - M5
     - 37.164 to 38.220
   * - ``conf_enable``
     - 1
     - north
     - M5
     - 37.452
   * - ``core_reset``
     - 1
     - north
     - M5
     - 38.412
   * - ``conf_trib_last_slot``
     - 28
     - north
     - M5
     - 38.796 to 41.484
   * - ``conf_line_up``
     - 1
     - north
     - M5
     - 40.716
   * - ``core_clk``
     - 1
     - north
     - M5
     - 42.348
   * - ``word_data``
     - 128
     - north
     - M5
     - 42.444 to 58.284
   * - ``word_restart``
     - 1
     - north
     - M5
     - 46.380
   * - ``word_tributary``
     - 3
     - north
     - M5
     - 46.476 to 50.700
   * - ``word_valid``
     - 1
     - north
     - M5
     - 46.668
   * - ``stat_align_loss_toggle``
     - 4
     - north
     - M5
     - 59.244 to 59.532
   * - ``stat_crc_error_toggle``
     - 4
     - north
     - M5
     - 59.628 to 60.204
   * - ``stat_trib_aligned``
     - 4
     - north
     - M5
     - 59.820 to 60.300
   * - ``stat_trib_cm_valid``
     - 4
     - north
     - M5
     - 60.396 to 60.684
   * - ``stat_busy``
     - 1
     - north
     - M5
     - 64.812
   * - ``stat_multiframe_locked``
     - 1
     - north
     - M5
     - 65.868
   * - ``stat_lock_loss_toggle``
     - 1
     - north
     - M5
     - 66.348
   * - ``stat_frame_locked``
     - 1
     - north
     - M5
     - 66.828
   * - ``stat_trib_cm``
     - 56
     - north
     - M5
     - 67.980 to 85.356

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
     - 1.0 GHz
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
arrival after each pin, at SS and FF, as the late arrival at the clock pins
of the registers of each region (per-region clock report of run R12).

.. list-table::
   :header-rows: 1

   * - Clock
     - Clock pins of registers and SRAMs
     - Insertion at SS, least to greatest
     - Mean at the top's own registers, SS and FF
   * - ``core_clk``
     - 31,111 (16 SRAM)
     - 303.3 to 341.7 ps
     - 305.4 ps, 187.3 ps
   * - ``rx_clkN``
     - 1,423 each (1,383 in the partition)
     - 138.4 to 157.3 ps
     - 129.7 to 145.3 ps, 76.2 to 84.2 ps
   * - ``reg_clk``
     - 89
     - 84.8 to 89.2 ps
     - 80.2 ps, 50.3 ps

Every insertion is within the 595 ps budget. Skew is 7.2 ps on ``core_clk``
and 4.0 ps on ``rx_clk`` within each partition domain, against 80 ps, and
38.4 ps on ``core_clk`` across both levels, against 100 ps.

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
offset. The gate clock pins are 3.9 to 91.0 ps after their clock pin,
against the 150 ps budget. In the shift mode ``scan_en`` holds every gate
open through its test enable.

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
     - 8 cycles (8 ns)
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
``reg_clk``. An access takes at most 12 ``reg_clk`` cycles.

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
     - 421 to 428
   * - 35
     - top
     - ``reg_clk``
     - 89
   * - 36 to 39
     - top
     - ``rx_clk0`` to ``rx_clk3``
     - 40
   * - 40 + 16N to 51 + 16N
     - partition ``N``
     - ``core_clk``
     - 332 to 337
   * - 52 + 16N to 55 + 16N
     - partition ``N``
     - ``rx_clkN``
     - 345 to 346

The scan flops are ``SDFHx1``, whose only output is inverted, so every
chain inverts between two flops. No chain ends on the first stage of a
synchronizer. The shift mode (``constraints/athenry_odm.shift.sdc``) runs
every clock at 100 MHz with ``scan_en`` at 1 by case analysis. A simulation
of the routed netlists (``make scan-test SCAN_STAGE=final``) shifts a pattern
through every chain of both levels.

Power
-----

The block has one supply, VDD at 0.7 V nominal, with VSS. The top joins the
partitions' M6 straps from M7. The static IR drop limit of 3% per rail is
split 1% to the partitions and 2% to the top, since their drops add. The
chip's grid must feed the block's M7 straps at the points that
``signoff/athenry_odm.feed_points.toml`` lists: 252 points on VDD and 269
on VSS, on every M7 strap every 21.6 um along it, where the chip's M8
straps are assumed to cross. Each SRAM macro is assumed to draw 2.5 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - IR drop, partition
     - 1%
     - 0.086%
   * - IR drop, top
     - 2%
     - 1.00%
   * - Standard-cell power, full load (TT)
     -
     - 98.64 mW (estimate)
   * - Standard-cell power, idle (TT)
     - 15% of full load
     - 8.94 mW, 9.06% of full load (estimate)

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
as well and lies within 10 ps of it.

Hand-off set
------------

``make LEVEL=NAME handoff`` gathers each level's set in ``build/NAME/handoff``
with a checksum file. The sets of release 1.0 (run R13) were made from the
build of ``make signoff`` in run R12, at commit ``f2f5cd8``.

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
   * - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - the standalone constraints of each mode
   * - ``clock_report.txt``
     - insertion delay and skew by region, flops behind inferred gates and
       direct ones, the inferred gates' subtree delays, regional gate clock
       pins, skew across levels (``make clock-report``)
   * - ``power_windows.txt``
     - standard-cell power at full load and idle (``make power-windows``)
   * - ``handoff.sha256``
     - checksums of the files above
