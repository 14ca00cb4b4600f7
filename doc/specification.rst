Specification
=============

Athenry-ODM demaps four OTU4 lines into Ethernet client streams. Each line
enters a hardened port partition, ``odm_port``, on its own recovered clock. The
partition locks frame and multiframe, extracts the tributary-slot overhead,
crosses into ``core_clk`` through a flop FIFO, decodes GMP for each tributary
and packs the data bytes of each tributary into 128-bit words aligned to its
ODUflex frame. The top, ``athenry_odm``, writes those words into a buffer of
two SRAM macros for each port, finds the 66-bit blocks of each client,
descrambles them, removes idle blocks and drives one valid/ready stream for
each port. The ports and registers are specified in the interface page. The
kit is ASAP7, and every figure is at SS, 0.63 V, 100 C unless stated.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Signal layers
   * - Port partition
     - ``odm_port``
     - ``u_port0`` to ``u_port3``
     - 24,000 each
     - M1 to M6
   * - Top
     - ``athenry_odm``
     - one, with 8 SRAM macros
     - 65,000 of its own
     - M1 to M7

The top was first estimated at 14,000 cells of its own. Its first synthesis
(run S3) gave 65,315, since the register map and the four client paths hold
about 15,000 flops, each with an inverter for its true output and most with
an enable multiplexer, and the planned size follows that synthesis. The
partition came to 20,821 cells at run S2, under its plan. The sign-off
limits plan each level at twice these counts (48,000 and 130,000 cells), and
the size check allows 1.5 times that. From release 1.1 synthesis infers clock
gates in place of most enable multiplexers, and the partition synthesizes to
18,390 cells and the top to 49,169.

``TRIBUTARIES`` is the number of tributary contexts in each port. It is 4 and is
never overridden at instantiation. A 25GE client over ODUflex(IMP) takes 20
tributary slots and a 50GE client 40, so no mix of clients fills more than
four contexts in 80 slots. The client tag is 3 bits wide whatever the value.

OTU4 frame
----------

A frame is 4 rows of 4080 bytes. The line carries 16 bytes a word, so a row is
255 words and a frame 1020. Column ``c`` (1 to 4080) of a row is byte
``(c-1) mod 16`` of word ``(c-1) div 16``.

.. list-table::
   :header-rows: 1

   * - Words of a row
     - Columns
     - Content
   * - 0
     - 1 to 16
     - overhead
   * - 1 to 237
     - 17 to 3808
     - OPU4 payload
   * - 238
     - 3809 to 3824
     - payload in bytes 0 to 7, fixed stuff in bytes 8 to 15
   * - 239 to 254
     - 3825 to 4080
     - FEC area, ignored

The overhead bytes that the block reads are these. Everything else in the
overhead word is ignored.

.. list-table::
   :header-rows: 1

   * - Row
     - Columns
     - Content
   * - 1
     - 1 to 6
     - frame alignment signal ``F6 F6 F6 28 28 28``
   * - 1 to 3
     - 16
     - JC1, JC2, JC3 of the tributary slot named by this frame's OMFI
   * - 1 to 3
     - 15
     - JC4, JC5, JC6 of that slot
   * - 4
     - 15
     - PSI byte, captured and not used
   * - 4
     - 16
     - OMFI, the frame's number in the 80-frame multiframe, 0 to 79

Framing
~~~~~~~

The framer counts valid words. Out of frame, a word with ``line_frame`` = 1 and
the six frame alignment bytes correct starts a candidate frame. If the word
1020 valid words later also has ``line_frame`` = 1 and a correct alignment
signal, the framer is in frame from that word on. In frame, the word at each
expected frame start is checked, and the check fails if ``line_frame`` is 0 or
any of the six bytes is wrong. Five failures in a row take the framer out of
frame. ``line_frame`` on any other word is ignored while in frame. While a
candidate waits, a word with ``line_frame`` = 1 and a correct frame alignment
signal starts a new candidate, and a failed confirmation returns the framer to
the search.

In frame, the multiframe is locked when two frames in a row carry OMFI values
``n`` and ``(n + 1) mod 80`` with ``n`` < 80. While locked, the expected OMFI
advances by one each frame, and five frames in a row whose OMFI differs from
it lose the lock. Loss of frame also loses the multiframe lock. The line side
forwards the payload and overhead of a frame across the FIFO only while the
multiframe is locked, starting at the row 1 overhead word of a frame.

