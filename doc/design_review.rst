Design review
=============

The plan was reviewed before design work by readers who had no part in it,
working concrete cases through it. A second reading of the plan against the
requirements added cases S1 to S3, and the reference model found S4. Each row gives the failing case, its
severity, the change made and the test or run that covers it. Test names are
runs of the top-level testbench (``+test=NAME``) or unit tests under
``tests/unit``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 25GE client in ODTU4.20 demaps to its whole ODUflex frame. Its 16
       overhead bytes in every 3824 shift block alignment by 62 bits a row and
       send the frame alignment bytes on as data.
     - high
     - Each tributary context finds the ODUflex frame alignment, packs words
       aligned to the frame (239 a row) and drops the overhead word of each
       row.
     - every run (the bench maps real ODUflex frames); ``tests/unit/compactor``
   * - R2
     - Line 0 goes down with ``cli_ready0`` high. The buffer empties and its
       gate closes while the output still offers a beat, so the MAC takes the
       same pair every cycle. A ``word_valid`` held at 1 when the ``port``
       gate closes rewrites one word.
     - high
     - Every enable includes a busy term over every valid bit of its region,
       the ``buffer`` enable includes the ``port`` enable, and a lone block is
       sent with ``cli_empty`` so the region can drain.
     - ``+test=line_drop``
   * - R3
     - The core reset sets the registers to defaults, the enables fall, and
       the regions stop before the reset reaches the partitions. A region
       closed at power-up gets no edge, so its pointers stay random.
     - high
     - Each domain's stretched reset is ORed into its gate enables, and the
       minimum reset lengths count every stage.
     - ``+test=reset_all`` (power-up with no reset and lines down, in the
       four-state simulator too)
   * - R4
     - A line stops for 10 frames, the line gate closes with the framer in
       frame, and the line returns at a new phase. The framer reads other
       tributaries' JC bytes and loads a wrong Cm for a multiframe.
     - medium
     - The line side is held in reset for its first 8 cycles after every
       opening of its gate, and the core side treats line loss as a line
       reset.
     - ``+test=line_resume``
   * - R5
     - A port with its line up and nothing provisioned clocked its whole line
       side, and its FIFO write pointer wrapped against a stopped reader.
     - medium
     - The line enable needs a provisioned tributary, the core side flushes
       while the line is down, and the ``line`` gate closes before the
       ``port`` gate.
     - ``+test=line_resume``; the idle window of ``+test=workload``
   * - R6
     - With ``cli_ready0`` low for about 160 cycles the buffer drops words,
       and each dropped word shifts the block stream by 62 bits under a held
       block lock.
     - medium
     - The buffer marks the first word after a drop, block lock restarts its
       search there, and nothing of that tributary passes until relock.
     - ``+test=mix`` (``cli_ready0`` low for 400 cycles)
   * - R7
     - Swapping 4,000 flops for scan flops after the floorplan adds 25% to
       each and takes an outline sized at 52% to 56%.
     - medium
     - The outline is sized from the scan-mapped area plus an allowance.
     - the target check on the placed partition
   * - R8
     - The macro's 50 ps hold meets the scan flop's clock-to-output at FF and
       fails by about 24 ps, and its 218 ps typical read is nearer 300 ps at
       SS.
     - low
     - Room for hold buffers along each pin edge, and the read registered
       before block lock with 320 ps allowed.
     - hold at FF and setup at SS to and from the macro pins, at sign-off
   * - R9
     - ``TRIBUTARIES`` above 4 adds contexts that no client mix can fill.
     - medium
     - The value stays 4 and the planned size follows synthesis.
     - the model rejects more than 80 slots; the workload provisions every
       context
   * - R10
     - ``reg_rst_n`` 10 ns into a write leaves the register written with no
       acknowledge, so the plan's outcome was false.
     - low
     - The outcome is stated by phase, and the reg side waits for the core
       acknowledge to fall.
     - ``+test=registers``
   * - R11
     - Output and input delays looked short against 570 ps of insertion.
     - none
     - No change: port budgets count from the mean clock arrival at the port
       registers, so insertion cancels and only their spread remains.
     - sign-off port checks at SS and FF
   * - S1
     - No stage descrambled the 66-bit blocks. Unscrambled idle runs show
       valid-looking headers at offsets 2, 6 and 65, and scrambled fill
       could not be recognised.
     - high
     - The mapper's payload is scrambled with 1 + x^39 + x^58. A descrambler
       for each tributary sits between block lock and idle removal and
       discards its first block after each lock.
     - every run (the bench mapper scrambles); the model's false-lock test
   * - S2
     - Block sync was not told when a tributary's stream restarted after a
       line reset or relock, so it joined 40 old bits to 26 new ones and
       passed a false block.
     - high
     - ``word_restart`` marks a tributary's first word after finding ODUflex
       alignment. The buffer stores it as a mark, and block lock discards its
       held bits and searches again.
     - ``+test=reset_alone`` (a line reset in mid-traffic realigns every
       ODUflex frame); ``tests/unit/compactor``
   * - S3
     - The port clock could stop with an event pulse high, so the free-running
       status logic counted it every cycle, or stop before the event was
       raised.
     - medium
     - Events cross as toggles, and the ``port`` enable is held 16 cycles
       after its condition falls while the partition raises busy until its
       line-down handling is done.
     - ``+test=workload`` (one line loss counted once in
       ``LOCK_LOSS_COUNT`` and ``LINE_DOWN_COUNT``)
   * - S4
     - The plan had each tributary's accumulator step 0, 1 or 2 times a
       cycle, with 2 Cm mod P computed for the double step. The 16 bytes of
       a line word lie in 16 different slots, so a tributary's GMP word, one
       byte of each of its slots, starts only at slot 0 of each group of 80,
       and the double step can never happen.
     - low
     - The accumulator steps once at each group start, with no byte count per
       tributary and no 2 Cm term (3,400 cells fewer).
     - ``tests/unit/sigma_delta`` against the model, ts 8 to 40

