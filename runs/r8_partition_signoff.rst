Run R8: the partition signs off
===============================

With the M2 testbench (commit ``1edffa0``) the partition's sign-off ran in
full once more on the same GDS as R6, from a clean checkout (``signoff run
signoff/odm_port.toml --record``, 12 minutes):

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   SIGNOFF PASS odm_port: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

Every layout and timing figure equals R6's (setup +8.6 ps at SS, hold +9.5 ps
at FF, static drop 0.086% against 1%). The workload's full-load window now
starts at 33,235.5 ns, since the bench maps its ODUflex frames after a run of
near-miss bytes, and the power over the workload is 5.64 mW. The top's
``levels`` check reads this run.