Tributary slots
---------------

The payload of a frame is its 4 x 3800 payload bytes in line order, row 1 first.
Payload byte ``k`` (0 to 15199) of a frame belongs to tributary slot
``k mod 80``. A row holds 3800 bytes, which is 47.5 groups of 80, so rows 1 and
3 start at slot 0 and rows 2 and 4 at slot 40. The first byte of payload word
``w`` (1 to 237) of row ``r`` (1 to 4) is in slot
``(3800 (r - 1) + 16 (w - 1)) mod 80``, a multiple of 8, and the 16 bytes of a
word lie in 16 consecutive slots modulo 80. Word 238 holds 8 payload bytes.

Each slot is owned by at most one tributary (``SLOT_OWNER``). A tributary with
``ts`` slots (8 to 80) receives ``190 ts`` bytes a frame, in line order. The
overhead of slot ``s`` is carried in the frame whose OMFI is ``s``, and the JC
bytes of a tributary are those of its highest slot, ``L``.

GMP
---

GMP follows ITU-T G.709 for ODTU4.ts. A tributary with ``ts`` slots has a GMP
word of ``ts`` bytes (m = 8 ts bits). In each multiframe of 80 frames,
starting with the first payload byte of the frame whose OMFI is 0, its bytes
form P = 15200 GMP words, numbered ``j`` = 1 to 15200. GMP word ``j`` carries
data when ``(j Cm) mod P < Cm``, else stuff. A multiframe thus carries exactly
``Cm ts`` data bytes of the tributary.

JC bytes
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - JC1
     - Cm bits 13 to 6
   * - JC2
     - Cm bits 5 to 0 in bits 7 to 2; bit 1 increment indicator, bit 0
       decrement indicator, both ignored
   * - JC3
     - CRC-8 over JC1 then JC2, polynomial x^8 + x^3 + x^2 + 1, initial value 0,
       most significant bit first
   * - JC4
     - CnD bits D1 to D5 (CnD bits 9 to 5) in bits 4 to 0; bits 7 to 5
       reserved
   * - JC5
     - CnD bits D6 to D10 (CnD bits 4 to 0) in bits 4 to 0; bits 7 to 5
       reserved
   * - JC6
     - CRC-5 over D1 to D10 in bits 4 to 0, polynomial x^5 + x + 1, initial
       value 0, D1 first; bits 7 to 5 reserved

This is the layout of ITU-T G.709, Annex D. Reserved bits are sent as 0 and
ignored. The Cm in the JC bytes of multiframe ``M`` governs multiframe
``M + 1``. The
decoder takes it when the CRC-8 is correct and Cm is at most P. A tributary
whose JC bytes fail in a multiframe keeps its Cm for the next one and counts a
CRC error. A Cm above P with a correct CRC-8 is not taken and counts nothing.
CnD is checked and not used, since clock recovery is not this block's job: a
CRC-5 failure counts a CRC error and leaves the Cm of the same JC bytes
valid.

Cm valid and the ``TRIB_INFO`` Cm change at the start of the multiframe that
the Cm governs. After a restart or a disable, Cm valid is 0 and ``TRIB_INFO``
keeps the last Cm. A restart happens when a tributary is enabled, at loss of
multiframe lock, at a line reset and when the line goes down. While Cm valid
is 0, every byte of the tributary is treated as stuff, so a tributary delivers
its first data byte at the start of the multiframe after the one that carried
its first good JC bytes.

Sigma-delta recursion
~~~~~~~~~~~~~~~~~~~~~

Each tributary keeps ``a = (j Cm) mod P`` in a 16-bit accumulator that starts
at 0 at each multiframe. A group of 80 payload bytes holds exactly one byte of
each slot, and a frame holds 190 whole groups, so GMP word ``j`` of a tributary
is made of its bytes in group ``j - 1`` of the multiframe. A GMP word therefore
starts at slot 0 of each group, and the 16 bytes of a line word hold bytes of
at most two GMP words, split where the word holds slot 0 (its first byte in
slot 0 or slot 72). When a line word holds slot 0, ``a`` steps once by Cm modulo P, and the
new GMP word is data when the new ``a`` is below Cm. The step is one addition,
one comparison and a select, and the loop closes in one ``core_clk`` cycle.
The slot count of a tributary only marks it active. Every payload word of a
frame must reach the recursion in order, since the group count is taken from
the words themselves.

