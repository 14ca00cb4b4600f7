Run R41: the top's placement with its sizing pass held to failing paths
=======================================================================

A trial on a copy of run R39's build, at commit ``bb57136`` with one
uncommitted change: the sizing pass of the top's placement stage
(``flow/athenry_odm/place.tcl``) kept to the cells of failing paths, through
an option of the router's own. Only the placement stage was judged, and
the run was ended by its own process group in the tree stage.

The threshold swaps ended as in run R39, with four paths to
``u_clock_control0.port_hold`` failing by up to 182 ps. The sizing pass
then changed 19 cells and took them back, since the paths still failed,
and the pass with every move that follows it ran. It resized 35,477 cells,
18,504 of them up, and inserted 4,613 buffers. Setup at placement ended at
+55.0 ps, with 3,284 flops at x2 and 3,491 at x4 against 3,819 and 3,440 in
run R39.

.. list-table::
   :header-rows: 1

   * - Top placement
     - Run R39
     - Run R41
   * - failing paths after the threshold swaps
     - 4, -182.2 ps
     - 4, -182.2 ps
   * - cells resized by the later passes
     - 19,613
     - 19 (taken back), then 35,477
   * - buffers inserted by the later passes
     - 0
     - 4,613
   * - setup at placement
     - +29.2 ps
     - +55.0 ps
   * - placed cells
     - 63,334
     - 68,160

Holding the sizing to failing paths alone does not mend the four reset
paths and costs more cells. The mend has to shorten the reset net's path to
the clock control, which runs through 24 buffers in release 1.5 against 6
in release 1.4 (run R40). No flow change was made.