Release 1.1
-----------

Release 1.1 infers clock gates in synthesis at both levels, with the RTL
frozen. Its plan was read against the requirements in the same way, and no
functional fault was found, since equivalence holds each netlist to the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A region's tree balanced to a list that holds the inferred gates'
       clock pins beside the free flops brings both to one arrival, so each
       gated flop comes later by its gate and subtree. That is skew against
       the free flops of its region and hold at FF on every path from a free
       flop to a gated one, and the SRAM clock pins could no longer hang on
       the register tree.
     - high
     - Each inferred gate's subtree is built first, and the region's tree
       then clocks the gate's pin earlier by that subtree's delay. The SRAM
       clock pins hang on leaves that drive flops, never on a net that
       drives only gates. Insertion and skew are measured at flops and SRAM
       pins through every gate.
     - clock report with gated and free flops of each region apart, flat
       hold at FF (run R15)
   * - C2
     - The partition outline was sized for 52% with the enable
       multiplexers. Without them the placed partition would stand at
       about 49.9%, outside the target.
     - medium
     - The outline is derived again from the release 1.1 synthesis by the
       52% rule, with the allowance for the tree raised for the gates'
       subtrees, and the row, channels, band and die follow.
     - floorplan measures and the target check in CI (run R15)
   * - C3
     - Chains stitched by location alone cross between gate subtrees at
       almost every hop, so shift-mode hold at FF needs a buffer on many
       hops.
     - medium
     - The flops behind one inferred gate are consecutive in their chain,
       banks are walked by location, and the domain and length rules stay.
     - shift-mode hold at FF in sign-off, the scan flush of every chain and
       the count of buffers on scan hops (run R15)
   * - C4
     - Synthesis times an enable against a whole ideal period, but after
       the tree the gate's clock pin is early by its subtree, so a cone
       that passes synthesis can fail at sign-off.
     - low
     - Synthesis times each enable against a gate clock pin that its layout
       estimate places earlier than the gate's registers by the tree behind
       the gate, 86 ps for the worst enable of the partition. A
       clock-gating setup margin was tried first and found to reach no
       integrated gate's check. Banks of at most 32 flops keep each subtree
       to one or two buffer levels (17 to 92 ps measured). A bank whose
       enable still fails is fixed at its cause or left ungated on a list
       with its reason.
     - clock-gating checks at SS and FF in both modes in flat timing
       (run R15); no bank needed the ungated list

