Runs S1 to S3: first synthesis and the tributary count
======================================================

The partition was synthesized on its own at the SS corner with the LVT, RVT
and SLVT libraries, registers kept by name and clock gates kept (``make
LEVEL=odm_port synth``). The top was synthesized with ``odm_port`` as a black
box seen through the placed partition's views (``make LEVEL=athenry_odm
synth``).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Cells
     - Flops
     - Planned
   * - S1
     - ``odm_port``, sigma-delta counting bytes
     - 27,691
     - 6,617
     - 24,000
   * - S2
     - ``odm_port``, sigma-delta stepping at slot 0
     - 20,821
     - 5,422
     - 24,000
   * - S3
     - ``athenry_odm``, its own cells
     - 65,315
     - 15,172
     - 14,000

S1 came 15% over the planned partition. The reference model then showed that
a tributary's GMP words start exactly at slot 0 of each group of 80 payload
bytes, so the accumulator steps at most once a word and needs no byte count
per tributary. Rebuilt that way, and with the word queue cut to the four
entries that its bound needs and one output register dropped, the partition
came to S2, 13% under plan.

``TRIBUTARIES`` stays 4. A 25GE client takes 20 slots and a 50GE client 40,
so no mix fills a fifth context in 80 slots, and contexts beyond 4 would be
logic added to reach a size. The partition's planned size is therefore taken
as S2's 20,821 cells.

The top came to 4.7 times its planned 14,000 cells. Of its 65,315 cells,
15,084 are flops, 15,776 the inverters that give each ``DFFHQNx1`` its true
output, and 14,089 ``AO32`` cells the enable muxes in front of flops that
hold their value. The flops are the register map (about 4,000, of which
1,280 hold the slot owners) and the four client paths (2,752 each: the
credit FIFO of seven beats holds 960, and the block lock, descrambler and
idle removal contexts most of the rest). The sign-off size check allows 1.5
times the specification's 28,000, so it fails, and the miss is listed as
pending. Inferred clock gating, measured at 8,746 cells a client path and
14,935 for the register block, would still leave about 50,000.

Since the top holds about 15,000 core_clk flops, its 20 planned scan chains
could not keep to 500 flops each, and the top now has 40 chains of its own.