ODUflex frame
-------------

The data bytes of a tributary are its ODUflex frame: 4 rows of 3824 bytes, with
the frame alignment signal ``F6 F6 F6 28 28 28`` in columns 1 to 6 of row 1,
overhead in columns 1 to 16 of every row and the OPUflex payload in columns 17
to 3824. A row is exactly 239 words of 16 bytes, and a frame 956.

Each tributary context searches its byte stream for the frame alignment signal
at every byte offset. It takes the first one that it finds and packs the
stream into words from the first byte of that signal on. It then checks the
signal at each expected frame start, 15296 bytes later each time, and loses
alignment after 3 failures in a row, or at a restart. It drops word 0 of each
row and delivers words 1 to 238, so the top sees 3808 payload bytes a row. The
first word that it delivers after finding alignment carries ``word_restart``.
The ODUflex overhead is removed without being monitored.

Client blocks
-------------

The OPUflex payload of a tributary, its rows in order, is a continuous bit
stream of 66-bit blocks (IMP), taken from each byte most significant bit
first. Each block is a 2-bit sync header followed by 64 payload bits, as in IEEE
802.3 clause 49. The payload bits are scrambled by the far-end mapper with the
self-synchronizing scrambler of IEEE 802.3 clause 49, polynomial
1 + x^39 + x^58, running over the payload bits alone in transmission order:
``s(n) = d(n) xor s(n - 39) xor s(n - 58)``. The sync headers are not
scrambled.

The mapper fills the payload capacity that the client does not use with idle
control blocks: sync header 10, block type ``0x1E`` and eight idle control
characters of zero. Fill is inserted only between blocks, so every block of
the client arrives whole and in order.

Block lock
~~~~~~~~~~

Each tributary has its own block lock, after IEEE 802.3 clause 49. A candidate
offset is tested block by block. A sync header of 00 or 11 is invalid. Out of
lock, an invalid header moves the candidate by one bit and restarts the count,
and 64 valid headers in a row give lock. In lock, 16 invalid headers among 64
lose it. A word with a restart or drop mark clears the bits held from earlier
words and starts the search again at that word. Blocks are passed on only in
lock. In lock, a block with an invalid sync header is passed on as received.

Descrambling
~~~~~~~~~~~~

Each tributary has its own 58-bit descrambler, ``d(n) = s(n) xor s(n - 39) xor
s(n - 58)``, fed only with the blocks of that tributary in lock. The block
after the 64th valid header only loads the descrambler, and the next is the
first delivered.

Idle removal
~~~~~~~~~~~~

After descrambling, every idle control block (bits ``[1:0]`` = ``2'b01``,
block type ``0x1E`` in bits ``[9:2]``, bits ``[65:10]`` zero) is removed,
whether the far-end mapper or the client sent it, because the MAC regenerates
idles. Each tributary pairs its remaining blocks into beats. A single block is
held until the next block of its tributary arrives, and it leaves alone, with
``cli_emptyN`` = 1, once its tributary has nothing in the buffer or in the
pipeline behind it.

Data path
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Clock
     - Job
   * - P1
     - ``odm_framer``
     - rx
     - frame and multiframe lock, row and column count, overhead capture
   * - P2
     - ``odm_cdc_fifo``
     - rx to core
     - 8-entry flop FIFO, Gray pointers through ``odm_sync``
   * - P3
     - ``odm_gmp_decoder``
     - core
     - Cm and CnD per tributary from the JC bytes with their CRCs, slot phase of
       each word
   * - P4
     - ``odm_sigma_delta``
     - core
     - owner and data or stuff for each byte of each word
   * - P5
     - ``odm_compactor``
     - core
     - data bytes of each tributary packed into words aligned to its ODUflex
       frame, word 0 of each row dropped
   * - P6
     - ``odm_word_queue``
     - core
     - one packed word a cycle to the top, with its tributary
   * - T1
     - ``odm_buffer``
     - core
     - tributary regions in the SRAM pair, write and read pointers, overflow
       count, marks
   * - T2
     - ``odm_block_sync``
     - core
     - block lock and delineation for each tributary
   * - T2b
     - ``odm_descrambler``
     - core
     - descrambling for each tributary
   * - T3
     - ``odm_fill_remove``
     - core
     - idle removal and pairing
   * - T4
     - ``odm_client_out``
     - core
     - valid/ready stream with a credit FIFO at the north edge