Release 1.2
-----------

Release 1.2 signs off one layout at two speed grades of ``core_clk``,
1.0 GHz and 1.1 GHz, on the same RTL. Its plan was read against the
requirements and the release 1.1 run records, and its budgets were
recomputed at 0.909 ns.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - ``cli_readyN`` reaches the client output's fill, pop and output
       enables through logic. All four ports' client budgets counted from one
       reference register in port 1's client output, which shares only the
       root with a capture register behind port 0's gate. Release 1.0's worst
       top path met by +11.5 ps at 1.0 GHz with 52.6 ps lost between the
       reference's late arrival and the capture's early one, and would miss
       by about 80 ps at 0.909 ns.
     - high
     - Each port's client budgets count from one of its own client output
       registers, on its ``buffer`` branch. The timer credits no common
       clock path between a ``-reference_pin`` launch and its capture
       register, so that change alone moved the worst ready path of release
       1.1's layout at 0.909 ns only from -27.7 to -26.6 ps. The layout
       built for 0.909 ns closes the ready paths by synthesis, placement and
       sizing, so no RTL change was made.
     - timing of release 1.1's layout at 0.909 ns (run R17), ready paths at
       SS and FF in both grades' sign-off (runs R20 and R22)
   * - D2
     - A positive minimum input delay on the ``conf_`` inputs, taken from the
       top's flop and wire, would drop hold padding that flat timing then
       misses, and exceeds the 0 ps minimum of the release configuration.
     - medium
     - Minimum input delays stay 0 ps. The partition's share of each path
       across its pins is fixed in ps, 300 ps for ``conf_*`` and
       ``core_reset`` and 150 ps for the outputs, and the top's side takes
       the shorter period.
     - ``conf_`` setup at SS and hold at FF in both grades' sign-off of the
       partition, flat hold at FF (runs R20 and R22)
   * - D3
     - The gate enable budget counted the gate's latest clock arrival. The
       bound is the earliest, 909 - 595 = 314 ps before setup and
       uncertainty (284 ps after), and 405 ps at 1.0 GHz, not 555 ps.
     - low
     - The specification states the bound from the earliest gate arrival.
       No path changes, since each enable flop drives its gate directly.
     - regional gate enable setup at SS in both grades' flat timing
       (runs R20 and R22)

Release 1.3
-----------

Release 1.3 puts spare cells into the base layers of both levels and spare
pins on the partition, on the same RTL, grades and outlines as release 1.2.
Its plan was read against the requirements, the release 1.2 records and the
flow's own checks, and the cluster grid, the area share and the timing cost
of a spare were recomputed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Spare ``SDFHx1`` flops with tied scan inputs and on no chain fail the
       flow's chain check after placement, which counts every cell with
       scan pins, and a fix that uses one is left outside scan.
     - high
     - Spares are made in the scan stage, after its first global placement
       and before the chains are stitched. Each spare flop's data input is
       tied low, and the flop is stitched into a chain of its own clock.
     - chain check after placement in CI (``make check-targets``), spare
       check's stitched flops and the scan flush of every chain (run R25)
   * - E2
     - The cost of using a spare gate was counted as its wire alone, 5 to
       10 ps.
     - medium
     - The cost is measured at SS with the kit's RVT cells and the flow's M2
       wire RC (``make spare-cost``). A spare 25 um away adds 101 to 134 ps
       to the path, one beside it 23 to 46 ps. The plan's estimate of 70 to
       90 ps was low, because the loaded x1 driver gives the spare a 120 ps
       edge and the slow edge back costs the next gate about 23 ps. The
       integration notes list each path class's slack at both grades
       beside these figures.
     - ``make spare-cost``, path classes of run R25 at both grades
   * - E3
     - The partition has no spare pin, so no metal fix can bring a new
       setting in or an event out, since every signal between the levels
       starts and ends on a flop near its pin.
     - medium
     - The floorplan can put four spare inputs and four spare outputs on
       the partition's north edge beside ``conf_*`` and ``stat_*``, each on
       a spare ``core_clk`` flop below its pin, with their budgets, and the
       top ties the inputs low through a band cluster's tie cell. They are
       left out, because the top's sign-off cannot take them: its
       gate-level runs take each partition as its RTL, which has no such
       pins, and stop with PINNOTFOUND on ``spare_in`` and ``spare_out``.
       This stays a known weakness.
     - the partition's sign-off with the spare pins and the top's
       ``gatesim`` and ``equiv`` on them (run R24)
   * - E4
     - One flop a cluster on one branch, and none on ``reg_clk``: a fix on
       the register bridge's ``reg_clk`` side or on the partition's line
       side would find no flop of its clock within 25 um, while a check of
       any flop passed.
     - medium
     - Each cluster has a flop on every clock branch whose flops lie within
       25 um of its grid cell, one on the free ``core_clk`` branch, and at
       least two. The spare check measures the distance for each branch.
     - spare check's distances by branch, idle power window (run R25)

