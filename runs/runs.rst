Runs
====

One row for each run that decided something. Slacks are setup slacks at SS
with 5% derates and uncertainty, on estimated parasitics and ideal clocks
until the clock tree is built, and on extracted parasitics with propagated
clocks at sign-off. Hold, overflow and DRC are not measured before routing. Each run has its record beside this table.

The RTL (``rtl/``) and the project's SRAM model (``models/``) were frozen at
commit ``c2d8ec3``, and coverage runs in CI from the freeze on. A later RTL
change needs a reason from a report, a review finding or a failing test,
and names it in its commit. The changes since are commit ``072c7bc``, the
partition's spare ports of release 1.4, with review finding E3 and run R24
as its reason, and the three port faults of release 1.4 mended in release
1.5 (commits ``c83b10d``, ``b816498``, ``d69c961`` and ``8684669``), with
design review findings G1 to G3 and the unit benches that fail on release
1.4 (``make unit-resets``, ``make unit-gmp-decoder``) as their reason.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``S1``
     - ``odm_port``
     - ``806477d``
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 27,691 cells
   * - ``S2``
     - ``odm_port``
     - ``2141e3e``
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 20,821 cells, 3,153 um2
   * - ``S3``
     - ``athenry_odm``
     - ``300c2de``
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 65,315 cells, 15,172 flops
   * - ``P1``
     - ``odm_port``
     - ``300c2de``
     - placement
     - +47.3 (core_clk), +103.3 (rx_clk)
     - 0
     - not run
     - not run
     - not run
     - 23,819 cells, 3,740 um2, 50.2%
   * - ``P2``
     - ``athenry_odm``
     - ``300c2de``
     - placement
     - +48.9 (core_clk), +285.8 (rx_clk3)
     - 0
     - not run
     - not run
     - not run
     - 84,362 cells, 60.6% of the top's rows
   * - ``R1``
     - ``odm_port``
     - ``ac7995c``
     - full sign-off
     - +8.6 (SS)
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 24,247 cells, 3,849 um2, 52.1%
   * - ``P3``
     - ``athenry_odm``
     - ``cfce71c``
     - placement, routed partition's views
     - +118.7 (core_clk), +294.4 (rx_clk3)
     - 0
     - not run
     - not run
     - not run
     - 83,075 cells, 60.4% of the top's rows
   * - ``M1``
     - both
     - ``3396195``
     - mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - top 25 of 30, partition 23 of 30 caught
   * - ``R2``
     - ``athenry_odm``
     - ``bb2798f``
     - routed, dirty
     - -70.7 (core_clk, SS)
     - 7 failing
     - -18.4 (FF, 39 failing)
     - 1 gcell edge
     - 1,240 router markers
     - 92,200 cells
   * - ``R3``
     - ``odm_port``
     - ``844d43e``
     - full sign-off, recorded (OPEN: mutants)
     - +8.6 (SS)
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 24,247 cells, 52.1%
   * - ``R4``
     - ``athenry_odm``
     - ``39acaab``
     - routed, GDS
     - +80.2 (core_clk, SS, flow's estimate)
     - 0
     - +6.0 (FF, flow's estimate)
     - 0
     - 0
     - 89,182 cells
   * - ``R5``
     - ``athenry_odm``
     - ``39acaab``
     - full sign-off (FAIL: netlist names)
     - +88.6 (SS)
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 89,182 cells
   * - ``R6``
     - ``odm_port``
     - ``88850d5``
     - full sign-off, recorded (OPEN: mutants)
     - +8.6 (SS)
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 24,247 cells, 52.1%
   * - ``R7``
     - ``athenry_odm``
     - ``0900ce7``
     - full sign-off, recorded (FAIL: structure; OPEN: size, mutants, levels)
     - +114.4 (SS); flat +42.6
     - 0
     - +6.9 (FF); flat +3.6
     - 0
     - 0
     - 80,674 placed cells, 11,982 um2
   * - ``M2``
     - both
     - ``1edffa0``
     - mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - top 27 of 30, partition 28 of 30 caught
   * - ``R8``
     - ``odm_port``
     - ``1edffa0``
     - full sign-off, recorded (PASS)
     - +8.6 (SS)
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 24,247 cells, 52.1%
   * - ``R9``
     - ``athenry_odm``
     - ``1edffa0``
     - full sign-off, recorded (OPEN: size)
     - +114.4 (SS); flat +42.6
     - 0
     - +6.9 (FF); flat +3.6
     - 0
     - 0
     - 80,674 placed cells, 11,982 um2
   * - ``R10``
     - both
     - ``e2e8238``
     - ``make signoff`` from a clean checkout (PASS at both levels, 14 of 14 steps)
     - +8.6 (SS), +114.4 (SS); flat +42.6
     - 0
     - +9.5 (FF), +6.9 (FF); flat +3.6
     - 0
     - 0
     - 24,247 and 80,674 placed cells
   * - ``R11``
     - both
     - ``6dab232``, ``7369f81``
     - ECO stage, working build (flat FAIL, then PASS)
     - top +11.4 (SS); flat +18.0, then +14.6
     - 0
     - top +7.3 (FF); flat -3.6, then +6.5
     - 0
     - 0
     - 87,678 top cells after the ECO stage
   * - ``R12``
     - both
     - ``f2f5cd8``
     - ``make signoff`` from a clean checkout (PASS at both levels, 14 of 14 steps)
     - +9.3 (SS), +11.5 (SS); flat +14.6
     - 0
     - +9.7 (FF), +7.4 (FF); flat +6.5
     - 0
     - 0
     - 24,239 and 80,980 placed cells
   * - ``R13``
     - both
     - ``f2f5cd8``
     - ``signoff run --release`` (PASS at both levels), hand-off sets
     - as R12
     - 0
     - as R12
     - 0
     - 0
     - as R12
   * - ``R14``
     - both
     - ``6718c38``
     - ``make signoff`` of release 1.1 from a clean checkout (partition PASS; top FAIL, IR check on the old feed points; 13 of 14 steps)
     - +0.8 (SS), +31.9 (SS); flat +15.2
     - 0
     - +8.3 (FF), +11.0 (FF); flat +10.1
     - 0
     - 0
     - 21,734 and 61,682 placed cells
   * - ``R15``
     - both
     - ``2f3b846``
     - ``make signoff`` of release 1.1 from a clean checkout (PASS at both levels, 15 of 15 steps)
     - +0.8 (SS), +31.9 (SS); flat +15.2
     - 0
     - +8.3 (FF), +11.0 (FF); flat +10.1
     - 0
     - 0
     - 21,734 and 61,682 placed cells
   * - ``R16``
     - both
     - ``2f3b846``
     - ``signoff run --release``, hand-off sets of release 1.1
     - as R15
     - 0
     - as R15
     - 0
     - 0
     - as R15
   * - ``R17``
     - both
     - ``2f3b846`` (layout), ``357a7ae`` (grade setting)
     - release 1.1's routed databases timed at 1.1 GHz, failing paths by class
     - -50.1 (SS), -42.8 (SS); flat -68.6
     - \-
     - +8.3 (FF), +10.4 (FF); flat +10.1
     - 0
     - 0
     - as R15
   * - ``R18``
     - both
     - ``357a7ae`` to ``c9c1713``
     - layouts built for 1.1 GHz, through the ECO stage (flow figures of layout B with the ECO margin)
     - +12.8 (SS), +18.2 (SS)
     - 0
     - +8.3 (FF), +10.8 (FF)
     - 0
     - 0
     - top 59,274 placed cells before the tree
   * - ``R19``
     - both
     - ``c9c1713``
     - ``make signoff`` from a clean checkout (partition PASS at both grades; top FAIL at both, crossings: chain 35 ended on a synchronizer's first stage; stopped)
     - +24.5 (SS), \-
     - 0
     - +9.4 (FF), \-
     - 0
     - 0
     - 22,094 partition placed cells
   * - ``R20``
     - both
     - ``f009b98``
     - ``make signoff`` from a clean checkout (SIGNOFF PASS in all four configurations; 14 of 15 steps, flat timing FAIL at 1.1 GHz)
     - 1.0 GHz: +24.8 (SS), +121.3 (SS), flat +74.8; 1.1 GHz: +24.8, +30.3, flat -16.2
     - flat 1.1 GHz: -50.3 (6 endpoints)
     - +9.6 (FF), +10.3 (FF); flat +9.8
     - 0
     - 0
     - 21,855 and 61,742 placed cells
   * - ``R21``
     - both
     - ``a788a08`` on R20's build
     - flat timing and clock report on sign-off's parasitics
     - see its record
     - \-
     - see its record
     - 0
     - 0
     - as R20
   * - ``R22``
     - both
     - ``3990e48``
     - ``make signoff`` from a clean checkout, top ECO stage keeping 50 ps (SIGNOFF PASS in all four configurations; every project check passed at both grades)
     - 1.0 GHz: +24.8 (SS), +131.8 (SS), flat +125.2; 1.1 GHz: +24.8, +58.9, flat +34.2
     - 0
     - +9.6 (FF), +10.2 (FF); flat +9.4
     - 0
     - 0
     - 21,855 and 61,739 placed cells
   * - ``R23``
     - both
     - ``3990e48``
     - ``signoff run --release`` in all four configurations, hand-off sets of release 1.2 for both grades
     - as R22
     - 0
     - as R22
     - 0
     - 0
     - as R22
   * - ``R24``
     - both
     - ``6054d5d`` to ``a2d91be``
     - development build with spare cells and the partition's spare pins; the top's ``equiv`` and ``gatesim`` fail on the spare pins, which are then left out
     - ECO stage at 1.1 GHz: partition +2.1 to +9.5 (SS), top +50.8 (SS)
     - 0
     - ECO stage: +8.4 to +11.3 (FF), +10.0 (FF)
     - \-
     - \-
     - 201 and 655 spare cells
   * - ``R25``
     - both
     - ``433a407``
     - ``make signoff`` from a clean checkout with spare cells at both levels (SIGNOFF PASS in all four configurations; every project check passed at both grades, the spare check included); hand-off sets of both levels built on its build
     - 1.0 GHz: +25.1 (SS), +146.0 (SS), flat +128.9; 1.1 GHz: +25.1, +65.1, flat +37.9
     - 0
     - +8.0 (FF), +10.4 (FF); flat +8.3
     - 0
     - 0
     - 21,894 and 65,569 placed cells, 192 and 655 of them spares
   * - ``R26``
     - both
     - ``433a407``
     - ``signoff run --release`` on R25's build: SIGNOFF PASS in all four configurations (``athenry_odm_1100`` in the next session, on the same build); release 1.3 released
     - as R25
     - 0
     - as R25
     - 0
     - 0
     - as R25
   * - ``R27``
     - both
     - ``3990e48``, ``433a407`` (reports of ``5cf6e84``)
     - traces on R22's and R25's builds: idle rise at 1.0 GHz +0.282 mW, of it spare flops +0.069 and the running top ``core_clk`` tree +0.206 mW; ``u_port0/core_clk`` 27 to 31 ps before the other partition pins
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``R28``
     - ``athenry_odm``
     - ``db02c40``
     - ECO stage, from placement on R25's build: edge limits of 90 and 105 ps in placement and the tree left 2 edge buffers to the ECO stage (R25: 1,540)
     - +89.5
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 70,483 cells, 44,217 um2
   * - ``R29``
     - both
     - ``072c7bc`` to ``f05d9cc``
     - development builds of release 1.4: spare ports (partition's and top's logic checks and gatesim pass on them), pin balance at the tree stage (58.0 and 69.6 ps across the levels on the flow's SPEF), trial trees without the free-branch spare flops (they cause the running tree's rise), scan chains by clock branch (top 1,296 hop buffers)
     - +50.9 (top, ECO stage)
     - 0
     - \-
     - 0
     - 0
     - \-
   * - ``R30``
     - both
     - ``f05d9cc``
     - ``make signoff`` of release 1.4 from a clean checkout: SIGNOFF PASS for ``odm_port`` and ``odm_port_1100``; the top failed ``sdc`` at both grades (port 2's client budgets 5.5 ps off the mean arrival); every project check passed (skew across the levels 64.0 ps, idle 7.19% and 7.37%, top hop buffers 1,272, edge buffers 15)
     - 1.0 GHz: +23.5 (SS), +170.1 (SS), flat +122.9; 1.1 GHz: +23.5, +79.1, flat +31.9
     - 0
     - +8.1 (FF), +10.1 (FF); flat +8.1
     - 0
     - 0
     - 21,867 and 64,129 placed cells, 205 and 671 of them spares
   * - ``R31``
     - both
     - ``20ab775``
     - ``make signoff`` of release 1.4 from a clean checkout: SIGNOFF PASS in all four configurations, 16 of 16 project steps passed (skew across the levels 46.9 ps, idle 7.02% and 7.20%, full load 80.75 and 85.69 mW, top hop buffers 1,066, edge buffers 17, 14,661 top cells returned to RVT in the ECO stage); ``runs/signoff.csv`` renewed
     - 1.0 GHz: +23.5 (SS), +134.0 (SS), flat +110.0; 1.1 GHz: +23.5, +56.5, flat +19.0
     - 0
     - +8.1 (FF), +10.6 (FF); flat +8.1
     - 0
     - 0
     - 21,867 and 63,771 placed cells, 205 and 671 of them spares
   * - ``R32``
     - both
     - ``20ab775`` (hand-off with ``06e2529``)
     - ``signoff run --release`` on R31's build: SIGNOFF PASS in all four configurations, record 21 of 21 each; hand-off sets of both levels built, no layout stage run again
     - as R31
     - 0
     - as R31
     - 0
     - 0
     - as R31
   * - ``R33``
     - both
     - ``d69c961``
     - ``make signoff`` of the first release 1.5 RTL, stopped after 40 minutes during the top's sign-off pair when the reset bench found the access bound missed by one cycle after a 200 ns core reset: SIGNOFF PASS for ``odm_port`` and ``odm_port_1100`` before it stopped
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
   * - ``R34``
     - both
     - ``8684669``
     - ``make signoff`` of release 1.5 from a clean checkout: SIGNOFF PASS for ``odm_port``, ``odm_port_1100`` and ``athenry_odm``; ``athenry_odm_1100`` ended by the kernel's out-of-memory killer (run again as R35); the other 15 project steps passed (skew across the levels 88.1 ps, idle 7.42% and 7.61%, full load 82.95 and 88.14 mW, hop buffers 240 and 970, edge buffers 2)
     - 1.0 GHz: +14.0 (SS), +144.2 (SS), flat +119.9; 1.1 GHz: +14.0, +53.2 (R35), flat +28.9
     - 0
     - +9.4 (FF), +5.1 (FF); flat +8.7
     - 0
     - 0
     - 21,981 and 62,032 placed cells, 205 and 671 of them spares
   * - ``R35``
     - both
     - ``8684669``
     - on R34's build: ``athenry_odm_1100`` run again alone with ``--record``: SIGNOFF PASS, 29 passed; ``signoff run --release`` of ``odm_port`` and ``odm_port_1100``: SIGNOFF PASS, 28 passed each, record included; the top's release runs not run (two top runs side by side do not fit in this machine's memory, as R34 showed)
     - as R34; top at 1.1 GHz +53.2
     - 0
     - as R34
     - 0
     - 0
     - as R34
   * - ``R36``
     - ``athenry_odm``
     - ``9c73f70``
     - ``make signoff`` on a copy of R34's build with the top's die held at the abstract's 391.500 x 155.250 um and every listed pin checked on its edge (the floorplan stops on R34's outline); stopped after routing, because the placement's last repair pass buffered 4,917 nets with every path met
     - route +10.6
     - 0
     - \-
     - \-
     - 0
     - 72,941 cells after routing
   * - ``R37``
     - ``athenry_odm``
     - ``526d180``
     - the same, with that pass run only while a path fails (placed top 63,334 cells); stopped after the tree stage, because the tree stage's repair buffered 4,731 nets with every path met and the pin balance put a buffer in front of all four partition pins
     - \-
     - \-
     - \-
     - \-
     - \-
     - 63,334 placed cells
   * - ``R38``
     - both
     - ``4cec3bb``
     - ``make signoff`` on the same copy of R34's build, the top redone from its tree stage (top setup repaired only while a path fails, pins balanced inside the whole window): SIGNOFF PASS for ``odm_port``, ``odm_port_1100`` and ``athenry_odm``; ``athenry_odm_1100`` failed one gate-level test alone, past its 20 minutes with a release run and a CI trial beside it; the other 15 steps passed (skew across the levels 64.0 ps, idle 7.22% and 7.40%, full load 82.92 and 88.11 mW, top hop buffers 1,140); build lost with the machine
     - 1.0 GHz: +14.0 (SS), +145.2 (SS), flat +119.9; 1.1 GHz: +14.0, +54.2, flat +28.9
     - 0
     - +9.4 (FF), +11.8 (FF); flat +9.4
     - 0
     - 0
     - 21,981 and 62,360 placed cells, 205 and 671 of them spares
   * - ``R39``
     - both
     - ``034eb96``
     - ``make signoff`` of release 1.5 from a clean checkout: SIGNOFF PASS in all four configurations, 16 of 16 project steps passed, every figure as R38's (skew across the levels 64.0 ps, idle 7.22% and 7.40%, full load 82.92 and 88.11 mW, hop buffers 240 and 1,140, no edge buffer); ``runs/signoff.csv`` renewed; then on its build ``signoff run --release`` of both partition configurations (SIGNOFF PASS, 28 passed each) and the hand-off sets of both levels
     - 1.0 GHz: +14.0 (SS), +145.2 (SS), flat +119.9; 1.1 GHz: +14.0, +54.2, flat +28.9
     - 0
     - +9.4 (FF), +11.8 (FF); flat +9.4
     - 0
     - 0
     - 21,981 and 62,360 placed cells, 205 and 671 of them spares
   * - ``R40``
     - ``athenry_odm``
     - ``034eb96``
     - on R39's build: ``signoff run --release`` of ``athenry_odm`` and ``athenry_odm_1100``, one after the other on 14 cores: SIGNOFF PASS, 30 passed each, record 21 of 21; release 1.4's levels laid out again from ``20ab775`` (166 partition hop buffers and 80.75 and 85.69 mW, as R31) to trace release 1.5's 240 hop buffers and the top's 1.97 mW rise
     - as R39
     - 0
     - as R39
     - 0
     - 0
     - as R39
   * - ``R41``
     - ``athenry_odm``
     - ``bb57136`` and the top placement's sizing pass held to failing paths (not committed)
     - trial on a copy of R39's build, placement judged, ended in the tree stage: the four reset paths to port 0's clock control still failed after the sizing pass, and the pass with every move resized 35,477 cells and inserted 4,613 buffers; no flow change made
     - place +55.0
     - 0
     - \-
     - \-
     - \-
     - 68,160 placed cells