Each port accepts one word every ``rx_clk`` cycle with no backpressure. The
core side has 1000 / 873.5 = 1.145 core cycles a word, so every core stage
takes one word a cycle and never stalls.

Crossing FIFO
~~~~~~~~~~~~~

An entry holds a word, its kind (overhead, payload, or payload with 8 bytes)
and its row. The line side writes at most one entry a cycle, the overhead word
and the 238 payload words of each row. Pointers are 4-bit Gray counts, each
passed through a two-stage ``odm_sync``. A written entry is visible to the
reader 3 to 4 core cycles later, and the reader takes one entry a cycle. The
reader runs 14.5% faster than the writer at the worst ppm, so occupancy stays
at most 5 of the 8 entries; an assertion checks that the FIFO never overflows.
The pointers of both sides are reset only by the core reset. The line side
takes it through its own ``odm_sync``, and the ``lineN`` gate is open during a
core reset, so that both pointers start at 0 together. A line reset alone
clears the framer and stops writes but keeps the write pointer, so no pointer
ever jumps by more than one Gray step while the other side samples it. The core
side flushes the FIFO while the line is down (``conf_line_up`` = 0) and while
it sees the line reset through its ``odm_sync``: its read pointer then follows
the synchronized write pointer, so everything written is discarded. The line
side writes only in frame with the multiframe locked and out of reset, and the
``lineN`` gate closes at least 12 core cycles before the ``portN`` gate, so
nothing is written while the core side is stopped. The first entry written after a
flush is always the row 1 overhead word of a frame.

Word queue
~~~~~~~~~~

Each of the ``T`` tributary contexts emits at most one word a cycle, since it
receives at most 16 bytes a cycle and holds fewer than 16 between cycles. All
contexts together receive at most 16 bytes a cycle, so over any ``k`` cycles
they emit at most ``k + T - 1`` words, and the queue, which sends one word a
cycle, holds at most ``T - 1`` = 3 words at the end of a cycle and ``T`` before
its head leaves. It has ``T`` = 4 entries and an output register, and an
assertion checks that it never overflows.

Buffer
~~~~~~

Each port has a 128-word by 128-bit buffer, two ``fakeregfile_128x64`` macros
side by side behind ``odm_sram_128x64``, one holding bits ``[127:64]`` and the
other ``[63:0]``. Each tributary has a region with a base and a size
(``TRIB_REGION``), by default 32 words at ``32t``. A 25GE tributary
fills about 0.2 words a core cycle, so its default region covers about 150
cycles of a MAC that holds ``cli_readyN`` low, and a 50GE tributary given 64
words the same time. A word that arrives while its
region is full is dropped, ``OVERFLOW_COUNT`` counts it, and the next word of
that tributary that is written carries a drop mark. A word with
``word_restart`` carries a restart mark. Marks are kept in flops beside the
macros. A word written in one cycle is never read in the same cycle. The read
is registered before block lock, with 320 ps allowed for it at SS, since the
macro's typical view gives 218 ps. A tributary's pointers are loaded from its
region at the first edge that sees its enable high. When the enable falls,
the buffer takes no new word of that tributary but keeps the words it holds,
which drain through block lock, descrambling and idle removal as usual, and
the last single block leaves alone. Only whole blocks are kept, since held
bits of an unfinished block are dropped. The read side serves one tributary for as
long as it has words and the output has credit, then the next, round-robin.

A region must be large enough for the words in flight even while
``cli_readyN`` is held at 1. A word that arrives in cycle ``c`` is read in
cycle ``c + 1`` at the earliest, and its place is free from the edge after
that read. A region of one word therefore takes a word only if the previous
word of its tributary came two or more cycles earlier. An 80-slot tributary
at Cm = P sends 0.81 words a cycle, most of them in the cycle after the one
before, so one word drops its words all the time and never reaches block
lock. Smaller tributaries can also send two words in consecutive cycles,
for example over a run of consecutive slots.
With one tributary on the port, the read side has credit in every cycle and
takes each word in the cycle after it arrives, so 2 words carry a tributary
of any ``ts``. With several, a lone block that leaves alone takes its credit
a cycle late and can hold the read side for that cycle, so a tributary whose
words arrive back to back across it holds two words when the third arrives.
The least region is therefore 2 words for a tributary alone on its port and
3 words for one that shares it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Gated regions
   * - ``core_clk``
     - 1.000 ns, or 0.909 ns in the 1.1 GHz grade
     - core PLL, west edge
     - ``port0`` to ``port3``, ``buffer0`` to ``buffer3``
   * - ``rx_clk0`` to ``rx_clk3``
     - 1.1447 ns (873.5 MHz + 20 ppm)
     - line receiver, south edge below its partition
     - ``line0`` to ``line3``
   * - ``reg_clk``
     - 10 ns
     - control plane, west edge
     - none