Release 1.4
-----------

Release 1.4 puts spare pins on the partition, in its RTL, and recovers the
clock, scan and buffer costs of release 1.3's spares, at both grades and in
release 1.2's outlines. Its plan was read against the requirements, the
records of runs R22 and R24 to R27 and the flow's spare check, clock report
and tree stage, and the idle and skew goals were recomputed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Tie-low drivers on ``spare_out`` fail the spare check, which accepted
       a partition's spare output only from a spare flop's QN and a
       partition's spare input at the top only on a band cluster's low net,
       and a tied output fails the structure check as a constant output.
       Keeping the flop as driver is no way out, since it powers up at a
       random value and the RTL drives the pin low.
     - medium
     - The spare check's pin rules change: each spare output is driven by a
       tie-low cell alone within 5 um of its pin, with a spare flop of its
       own beside the tie, and at the top each partition's spare input is
       the only load of a tie-low cell within 5 um of the pin. Both
       partition configurations allow ``spare_out`` as constant outputs,
       with the reason.
     - ``make spare-check-bad`` in CI (a spare output driven by its flop, a
       partition spare input tied 40 um away, two on one tie), the spare
       check and the structure check of both levels (runs R29 to R31)
   * - F2
     - The idle goal of 7.15% left 0.012 mW for the tree that reaches the
       52 free-branch spare flops, whose clock pins and wire are charged to
       the tree, about 0.09 mW, so a trial without them would have read
       that cost as a fault of the tree builder.
     - medium
     - The goal is 7.25% at 1.0 GHz and 7.45% at 1.1 GHz. A trial tree
       without the free-branch spare flops splits the running tree's rise
       between the spare sinks and the tree builder
       (``make LEVEL=athenry_odm tree-without-free-spares``), and free-branch
       spare flops stand only in clusters with free-branch flops within
       25 um of the cluster.
     - ``make running-tree`` and the trial tree (run R29), the idle power
       windows of both grades (runs R30 and R31: 7.02% and 7.20%)
   * - F3
     - Pins within 12 ps do not give 50 ps across the levels, since the
       latest ``core_clk`` sink is a top register about 158 ps after the
       latest pin and each partition's earliest flop about 116 ps after its
       pin. Pins at 190.7 and 202.7 ps give 53.0 ps.
     - low
     - The tree stage balances the four pins within 9 ps of the latest with
       buffers in front of the earlier pins, stops with an error beyond
       that, and reports the top's own ``core_clk`` sinks beside the pins.
     - the tree stage's ``partition_pins.txt`` and the clock report (runs
       R29 to R31; 46.9 ps across the levels in R31)

Faults of release 1.4 at the ports
----------------------------------

