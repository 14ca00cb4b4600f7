Run R14: first make signoff of release 1.1
==========================================

``make signoff`` ran as one command on a clean checkout of commit
``6718c38`` with an empty ``build/``. Every step passed but the top's
sign-off, which ended with an error in its IR check:

.. code-block:: text

   SIGNOFF PASS odm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL athenry_odm (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record
   drop/VDD   pass   1.0081 % (at most 2), 7.06 mV at u_path1.u_sram.u_macro_high (166.332, 127.104)
   drop/VSS   error  power.sources: ['M7', 300.304, 14.316] lies on no wire of VSS
   13 passed, 1 failed

The top's feed points are a committed file, written from the M7 straps of
the placed top by ``make LEVEL=athenry_odm feed-points``. Release 1.1's die
is 391.230 x 154.980 um, against 398.142 x 162.000 um, so the straps moved
and the committed points of release 1.0 no longer lay on them. The file was
written again from this run's placed top, and ``make signoff`` now checks,
right after the top's placement, that the committed feed points are those of
the placed top (``make LEVEL=athenry_odm feed-points-check``). On this run's
build the check failed on the old file and passed on the new one. An IR run
on the same build with the new points gave 1.008% on VDD and 0.990% on VSS,
against 2%. Run R15 is the same command on the commit with the new file.

Every other figure of this run equals R15's, since the two builds hold the
same layouts (their final DEFs have the same hashes).
