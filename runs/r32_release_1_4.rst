Run R32: release runs and hand-off sets of release 1.4
======================================================

On the build of run R31, in the same checkout of commit ``20ab775``,
``signoff run --release`` ran in the partition's two configurations side
by side on six cores each, each with its own output folder
(``build/release/NAME``), with nothing on the pending list. Beside them
ran only a CI trial on another clone (``.ci/run`` on commit ``75a6a44``,
23 passed, 0 failed).

.. code-block:: text

   signoff run signoff/odm_port.toml --release -j 6          17 min 16 s, 4.2 GB
   PASS  record       21 of 21 items passed
   SIGNOFF PASS odm_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/odm_port_1100.toml --release -j 6     16 min 52 s, 4.2 GB
   PASS  record       21 of 21 items passed
   SIGNOFF PASS odm_port_1100: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The record check compared each configuration's main figures with
``runs/signoff.csv`` as R31's ``--record`` had written it.

Hand-off sets
-------------

The top's hand-off target at commit ``20ab775`` stopped on its own
comparison of port timing: the ``func`` constraints at 1.0 GHz timed the
client ports otherwise than the project's. The client budgets widen each
port's budget by its reference register's offset from the mean arrival
(commit ``7662482``), and read that offset as the constraints are read.
The sign-off procedure propagates the clocks before that, while the hand-off
SDC's own reference procedure did not, so there the offsets read as zero.
Commit ``06e2529`` propagates the clocks in that procedure; it changes only
the hand-off script, which no layout stage reads. The checkout was brought
to commit ``75a6a44`` (that fix and the records and documents of run R31),
and both hand-off targets ran again on R31's build:

``make LEVEL=odm_port handoff`` and ``make LEVEL=athenry_odm handoff``
both ended with exit 0, and neither ran a layout stage again: each log
holds the hand-off script's sessions alone, one for each grade, mode and
role. Each set holds the GDS, netlist, LEF, Liberty for SS, TT and FF,
SPEF, the ``func`` and ``shift`` SDC at 1.0 and 1.1 GHz, the clock report,
the power windows of both grades and a checksum file, and each SDC timed
every port as the project's constraints do at SS and FF.

Top release runs
----------------

Once the partition's runs and the hand-off targets had ended, the top's
release runs ran side by side on seven cores each, with nothing beside
them:

.. code-block:: text

   signoff run signoff/athenry_odm.toml --release -j 7       74 min 44 s, 14.7 GB
   PASS  record       21 of 21 items passed
   SIGNOFF PASS athenry_odm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff run signoff/athenry_odm_1100.toml --release -j 7  74 min 45 s, 15.0 GB
   PASS  record       21 of 21 items passed
   SIGNOFF PASS athenry_odm_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

No process was ended. With that, ``signoff run --release`` has passed on
R31's build in all four configurations, both hand-off sets are built, and
release 1.4 (commit ``20ab775``) replaces release 1.3 as the released
design.
