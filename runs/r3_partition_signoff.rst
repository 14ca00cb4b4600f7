Run R3: the partition's sign-off with crossings listed, recorded
================================================================

The partition was rebuilt from a clean clone at commit ``844d43e`` (``make
LEVEL=odm_port backend``) and the sign-off command was run whole with
``--record`` (``signoff run signoff/odm_port.toml -j 8 --record``, 11
minutes). ``runs/signoff.csv`` is the file that the run wrote, committed as
it came.

Verdict: ``SIGNOFF OPEN odm_port (not signed off): 25 passed; open:
mutants``. The crossings listed since R1 now pass (``PASS crossings 5 of 5``),
and the only open item is the mutant figure on the pending list (23 of 30
over all modules, record M1). The layout is the same as R1's, so the timing
and layout figures repeat:

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R3
   * - Setup slack at SS
     - +8.6 ps
     - +8.6 ps
   * - Hold slack at FF
     - +9.5 ps
     - +9.5 ps
   * - Clock skew
     - 8.2 ps
     - 8.2 ps
   * - Static IR drop
     - 0.079%
     - 0.086%
   * - Power over the workload
     - 5.57 mW
     - 5.64 mW
   * - Coverage, lines and branches
     - 97.7%, 96.8%
     - 98.2%, 98.6%
   * - Crossings
     - fail, unlisted
     - pass
   * - Record
     - fail, none
     - written

Power and IR moved with the testbench's longer workload of the newer runs.