The six clocks are asynchronous to each other. In the shift mode every clock
runs at 100 MHz, ``scan_en`` is 1 and every clock gate is open through its test
enable.

One layout serves two speed grades of ``core_clk``, 1.0 GHz and 1.1 GHz, and
is built for the faster one. The constraints of each level and mode take the
grade from one setting (``CORE_GRADE``, 1000 or 1100, in MHz), and every figure
that follows from the core period follows it: the top's share of each
boundary path, the crossing bound (the period less 200 ps) and the scan
budgets of the functional mode. Uncertainties, port delays and the other
clocks are the same in both grades.

Line monitor
~~~~~~~~~~~~

A small monitor on the free ``rx_clkN`` at the top declares the line active
when it has seen a word with ``line_validN`` and ``line_frameN`` both 1, and
inactive after 4096 cycles without one, about four frames. The core reset
clears it. A line reset leaves it as it is, so that the ``lineN`` gate stays
open through the reset and the line side takes the first frame alignment
signal after it leaves reset.

Gate enables
~~~~~~~~~~~~

Each enable comes from its own flop placed beside its gate. The flop launches
at up to full insertion, 595 ps, and the gate's clock pin may be as early as
the root, so the enable path is bounded by the gate's earliest arrival. It has
1000 - 595 = 405 ps before the gate's setup and the uncertainty at 1.0 GHz,
and 909 - 595 = 314 ps at 1.1 GHz, 284 ps after the uncertainty.

Busy covers every valid bit of a region. In the partition it is the crossing
FIFO, the pipeline, the word queue, ``word_valid`` and an unfinished line-down.
At the top it is the SRAM occupancy, the read pipeline, the held blocks and the
client FIFO. A region therefore stops only once it has drained, and its output
valid is 0 while it is stopped.

When the condition of the ``portN`` gate (port enabled, some tributary
provisioned and line active) falls, for any of its reasons, the enable is held
for 16 more cycles. That is long enough for ``conf_line_up`` to reach the
partition and for the partition to raise busy, which it then holds until it has
flushed the FIFO, restarted its tributaries and toggled its loss event.
Words already packed when the line stops are delivered before the restart at
line down. It is
also longer than the synchronization of the same condition into ``rx_clkN``,
so the ``lineN`` gate has closed before the ``portN`` gate does. Event toggles
change only when the region is clocked, so an event is reported exactly once.

The partition's view of frame and multiframe lock is the synchronized line
side lock, forced to 0 while ``conf_line_up`` is 0 or the line side is in
reset. Each fall of that view, including the one at line down, toggles
``stat_lock_loss_toggle`` once and restarts every tributary of the port.

Inferred clock gates
~~~~~~~~~~~~~~~~~~~~

