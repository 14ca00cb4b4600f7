Run R6: the partition's sign-off on its current GDS
===================================================

The partition was routed again in this session by the same scripts and
settings, and the top's ``levels`` check needs a run of the partition's own
on the GDS that the top reads. The sign-off command ran in full from a clean
checkout of commit ``88850d5`` (``signoff run signoff/odm_port.toml
--record``, 15 minutes) and ended as run R3 did:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught
   PASS  slack, clocks, electrical, routing, drc, lvs, power, ir, coverage, ...
   SIGNOFF OPEN odm_port (not signed off): 25 passed; open: mutants

Every recorded figure equals R3's: setup +8.6 ps at SS, hold +9.5 ps at FF,
5.64 mW over the workload, 3,849 um2 of cells, 119,159 um of wire. Coverage
is 98.2% of lines and 98.6% of branches, the static drop 0.086% (VSS) against
the partition's 1%, and the clock slew at most 40.6 ps against 60.
