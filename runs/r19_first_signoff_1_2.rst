Run R19: first make signoff of release 1.2
==========================================

``make signoff`` ran on a clean checkout of commit ``c9c1713`` with an empty
``build/``, with the partition's two sign-off runs beside the top's layout
and the top's two side by side. Both partition runs passed.

.. code-block:: text

   SIGNOFF PASS odm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS odm_port_1100: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Both runs of the top failed ``crossings`` on the same item:

.. code-block:: text

   fail reset/u_clock_control*.partition_core_reset: u_reg_bridge.core_ready to u_reg_bridge.u_ack_sync.stage1[0]:
        stage 1 of 2 (u_reg_bridge.u_ack_sync.stage1[0]) must feed one flip-flop of its own clock and nothing else,
        and feeds scan_out[35], u_reg_bridge.u_ack_sync.stage2[0]

Scan chain 35 (``reg_clk``) ended on that first stage. The scan script puts
each synchronizer's second stage right after its first, but it found the
first stages by a pattern that the database's names of bus bits do not
match, since the database keeps their brackets escaped
(``u_reg_bridge.u_ack_sync.stage1\[0\]$_DFF_P_``). Only single-bit
synchronizers were handled, and the rest stood wherever location put them.
Counted in the scan-stitched DEFs, 9 of the partition's 10 first stages of
bus synchronizers (``u_lock_sync`` and the FIFO's pointer synchronizers)
fed another flop's scan input, which the partition's crossings check
accepted, and 1 of the top's 2 fed a scan output, which it did not. Release
1.1's chains had the same fault, and no chain happened to end on a first
stage.

The pattern now takes the escaped brackets too (commit ``f009b98``), and each
first stage is followed by its own second stage in every chain: none of the
10 in the partition feeds another flop after the fix. The partition's chains
change with it, so both levels are built again in run R20.

The release run of the top was stopped with the rest of ``make signoff``.
The grade's run of the top was left running alone at low priority, to see
the checks that come after ``crossings`` on this layout; its results are in
run R20's record.