From release 1.1, synthesis puts an integrated clock gate (the kit's ICG) in
front of each bank of 3 to 32 flops that share an enable, at both levels,
instead of the enable multiplexer in front of each flop. The gate's enable
covers every term that loads the bank, a synchronous reset included, so a
gated bank still resets. Equivalence holds each netlist to the frozen RTL.
A gate costs 0.262 um2 against 0.117 um2 for the multiplexer of one bit, so
banks of two bits keep their multiplexers. Banks of at most 32 flops keep a
gate's own subtree to one or two buffer levels.

No inferred gate clocks a synchronizer stage, the crossing FIFO's pointers,
the clock control with the regional gates' enable flops, the line monitors,
the reset synchronizers or an SRAM clock pin. These run on the free clocks
beside the regional gates, whose behaviour they decide. The test enable of
every inferred gate is ``scan_en``, so every flop is clocked in the shift
mode.

The inferred gates are leaves below the regional gates. Each gate's subtree
is built first, and the region's tree then clocks the gate's pin earlier by
the subtree's delay, so that the gated and free flops of a region arrive
together. The SRAM clock pins hang on the part of the ``bufferN`` tree that
drives flops, never behind an inferred gate. Insertion delay and skew are
measured at the flops and SRAM pins through every gate, and the budgets
below hold there.

An inferred gate's enable is due earlier than a flop's data by the gate's
subtree. Synthesis times the enables against a gate clock pin placed that
much earlier by its estimate of the tree behind the gate, and the layout
times them against the built tree at SS and FF in both modes. A bank whose
enable fails is fixed at its cause, a shorter cone or the gate placed beside
its bank, or left ungated on a list with its reason. No bank is on that list.

Clock budgets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
   * - ``core_clk`` port to any regional gate clock pin
     - 150 ps
   * - ``core_clk`` port to a partition's ``core_clk`` pin
     - 330 ps
   * - partition clock pin to any flop, either clock
     - 240 ps
   * - ``rx_clkN`` port to the partition's ``rx_clk`` pin
     - 150 ps
   * - any clock port to any flop or SRAM clock pin
     - 595 ps
   * - skew within a partition domain, and on ``core_clk`` across levels
     - 80 ps, 100 ps

The gated trunks run east along the boundary between the partition row and
the northern band at matched delay, and each partition's ``core_clk`` pin is
on its north edge. The top's flops and SRAM clock pins are balanced to the
partitions' flops, with the SRAM clock pins hung on the register tree rather
than a macro tree of their own. Port budgets count from the mean clock
arrival at the port registers, so insertion delay does not reduce them. The
client ports of each port count from one of that port's own client output
registers, the one whose clock arrives nearest the register nearest the mean
of ``core_clk``. It sits on the port's ``buffer`` branch with the registers
that ``cli_readyN`` reaches. Where its clock comes earlier or later than
that of the register nearest the mean, each client budget is widened by the
difference on the side that would fall short, so that it is at least the
specification's counted from either register.

The four partitions are one hardened block, so skew across the levels
follows their ``core_clk`` pins. The tree stage brings the four pins within
9 ps of the latest with buffers in front of the earlier pins, and stops
with an error if they end further apart. The top's ECO stage then evens out
the routed trees on extracted wires, the pins and the top's own regions
together.

Partition budgets
~~~~~~~~~~~~~~~~~

Every signal between a partition and the top logic starts and ends on a flop
placed within 150 ps of its pin. The partition's share of each path after
uncertainty is fixed in ps from what its side needs, and the outside gets the
rest, so a faster grade shortens only the top's side, a flop and a channel of
at most 12 um.

.. list-table::
   :header-rows: 1

   * - Pins
     - Partition's share
     - Outside at 1.0 GHz
     - Outside at 1.1 GHz
   * - ``conf_*``, ``spare_in``, ``core_reset`` (inputs)
     - 300 ps
     - 670 ps
     - 579 ps
   * - ``word_*``, ``stat_*``, ``spare_out`` (outputs)
     - 150 ps
     - 820 ps
     - 729 ps
   * - ``rx_reset`` (input, ``rx_clk``)
     - 150 ps
     - 959.7 ps
     - 959.7 ps

The inputs get the larger share because their flops sit on early leaves of
the partition's tree, about 25 ps before its mean arrival at SS, and their
minimum input delay of 0 ps calls for hold buffers at FF that cost about twice
their FF delay at SS. With 150 ps, setup and hold shared a window of about
9 ps on these inputs (run R15). The minimum input delays stay 0 ps. The line inputs pass the top through an input buffer and the
south strip only, which adds 35 ps to the 515 ps budget at the die's pins, so
the partition sees 550 ps.

Floorplan
---------

The partition's core holds its scan-mapped cells (each flop 25% larger than
the plain one) and taps, with 4% for what placement adds (port buffers 1.5%,
repair 2.5%) and 8% for the clock tree and hold cells, so that the placed
partition is at 52%. Of the 8%, 4% is a tree without inferred gates
(0.05 BUFx4 and 0.3 BUFx2 a flop) and 4% the inferred gates' subtrees, whose
buffers and gates, sized up by the tree builder, took 3.8% of the scan-mapped
cells in the first layout with them. The synthesis for the 1.1 GHz grade
(18,579 cells with 151 inferred gates) has 3,293.2 um2 of scan-mapped cells
and 36.6 um2 of taps, which gives a square core of 84.78 um and a die of
86.94 um (7,558.6 um2). Release 1.1, synthesized for 1.0 GHz, had a core of
84.51 um and a die of 86.67 um, and release 1.0, with an enable multiplexer
in front of each held flop, a core of 86.3 um and a die of 88.5 um. Line inputs and ``rx_clk``
are on the south edge and ``core_clk``, ``word_``, ``conf_`` and ``stat_`` on
the north edge, ``word_`` in the middle under its SRAM pair. From release
1.4 the partition keeps this outline and the pins of release 1.2, placed
from a list of that layout, since a changed netlist moves them under the pin
placer, and the four ``spare_in`` pins stand west of ``conf_`` and the four
``spare_out`` pins east of ``stat_``. The outline rule must not ask for more
rows or sites than the kept outline has (release 1.4: 3,287.4 um2 of
scan-mapped cells, a core of 84.62 um).

