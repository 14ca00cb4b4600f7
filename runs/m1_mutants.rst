Run M1: mutants at the top level
================================

The sign-off command draws 30 mutants over all modules and 20 more in control
logic, and the benches must catch 85% and 70% of them
(``signoff run signoff/athenry_odm.toml --only lock,design,bench,mutants``).
The first run, on the testbench as first written, caught 20 of 30 (66.7%) and
15 of 20 (75%). Most survivors sat in one port's copy of a unit whose
behaviour the bench exercised on port 0 only.

The testbench was then extended from the specification: framing faults and
ready stalls on every port, exact counts of line and lock losses after a
short outage, a tributary running at Cm = P, and a new run that damages
ODUflex alignment signals. The second run, at commit ``3396195``,
caught 25 of 30 (83.3%) and 18 of 20 (90%).

.. list-table::
   :header-rows: 1

   * - Survivor
     - Status
   * - compactor busy term ``|pack_valid`` stuck at 0 (port 1)
     - changes no port: the pipeline's own valid bit precedes every packed
       word, and the gates close 16 or more cycles after their condition
   * - bit 2 of the line gate's opening count inverted (port 1)
     - the count still gives exactly eight reset cycles after each opening
   * - bit 4 of the line monitor's idle count inverted (port 2)
     - a test with a frame word every 4090 cycles did not catch it; open
   * - byte-network input bit inverted (port 3)
     - open; the condition that selects that input was not reached
   * - block lock's first result stuck at 1 (port 1)
     - open
   * - decoder restart on an enable rising (port 1)
     - open; needs a tributary disabled and enabled again within one
       multiframe while it carries data
   * - alignment search ``stream_28[12]`` stuck at 1 (port 0)
     - open; needs a near-miss alignment signal at byte 12 of a word

The all-modules figure stays on the pending list with these survivors.

The partition's own draw (``signoff run signoff/odm_port.toml --only
lock,design,bench,mutants``, commit ``3396195``) caught 23 of 30 (76.7%) over
all modules and passed in control logic. Eight of its survivors sit in the
ODUflex alignment search at single candidate offsets (a candidate stuck at 0,
a window bit stuck at 1, a later-match term), which the testbench reaches only
at the few stream phases that it maps. The others are the framer's OMFI miss
count under reset, the reset of the partition's busy output, the line reset's
synchronizer, and one compactor holding bit. A run that maps ODUflex frames
at every byte phase is the next test to write.