Three faults of release 1.4 were shown at the top-level ports after its
release, each with its input and the port figures. The fixes change the RTL
of the register bridge, the GMP decoder and the line monitors' reset, and
the layout was built again (run R39).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A write to ``SCRATCH`` with ``core_rst_n`` low for 8.1 ns from
       32.3 ns after ``cfg_req`` rises is acknowledged during the reset on
       an acknowledge sampled before it, and the read after it returns 0.
       The bridge's ready level was low only for the 8 core cycles of the
       reset, shorter than a ``reg_clk`` cycle, so the register side could
       miss the reset, ``cfg_ack`` could fall while ``cfg_req`` was 1, and
       a held read run again after the reset could change the read data
       at the edge that took it.
     - high
     - The core side keeps its ready level low after a reset until the
       register side has seen it. An access not yet acknowledged runs
       again once the core side is ready, and so does one still held or
       acknowledged in the cycle before the reset was seen, unless the
       host's first look at its ``cfg_ack`` came while ``core_rst_n`` was
       low. ``cfg_ack`` stays 1 until ``cfg_req`` falls, and the read data
       is taken only on the first run's acknowledge (interface, section
       Resets).
     - ``make unit-resets`` (a sweep of reset offsets and lengths around a
       write and a read), the testbench's reset runs
   * - G2
     - A mapper that lays out JC4 to JC6 as ITU-T G.709 does (Annex D)
       raises ``CRC_ERROR_COUNT`` in almost every multiframe, so real JC
       errors are hidden. The decoder took the CRC-5 over all 16 bits of
       JC4 and JC5.
     - medium
     - CnD and its CRC-5 in bits 4 to 0 of JC4 to JC6, reserved bits
       ignored, in the decoder, the reference model and the specification.
     - ``make unit-gmp-decoder``, ``make model-tests``, the testbench's
       ``crc`` run
   * - G3
     - After ``rx_rst_nN`` alone, with frames unbroken, the line locks at
       the third frame alignment signal after the release (2,960 ns)
       instead of one frame after the first. The line reset cleared the
       line monitor, so the ``lineN`` gate closed once the reset's hold
       ended and opened again on the next frame pulse, whose word fell in
       the 8 cycles of reset after the opening.
     - medium
     - The line monitors take the core reset, and a line reset leaves line
       active as it was, so the gate stays open through it
       (interface, section Resets; specification, section Line monitor).
     - ``make unit-resets`` (frame lock after a line reset, the first cycle
       whose frame alignment signal is taken, ``LINE_DOWN_COUNT``)

Known weaknesses
----------------

These cases were found by reasoning, by the testbench or by the sign-off
command, and are not fixed.

- Release 1.5's layout misses three goals of release 1.4 that run R31
  met (run R39). ``core_clk`` skew across the levels is 64.0 ps (goal
  50 ps; 88.1 ps in run R34). The tree stage's pin balance now adds
  buffers only in front of the two early pins, but those two partitions
  arrive about 15 ps after the other two on sign-off's parasitics (the top's
  own sinks at 305.9 to 343.9 ps, ``u_port0`` and ``u_port1`` at 345.5 to
  369.9 ps, ``u_port2`` and ``u_port3`` at 328.1 to 355.4 ps), since a
  buffer in front of a pin costs more once routed than the tree stage's
  estimate, and the ECO stage's evening of the routed trees took back its
  one round. Full load is 82.92 and 88.11 mW (goal not above release
  1.3's 80.87 and 85.82 mW; release 1.4 80.75 and 85.69 mW). At 1.0 GHz
  1.97 mW of the 2.17 mW rise over release 1.4 is at the top, 1.54 mW of
  it in the top's flops. Four paths from the core reset's synchronizer
  through the reset net's buffers to port 0's clock control failed after
  the placement stage's threshold swaps, and its sizing pass, which then
  sizes every cell of the top, took 15,466 cells up, with about 5,600
  flops from x1 to x2 or x4 (run R40). The reset net reaches that clock
  control through 24 buffers, against 6 in release 1.4, and holding the
  sizing pass to failing paths did not mend the paths (run R41).
  The partition's scan hops carry 240 hold buffers (goal 179, 166 in
  release 1.4). Every added buffer is on a hop that touches the free
  clock trees, which the tree builder clustered into fewer leaves than in
  release 1.4 (78 against 92 on ``core_clk``) though the partition's RTL
  changed by six flops (run R40).

- Skew across the levels on ``core_clk`` was 46.9 ps in release 1.4,
  within the 50 ps goal with 3.1 ps to spare (run R31). The partition pins
  end 15.3 ps apart on sign-off's parasitics (6.8 ps at the tree stage),
  since the ECO stage's evening of the routed trees moves them again, and
  a later layout can miss the goal without the tree stage seeing it, as
  release 1.5's did.
