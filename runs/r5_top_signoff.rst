Run R5: first full sign-off of the top
======================================

The sign-off command ran in full on the R4 databases at commit ``39acaab``
(``signoff run signoff/athenry_odm.toml``, 49 minutes with other work on the
machine). Testbench changes that were not yet committed stood in the working
tree, so its bench, coverage and mutant results are not a record. It ended
SIGNOFF FAIL with 18 checks passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       40 of 40 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  parasitics   0 of 3 items passed
           fail SS: 8 of 84967 loaded nets have no or partial parasitics
           (unrouted or open?): u_path0.u_sram.u_macro_high_clock, ...
   ERROR gatesim      11 of 12 items passed
           ERROR: Cannot add cell `\u_path0.u_sram.u_macro_high_clock' because
           a signal with the same name was already created
   FAIL  levels       0 of 1 items passed
           fail odm_port: no run of its own has judged this GDS

Worst setup slack was +88.6 ps and worst hold slack +6.9 ps over both modes
and all corners.

The buffers that drive the SRAM clock pins had been given the names of their
nets. The layout tools keep instances and nets apart, but a netlist reader
takes them as one name, so every check that reads the final netlist stopped
(structure, crossings, equiv, rtl, gatesim, power, ir) and the eight nets
read as unextracted. The buffers' names now end in ``_buffer`` (commit
``0900ce7``).

The partition had been routed again in this session, with the same result,
but its GDS was not the one its last run judged, so its sign-off (R6) was
run again before the top's next run (R7). ``record`` needs the top's row in
``runs/signoff.csv``, which a run with ``--record`` writes.