The four partitions stand in a row along the south edge, ``u_port0`` at the
west, on a pitch of 96.768 um, which leaves channels of 9.828 um. Blocks sit
on a grid of 1.728 um by 8.64 um, a common multiple of the site and every
routing pitch up to M7, so that the partitions' pins lie on the top's
tracks. A south strip of 6.5 um of top rows holds the line input buffers and
the four ``line`` gates, each under its partition's ``rx_clk`` pin with its
enable flop abutting it. The strip and the channels hold only the line logic
and buffers, and soft blockages keep placement's spreading out of the
channels. The northern band holds each port's SRAM pair centred over its
partition's ``word_`` pins and 12.96 um above them, which leaves room under
the macros for the word registers, and at least 6.48 um of rows over the
macros. The two pin edges face each other across a gap of 7.5 um, which
leaves room for about five hold buffers on each of the 82 driven macro
inputs. A new outline is sized by letting the band grow until the top's
scan-mapped cells, with the same allowances, fill no more than 55% of the
band's own rows. In release 1.2 the top synthesized to 49,245 cells for the
1.1 GHz grade, which filled 42% of the rows of the smallest band, so the
band was set by the macros and their margins at 57.51 um from the
partitions' north edge to the core's. The outline of that release is held
since then, because chip integration's abstract holds it with the pins, so
the floorplan takes the die from the abstract and reports the band's row
use against the rule. In release 1.5 the top's scan-mapped cells with
their allowances come to 10,367 um2 and fill 55.03% of the band's rows.
The eight ``core_clk`` gates and their enable flops form a column by the
``core_clk`` pin on the west edge, beside the register block, and the west
pins stay on the band's part of that edge. This gives a die of 391.500 x
155.250 um (60,780.4 um2) since release 1.2, against 391.230 x 154.980 um
in release 1.1 and 398.1 x 162.0 um in release 1.0.

The partitions route on M1 to M6 with their supply pins on M6 straps, and the
top routes on M1 to M7 and joins the partitions' M6 straps from M7. The static
IR drop of 3% per rail is split 1% to the partition and 2% to the top, since
their drops add. The top is fed on its M7 straps every 21.6 um, as if the
chip's M8 crossed there.

Scan
----

Scan flops are swapped in after the floorplan and stitched by location after
the first global placement. A chain holds one clock domain and at most 500
flops. Each synchronizer's first stage is followed by its own second stage,
so that its output reaches no other flop and no chain ends on it. From
release 1.4 a chain also holds one clock branch, the port or regional gate
behind its flops' clock, and the branches of a domain share its chains in
proportion to their flops. Shift-mode hold at FF puts buffers on every hop
between flops whose clock arrivals differ, so hops between subtrees are
kept few. Inside a branch the flops behind one inferred gate are consecutive,
and the banks are walked by location. Spare flops are stitched with the
flops of their own branch, and the enable flops of the regional gates are
ordered at their gates, where placement moves them. The partition has
16 chains (12 on ``core_clk`` and 4 on ``rx_clk``) and the top 40 of its
own (35 on ``core_clk``, one on ``reg_clk`` and one on each ``rx_clkN``), since
the top holds about 15,000 flops. The scan ports stand in the RTL with
outputs tied to 0.