- Full load of release 1.4 is 80.75 and 85.69 mW, 0.12 and 0.13 mW under
  release 1.3's (run R31). The partitions draw 0.43 mW more than in release
  1.3 at 1.0 GHz, mostly in their ``rx_clk`` trees (120 cells against 108),
  and the top's ECO stage makes up for it by returning 14,661 cells with
  spare setup slack to RVT. The placement stage's first setup repair still
  takes whole cones to LVT and SLVT, and the partition keeps its
  thresholds: tried there, the recovery's own guard stopped on an output
  path that lost 31 ps without a swapped cell on it, for a cause not found.
- The threshold recovery spends the top's setup slack down to the ECO
  stage's 50 ps margin: flat setup at 1.1 GHz fell from +31.9 ps (run R30)
  to +19.0 ps, and the inferred gates' enables at 1.1 GHz from +134.5 ps
  (run R25) to +70.1 ps (run R31).
- Free-branch spare flops still stand in 50 of the top's 52 clusters, as
  the spread rule asks, and the trial trees of run R29 found them the whole
  cause of release 1.3's rise in the running tree.
- A tributary whose ODUflex frame slips without a restart keeps its old
  alignment for three failed checks. Words packed at the old alignment can
  reach block lock, which keeps its lock for up to 16 invalid headers in 64,
  so a few misaligned blocks can reach the MAC before lock is lost. The
  testbench realigns frames only across restarts.
- A line that goes on sending valid words after losing its frame alignment
  is forwarded for up to five frames before the framer leaves frame, with the
  same effect.
- A jump of the far end's multiframe count is demapped with the old
  multiframe for up to five frames, until multiframe lock is lost, with the
  same effect.
- A port disabled before its line goes down does not count that lock loss.
- Two mutants of the partition and three of the top survive the testbench
  (run M2). None changes a port's behaviour in a way that the specification
  decides, and each is listed there with its reason.
- The top's free ``rx_clk`` registers are moved on their tree by removing
  whole buffer levels of 15 to 34 ps, so they land up to 18 ps after the
  partition's least line-side insertion (``rx_clk0`` in run R15). The top
  keeps 10 ps of hold at FF, and flat hold at FF is +13.7 ps on ``rx_clk``.
- Up to release 1.3 the ECO stage at the top put in about 1,300 to 1,700
  buffers for the router's own edge rule, which no sign-off limit asks
  for, at about 56 ps each, and keeps 50 ps of setup against them. From
  release 1.4 the placement and tree stages size drivers for the rule, and
  the ECO stage added 15 and 17 (runs R30 and R31). Its 50 ps margin stays until the flat
  check shows on sign-off's parasitics and on the views SPEF that less is
  safe.
- Readings of the top's register-map paths at 1.1 GHz disagree, and the
  cause is not found. On run R20's layout the ECO stage read them at
  +16.4 ps or more in its session on the database, the layout tool's timer
  read ``u_registers.g_port[3].group_count[3][3]`` at -2.2 ps on sign-off's
  parasitics and at -16.2 ps on the views SPEF, whose long nets carry about
  10% more capacitance, and OpenSTA read the same path of the top alone at
  +54.5 ps (runs R20 and R21). The path runs through a chain of full adders
  behind two edge buffers. The top's ECO stage therefore keeps 50 ps of
  setup, not 15, and flat timing at 1.1 GHz then met with +34.2 ps on
  sign-off's parasitics and +21.1 ps on the views SPEF (run R22). A later
  change that shortens this margin must be judged by the flat check, not by
  the stage's own figure.
- Inferred gates' subtrees measure 17 to 92 ps, and synthesis times the
  enables against an estimate of the tree behind each gate rather than a
  stated margin, since a clock-gating setup margin reaches no integrated
  gate's check. After the tree every enable meets its setup at SS with
  161 ps in hand and its hold at FF with 33 ps (run R15).
- The SRAM's abstract is the flow's copy with its supply rails clipped to its
  obstruction. A real memory's abstract must allow the same pin access.
