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

The top's release run at 1.1 GHz did not fit in that session. In the next,
it ran on the same build, alone on 14 cores:

.. code-block:: text

   signoff run signoff/athenry_odm_1100.toml --release  54 min 39 s
   PASS  record       21 of 21 items passed
   figures: ... power_mw=78.051 period_ns=0.909 setup_slack_ns=0.065108 hold_slack_ns=0.010436 ...
   SIGNOFF PASS athenry_odm_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Beside it ran only the report sessions of run R27 (``make power-split`` and
``make partition-clock-paths`` on the builds of R22 and R25, each under
2 GB and on one or two cores) and short trial sessions of the same kind;
the two readings of memory taken during the run showed 23 and 33 GB
available, and no process was ended.

With that, ``signoff run --release`` has passed on R25's build in all four
configurations, and release 1.3 (commit ``433a407``) replaces release 1.2
as the released design.
