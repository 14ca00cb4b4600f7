Run R21: flat timing of R20's layout on sign-off's parasitics
=============================================================

The flat check of commit ``a788a08`` reads each level's parasitics from the
sign-off command's own extraction, one file a corner, in place of the flow's
views SPEF. It ran on run R20's build, with its reports in a folder of their
own, followed by its bad-input cases and the clock report.

.. code-block:: text

   func ss at 1000 MHz: PASS      (and func ff, shift ss, shift ff at 1000 MHz: PASS)
   FAIL core_clk setup: 1 endpoints, WNS -2.2 ps
   func ss at 1100 MHz: FAIL      (func ff, shift ss, shift ff at 1100 MHz: PASS)
   flat timing: FAIL
   flat-timing-bad: all three bad inputs failed as expected
   clock report: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.1 GHz
   * - ``core_clk`` setup at SS
     - +88.8 ps
     - -2.2 ps, ``u_registers.g_port[3].group_count[3][3]``
   * - ``rx_clk`` setup at SS, worst
     - +129.3 ps (``rx_clk3``)
     - +129.3 ps
   * - hold at FF, ``core_clk`` and ``rx_clk``
     - +9.5 and +13.7 ps
     - +9.5 and +13.7 ps
   * - inferred gate enables, setup SS and hold FF
     - +214.4 and +16.6 ps
     - +123.4 and +16.6 ps
   * - regional gate enables, setup SS and hold FF
     - +449.8 and +111.6 ps
     - +358.8 and +111.6 ps

On sign-off's parasitics the clock report gives 375.8 ps of insertion at
most and 46.8 ps of ``core_clk`` skew across levels (374.3 and 56.8 ps on
the views SPEF). The bad-input case of a missing partition SPEF now names a
missing folder of sign-off's parasitics. The miss fell from six endpoints
at -16.2 ps to one at -2.2 ps. The path
is the top's own and stays in the layout tool's timer, which reads its full
adders slower than OpenSTA does (+54.5 ps for the same path of the top
alone, run R20's record). It stands in ``signoff/pending``.

The top's ECO stage timed this path at +16.4 ps or more. A trial of that
stage on R20's routed top with the flow's plain extraction in place of
``-for_timing`` repaired exactly as before and reported +16.4 ps again, so
the gap does not lie in the stage's extraction but between a session on the
database and one that reads the same layout's SPEF files, at least 19 ps here
on sign-off's parasitics and 33 ps on the views SPEF. What can close it:
an ECO setup margin at the top that covers that gap (about 50 ps in place
of 15 ps), or a register map whose group counts are kept off the nets over
the partitions. Either needs a new layout and a clean ``make signoff``.
