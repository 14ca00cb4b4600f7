Run R1: first full sign-off of the partition
============================================

The partition was taken from its placed database through the clock tree,
routing and finishing (``make LEVEL=odm_port backend``, about 25 s on 6
threads), and the sign-off command was run on it whole
(``signoff run signoff/odm_port.toml -j 6``, 12 minutes), at commit
``ac7995c`` in a clean clone.

The two clock trees were built from their pins with 92 and 26 buffers, two
levels each. Global routing had 782 tracks of overflow on its first pass and
none after three more rounds, and detailed routing cleared 2,155 violations
in six passes. Hold repair added 1,094 buffers after the tree, 43 at global
routing and 185 after detailed routing.

Verdict: ``SIGNOFF FAIL odm_port (not signed off): 24 passed; failed:
mutants, crossings, record``. From the report:

::

    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 1068 crossings with no [[crossing]] entry
    FAIL  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS / TT / FF
     - +8.6 / +53.7 / +76.5 ps
   * - Hold slack, FF / TT / SS
     - +9.5 / +19.5 / +35.3 ps
   * - Mean clock arrival at SS, ``core_clk`` / ``rx_clk``
     - 121.1 / 90.4 ps (budget 240 ps)
   * - Clock skew
     - 8.2 ps (limit 80 ps)
   * - Port register spread
     - 3.8 ps
   * - Clock pin slew at TT
     - 40.6 ps (limit 60 ps)
   * - Utilization
     - 52.1%, 24,247 placed cells
   * - SLVT share, fill and taps aside
     - 4.6% (1,119 cells)
   * - Router violations, DRC
     - 0, 0
   * - Static IR drop
     - 0.079% (the partition's share is 1%)
   * - Power over the workload
     - 5.57 mW (clock 1.04 mW, leakage 0.016 mW)
   * - Coverage
     - 97.7% of lines, 96.8% of branches
   * - Mutants caught
     - 76.7% of 30 over all modules, 70.0% of 20 in control logic

The crossings were not yet listed in the sign-off configuration. They are now
(the FIFO's Gray pointers and the lock levels as synchronizers, the resets,
and the FIFO entries as qualified by their pointer). The record check failed
because no run had been recorded. The surviving mutants are answered by
better tests in the testbench.

Not run here: the top level, whose clock tree and routing are not built yet.
The figures of the SRAM-free partition rest on no typical-only view.
