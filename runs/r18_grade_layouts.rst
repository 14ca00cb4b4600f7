Run R18: layouts built for 1.1 GHz
==================================

Three layouts of both levels were built with ``core_clk`` at 0.909 ns, on
the constraints of the grade (partition inputs with a share of 300 ps, each
port's client budgets from its own client register), to find what closes
the classes of run R17 before the clean run.

Layout A: the flow of release 1.1
---------------------------------

Synthesis, placement, tree and routing repair of release 1.1, timing against
the faster clock (the flow of commit ``357a7ae``). Both levels closed in
the flow, so every failing class of run R17 was a path that release 1.1 had
closed for 1 ns and no more.

.. code-block:: text

   odm_port     eco   ss core_clk setup WNS 13.3 ps   ff core_clk hold WNS 8.3 ps   (stat_trib_cm outputs, 150 ps share)
   athenry_odm  place core_clk setup WNS 54.6 ps, cts 32.0 ps, global route 2.5 ps, route 90.7 ps
   athenry_odm  eco   ss core_clk setup WNS 27.5 ps   ff core_clk hold WNS 10.1 ps
   cells added 1862, resized 1087 (edge buffers 1365, delay mean 55.3 ps, largest 81.0 ps)

The partition's sign-off runs of both grades on this layout passed every
check but ``record`` (the release configuration, against release 1.1's
figures) and ``power`` (the grade's, whose workload still ran at 1 ns; the
grade's configuration now gives the bench ``+period_ns=0.909``). The worst
setup path of the partition, +25.1 ps at SS, is the same at both grades,
since it crosses a pin whose share is fixed in ps.

Layout B: threshold swap before sizing, sizing before buffering
---------------------------------------------------------------

Setup repair at placement runs in three calls at both levels: threshold
swaps alone, then swaps and sizing, then every move. With the first two
steps the placer's repair needs fewer buffers, and fewer SLVT cells too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout A
     - Layout B
   * - partition placed setup WNS
     - +20.3 ps
     - +23.0 ps
   * - partition SLVT share at placement
     - 3.9%
     - 2.3%
   * - top placed setup WNS
     - +54.6 ps
     - +81.2 ps
   * - top placed cells
     - 61,715
     - 59,274
   * - top setup WNS after routing
     - +90.7 ps
     - +103.3 ps
   * - top setup WNS after the ECO stage
     - +27.5 ps
     - +0.7 ps

The ECO stage gave back all of layout B's margin. Its first round buffered
1,757 nets into or over the partitions for the router's edge rule, which
took setup to -9.1 ps, and mended the failing ends only to the target of
0 ps. The worst path after it, ``u_path3.u_buffer.read_select[2]`` to
``u_path3.u_block_sync.context_offset[0][5]``, passes no edge buffer
(the worst path through one has +40.9 ps); it was one of the ends that the
round made late and mended to 0.

Layout B with a setup margin in the top's ECO
---------------------------------------------

The top's ECO stage now keeps a setup margin of 15 ps, so that no round may
leave less. On layout B's routed top the same round ended at +18.2 ps, with
every edge buffer kept: the paths through them all carry their delay.

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack 103.242, total 0.000, hold slack 4.384, pins at or over limits 5948.
   [INFO RCX-0921] With the new wires: setup slack -9.099, total -39.616, hold slack 9.900, pins at or over limits 32. These ends are mended.
   [INFO RCX-0911] Round 1 kept: setup slack 18.208, total 0.000, hold slack 10.841, pins at or over limits 32.
   edge buffers 1685, 1309 timed, delay mean 55.7 ps, largest 82.5 ps, worst setup slack through one 28.4 ps, 0 on failing paths
   cells added 2527, resized 1074, removed 0; nets rerouted 7970 of 65695

Edge buffers on untimed nets (scan and constant nets among them) count but
have no slack. The ready inputs closed in every layout without the RTL
change that D1 allows. Layout B with the ECO margin is what runs R19 and
R20 build from a clean checkout.
