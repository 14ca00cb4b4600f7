Run M2: mutants with the alignment run
======================================

The testbench gained a run, ``alignment``, written from the specification's
ODUflex alignment rules, and every run now checks more of what M1's
survivors changed:

- slot maps that give each tributary every byte count from 1 to 16 in some
  line word, with odd slot counts so that GMP stuff moves the byte phase, and
  one port whose bytes start mid-word;
- a repeating pattern of damaged and good frame alignment signals: every good
  one must pass, three damaged in a row must cost the alignment, the search
  must take the next good signal and not a near miss, and the alignment loss
  count must be exact;
- one tributary on each port disabled and enabled again early in a
  multiframe, which must deliver nothing before the next multiframe;
- in every run, 0 to 399 bytes of near-miss patterns ahead of each realigned
  ODUflex frame, near misses in its other overhead bytes, and a bound of 600
  blocks on the resumption after any realignment;
- lock state and lock loss count read before the line goes down in the
  framing run, and register requests served in arrival order.

The bench now takes about 28.5 s of CPU time. Figures from ``signoff run
signoff/NAME.toml --only lock,design,bench,mutants`` before (M1's bench) and
after:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, before
     - All modules, after
     - Control logic, before
     - Control logic, after
   * - ``odm_port``
     - 23 of 30 (76.7%)
     - 28 of 30 (93.3%)
     - 14 of 20 (70%)
     - 17 of 20 (85%)
   * - ``athenry_odm``
     - 25 of 30 (83.3%)
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - 18 of 20 (90%)

Both bars (85% and 70%) are met, and the two pending rows are removed.

Survivors, each with the reason no port shows it:

- partition, the reset of the busy output and the hold at a stop: they change
  busy only during reset or inside the top's 16-cycle port hold;
- partition, the line reset's synchronizer stuck at 0: every line reset that
  can happen also drops ``conf_line_up`` or the synchronized lock within a
  cycle or two, so only the timing of partition outputs moves;
- partition control, the framer's OMFI miss count under reset: the count is
  cleared again at the next multiframe lock before it is used;
- partition control, the resumed search behind a failed signal: it matters
  only where a true alignment signal overlaps the expected one in the cycle
  of the loss, and the specification does not say which result is right;
- top, bit 2 of the line gate's opening count: the count still runs exactly
  8 cycles;
- top, bit 4 of the line monitor's idle count: the timeout is still exactly
  4096 cycles;
- top, the compactor's ``|pack_valid`` busy term: a packed word follows a
  cycle with no other busy term only while the port hold or the line-down
  hold still runs;
- top control, block lock's first result: the state it needs (out of lock
  with invalid headers counted) cannot be reached;
- top control, one near-miss byte at one candidate offset: reachable, but
  rare in a run.

Five seeds caught the partition's alignment mutants five times in five.
