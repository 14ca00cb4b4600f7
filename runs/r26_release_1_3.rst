Run R26: release runs of release 1.3
====================================

On the build of run R25, from the same clean checkout of commit
``433a407``, ``signoff run --release`` ran in the partition's two
configurations side by side on four cores each, with nothing on the
pending list, while the top's hand-off set was being built, and then in
the top's release configuration.

.. code-block:: text

   signoff run signoff/odm_port.toml --release          28 min 35 s
   PASS  record       21 of 21 items passed
   SIGNOFF PASS odm_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/odm_port_1100.toml --release     28 min 51 s
   PASS  record       21 of 21 items passed
   SIGNOFF PASS odm_port_1100: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The record check compared each configuration's main figures with
``runs/signoff.csv`` as R25's ``--record`` had written it. Beside them ran
the top's hand-off target for its first ten minutes and a trial of the CI
command on a clean clone, which had the first claim to be ended; no process
was ended.

Once they had ended, the top's release run at 1.0 GHz ran alone on 14
cores:

.. code-block:: text

   signoff run signoff/athenry_odm.toml --release       53 min 59 s
   PASS  record       21 of 21 items passed
   SIGNOFF PASS athenry_odm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's release run at 1.1 GHz (``signoff/athenry_odm_1100.toml``), about
an hour alone, did not fit in the time left. It is the next step, on this
build or on one rebuilt by ``make signoff`` from the same commit, and
release 1.2 stays the released design until it passes.
