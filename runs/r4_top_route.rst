Run R4: the top routed clean
============================

Run R2 left the top with setup and hold misses on ``core_clk``, 1,240 router
markers at the SRAM pin edges and 102.4 ps of skew across the levels. Three
causes were found on its database and each was fixed before this run, which
took the top from its floorplan to GDS at commit ``39acaab`` (``make
LEVEL=athenry_odm finish``, 6 threads: placement about a minute, tree 50 s,
routing 200 s).

Register flops in the channels and the strip
--------------------------------------------

On R2's placement 2,181 of the register block's flops and 869 of the client
paths' flops sat in the channels and the south strip. The band had been sized
with the strip and the channels counted as rows, so its own rows were near 90% full.
It now grows until the top's cells, with the allowance for hold buffers and
the tree, fill 55% of the band's own rows, which took the die from 145 to
162 um in height. Soft blockages keep spreading out of the channels, the
west pins sit on the band's part of the edge, and the target density is 0.70.

That left about 190 flops in the strip, all of them word and status
registers beside the partitions' north pins. A placement traced step by step
showed none there after the scan stage's placement and 121 after the
timing-driven global placement alone (0 after the same placement by wire
length), because it repairs the design while cells still move. Placement of
the top is now by wire length, with timing repaired after it, and no band
flop is left in the strip. Chains are also walked apart on either side of
the partition row: 31 of 15,071 scan links are longer than 40 um.

The rows under the SRAMs were raised from 4.32 to 12.96 um while the cause
was sought. They hold the word registers and the SRAMs' hold buffers, and
were kept.

Router markers at the SRAM pins
-------------------------------

The kit's abstract of ``fakeregfile_128x64`` starts its M4 rails 24 nm from
the signal pins, and half of the pins share a rail's rows, so the end-of-line
keep-out of a wire that ends on such a pin falls on the rail. The router
also reached pins from M5 with an M4 patch of minimum area drawn into the
macro against its obstruction. The flow now reads a copy of the abstract with
the rails clipped to the obstruction (the macro has no layout, and its pins,
size and obstruction are unchanged), and M5 is kept off each pin column.

A first route with these fixes left 17 markers, all M6 spacing between the
core grid's VSS straps in the channel and ``u_port3``'s edge. The partitions'
grid now has the SRAMs' halo, and the route is clean.

Skew across the levels
----------------------

With the register flops back in the band the regions' trees were balanced
within 9 to 15 ps, but the SRAM clock pins, 25 fF each and hung on the
nearest leaf, came 50 to 80 ps after that leaf's flops. Each macro's pins
now hang on a BUFx16f driven from the net one level above that leaf.

.. list-table::
   :header-rows: 1

   * - Figure (SS, extracted, rising)
     - R2
     - First pass with the placement fixes
     - R4
   * - ``core_clk`` setup, flow's estimate
     - -70.7 ps
     - +40.2 ps
     - +80.2 ps
   * - ``core_clk`` hold at FF, flow's estimate
     - -18.4 ps
     - +5.0 ps
     - +6.0 ps
   * - router markers after fill
     - 1,240
     - 17
     - 0
   * - ``core_clk`` skew across levels
     - 102.4 ps
     - 115.5 ps
     - 61.4 ps
   * - worst insertion, port to flop or SRAM
     - 476.4 ps
     - 417.3 ps
     - 365.0 ps
   * - regional gates from ``core_clk``
     - 50.9 to 87.6 ps
     - 8.0 to 87.4 ps
     - 8.0 to 88.8 ps
   * - cells
     - 92,200
     - 89,857
     - 89,182

The skew and insertion figures come from the flow's clock budget report,
which adds the partition's own insertion from its routed report
(``build/athenry_odm/reports/final_clock_budgets.txt``). Global routing
ended without overflow. The sign-off command's own run on this database is
run R5.
