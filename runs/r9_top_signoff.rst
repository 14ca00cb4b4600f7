Run R9: the top's sign-off is open on its size alone
====================================================

The top's sign-off ran in full once more on the R7 databases, from a clean
checkout of commit ``1edffa0`` with the M2 testbench, the structure items
allowed and the partition's passing run R8 beside it (``signoff run
signoff/athenry_odm.toml --record``, 45 minutes):

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   OPEN  size         64335 cells (at most 42000), buffers and ties aside
   SIGNOFF OPEN athenry_odm (not signed off): 28 passed; open: size

.. list-table::
   :header-rows: 1

   * - Figure
     - R9
     - Limit
   * - setup slack, worst of both modes and all corners
     - +114.4 ps (SS)
     - 0
   * - hold slack, worst
     - +6.9 ps (FF)
     - 0
   * - static drop
     - 1.00%
     - 2%
   * - coverage, lines and branches
     - 98.8%, 98.4%
     - 90%
   * - mutants caught, all and control logic
     - 27 of 30, 18 of 20
     - 26 of 30, 14 of 20
   * - cells at both levels
     - 147,459
     -

The size stays on the pending list with its figure. The layout, timing and
power figures are R7's, since the databases are the same, and the project's
own checks in R7's record stand for this run.
