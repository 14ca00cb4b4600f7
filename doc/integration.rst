Integration notes
=================

Athenry-ODM is one of four identical blocks of the chip, each serving four OTU4
lines. These notes give what chip integration must provide and what it can
rely on. Ports, registers and reset behaviour are specified in the interface
page.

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
       its partition
   * - ``reg_clk``
     - 100 MHz
     - from the control plane, entering on the west edge

The receiver must keep ``rx_clkN`` running from its reference while its line
is down. The line monitor, the line reset synchronizer and the enable of the
``lineN`` gate run on the free ``rx_clkN``, so a stopped receiver clock leaves
the port unable to see its line return and to leave reset. The six clocks are
asynchronous to each other, and no phase relation between them is assumed.

In the shift mode every clock runs at 100 MHz and ``scan_en`` is 1, which holds
every clock gate open.

Resets
------

The resets are asynchronous at the pins and active low. Each must be held for
at least its minimum length in cycles of its own clock, and its clock must run
during that time. The resets may be asserted and released in any order. At
power-up all five must be asserted together.

Line inputs
-----------

The FEC decoder drives ``line_dataN``, ``line_frameN`` and ``line_validN`` from
flops on ``rx_clkN``, with at most 515 ps of delay at the pins after the clock
edge (input budget) and no minimum. The block has no backpressure toward the
decoder. The inputs pass the top through buffers only and are captured at
the partition's south edge.

Client outputs
--------------

Each client stream leaves on the north edge above its port, launched from
flops, with an output budget of 400 ps. ``cli_readyN`` is captured in a flop
and may arrive up to 400 ps after the clock edge. The MAC receives blocks
with the idle control blocks removed and must regenerate idles.

Register port
-------------

The register port is timed with 4 ns of external delay each way against
``reg_clk``. An access takes at most 12 ``reg_clk`` cycles.

Power
-----

The block has one supply, VDD at 0.7 V nominal, with VSS. The top joins the
partitions' M6 straps from M7. The static IR drop limit of 3% per rail is
split 1% to the partitions and 2% to the top, so the chip's grid must feed the
block's M7 straps at the points that the top's sign-off configuration names
as its power sources: every M7 strap, every 21.6 um along it, where the
chip's M8 straps are assumed to cross. Each SRAM macro is assumed to draw
2.5 mW.

SRAM abstract
-------------

The kit's abstract of ``fakeregfile_128x64`` starts its M4 supply rails 24 nm
from the signal pins, inside the end-of-line keep-out of any wire that ends
on a pin in a rail's row. The flow reads a copy with the rails clipped to the
macro's M4 obstruction, and keeps M5 off each pin column so that every pin is
reached on M4 from its edge. A real memory of this footprint must give an
abstract whose pins can be reached from their edge without such a change.

Hand-off views
--------------

The Makefile builds, for each level, the GDS, a LEF abstract, Liberty timing
views for each corner, the netlist, SPEF and the SDC for each mode. The
partition's timing views are written one corner to a session from an SDC
without driving cells, so that the fast view is not given the slow corner's
clock-to-output. The kit has one set of extraction rules, so one SPEF of each
level serves every corner.
