Interface
=========

Athenry-ODM takes four OTU4 lines from the FEC decoder and delivers the
Ethernet clients that they carry as 66-bit block streams to the MAC. This
page specifies everything that is seen at the ports and in the registers of
the top level ``athenry_odm`` and of the port partition ``odm_port``. The
frame, GMP and block formats are in the specification, whose section names are
cited here.

Conventions
-----------

Every bus is numbered with its most significant bit first. A 128-bit word holds
16 bytes, and byte ``b`` (``b`` = 0 to 15) is bits ``[127-8b:120-8b]``, so byte
0 is the first byte on the line. Within a byte, bit 7 is the first bit on the
line. A bit stream taken from words therefore runs from bit 127 of the first
word down to bit 0, then on to bit 127 of the next word.

A 66-bit block in a client bus is numbered in transmission order: bit 0 is the
first bit of the sync header, bit 1 the second, and bits 2 to 65 are payload
bits 0 to 63 after descrambling. A data block has bits ``[1:0]`` = ``2'b10``
(sync header 01 on the line) and a control block ``2'b01`` (sync header 10).

A cycle is a rising edge of the clock named for the signal. Every input is
sampled, and every output changes, on that edge.

Top-level ports
---------------

``N`` is the port number, 0 to 3. ``K`` is the number of scan chains at the
top, 104 (40 of the top's own and 16 for each partition).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - main clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 100 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``rx_clkN``
     - in
     - 1
     -
     - recovered clock of line ``N``, 873.5 MHz +/-20 ppm
   * - ``rx_rst_nN``
     - in
     - 1
     - async
     - line ``N`` reset, active low
   * - ``line_dataN``
     - in
     - 128
     - ``rx_clkN``
     - one word of the OTU4 frame
   * - ``line_frameN``
     - in
     - 1
     - ``rx_clkN``
     - the word holds row 1, columns 1 to 16
   * - ``line_validN``
     - in
     - 1
     - ``rx_clkN``
     - ``line_dataN`` and ``line_frameN`` are valid
   * - ``cli_validN``
     - out
     - 1
     - ``core_clk``
     - a client beat is offered
   * - ``cli_readyN``
     - in
     - 1
     - ``core_clk``
     - the MAC takes the beat
   * - ``cli_dataN``
     - out
     - 132
     - ``core_clk``
     - two 66-bit blocks, the earlier in ``[65:0]``
   * - ``cli_tagN``
     - out
     - 3
     - ``core_clk``
     - tributary that both blocks belong to
   * - ``cli_emptyN``
     - out
     - 1
     - ``core_clk``
     - only ``[65:0]`` holds a block
   * - ``cfg_req``
     - in
     - 1
     - ``reg_clk``
     - register request
   * - ``cfg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 16
     - ``reg_clk``
     - byte address, bits ``[1:0]`` ignored
   * - ``cfg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``reg_clk``
     - request completed
   * - ``cfg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``cfg_ack`` is 1
   * - ``scan_en``
     - in
     - 1
     - all
     - scan shift enable
   * - ``scan_in``
     - in
     - ``K``
     - all
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``K``
     - all
     - scan chain outputs, 0 in the RTL

Line input
~~~~~~~~~~

The FEC decoder delivers every word of every row, FEC area included, with
``line_validN`` high. ``line_validN`` may be low in any cycle, and the word is
then ignored. The 1020 valid words of a frame must arrive within 4096 cycles
of ``rx_clkN``. ``line_frameN`` is 1 on the word that holds row 1, columns 1 to 16
of a frame, and its frame alignment signal is checked by the framer. There is
no backpressure. The receiver keeps ``rx_clkN`` running from its reference
while the line is down.

Client output
~~~~~~~~~~~~~

A beat is transferred in each cycle in which ``cli_validN`` and ``cli_readyN``
are both 1. While ``cli_validN`` is 1 and ``cli_readyN`` is 0, ``cli_dataN``,
``cli_tagN`` and ``cli_emptyN`` hold. ``cli_validN`` never falls without a
transfer. The MAC may hold ``cli_readyN`` low for any time. The blocks of one
tributary leave in the order in which they were mapped, with every idle
control block removed (specification, section Idle removal). Blocks of
different tributaries are interleaved in any order. While ``cli_emptyN`` is 1,
``cli_dataN[131:66]`` is 0.

If the buffer region of a tributary overflows, words of that tributary are
dropped, and its blocks stop until block lock is found again after the drop.
No block that was not mapped, and no block out of order, is delivered while
the line keeps frame and multiframe alignment and each ODUflex frame stays
aligned. An ODUflex frame that slips
without a restart, or a jump of the far end's multiframe count, can let a few
misaligned blocks through before block lock is lost (Design review, section
Known weaknesses).

Register port
~~~~~~~~~~~~~

Each access is a four-phase handshake on ``reg_clk``. The host raises
``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, and holds
them until ``cfg_ack`` is 1. The block raises ``cfg_ack`` when the access has
taken effect, with ``cfg_rdata`` valid for a read. The host then lowers
``cfg_req``, and the block lowers ``cfg_ack`` one or more cycles later. A new
request may be raised once ``cfg_ack`` is 0. An access takes at most 12
``reg_clk`` cycles from the latest of ``cfg_req`` rising, ``cfg_ack`` falling
and the end of ``core_rst_n`` or ``reg_rst_n``, to ``cfg_ack`` rising. A write to an
address that holds no register, or to a read-only field, has no effect and is
acknowledged. A read of an address with no register returns 0.

Registers live at the top on the free ``core_clk``, so no access waits for a
gated region.

Partition ports
---------------

``odm_port`` is instantiated four times (``u_port0`` to ``u_port3``). Every
signal between a partition and the top logic starts and ends on a flop, except
the clocks, the line inputs and the scan signals. ``T`` is the number of
tributary contexts, ``TRIBUTARIES`` = 4. Its scan width is 16.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - the ``portN`` region clock
   * - ``rx_clk``
     - in
     - 1
     -
     - the ``lineN`` region clock
   * - ``core_reset``
     - in
     - 1
     - ``core_clk``
     - core side reset, active high
   * - ``rx_reset``
     - in
     - 1
     - ``rx_clk``
     - line side reset, active high
   * - ``line_data``, ``line_frame``, ``line_valid``
     - in
     - 128, 1, 1
     - ``rx_clk``
     - the line input, through buffers only
   * - ``conf_enable``
     - in
     - 1
     - ``core_clk``
     - port enabled
   * - ``conf_line_up``
     - in
     - 1
     - ``core_clk``
     - the top's line monitor sees the line active
   * - ``conf_trib_enable``
     - in
     - ``T``
     - ``core_clk``
     - tributary provisioned
   * - ``conf_trib_slots``
     - in
     - ``7T``
     - ``core_clk``
     - slots of each tributary (ts), 7 bits each, tributary 0 lowest
   * - ``conf_trib_last_slot``
     - in
     - ``7T``
     - ``core_clk``
     - highest slot number of each tributary
   * - ``conf_slot_valid``
     - in
     - 80
     - ``core_clk``
     - slot ``s`` belongs to a tributary
   * - ``conf_slot_tributary``
     - in
     - 240
     - ``core_clk``
     - owner of slot ``s`` in bits ``[3s+2:3s]``
   * - ``word_valid``
     - out
     - 1
     - ``core_clk``
     - a packed word is offered; there is no backpressure
   * - ``word_tributary``
     - out
     - 3
     - ``core_clk``
     - tributary of the word
   * - ``word_restart``
     - out
     - 1
     - ``core_clk``
     - first word of the tributary since it found ODUflex frame alignment
   * - ``word_data``
     - out
     - 128
     - ``core_clk``
     - 16 bytes of OPUflex payload, in order
   * - ``stat_busy``
     - out
     - 1
     - ``core_clk``
     - the core side holds a valid word or an unfinished line-down
   * - ``stat_frame_locked``
     - out
     - 1
     - ``core_clk``
     - frame lock, synchronized from the line side
   * - ``stat_multiframe_locked``
     - out
     - 1
     - ``core_clk``
     - multiframe lock, synchronized from the line side
   * - ``stat_trib_cm_valid``
     - out
     - ``T``
     - ``core_clk``
     - Cm valid (specification, section GMP)
   * - ``stat_trib_aligned``
     - out
     - ``T``
     - ``core_clk``
     - ODUflex frame alignment of the tributary
   * - ``stat_trib_cm``
     - out
     - ``14T``
     - ``core_clk``
     - the Cm in use
   * - ``stat_lock_loss_toggle``
     - out
     - 1
     - ``core_clk``
     - changes once for each loss of frame or multiframe lock
   * - ``stat_crc_error_toggle``
     - out
     - ``T``
     - ``core_clk``
     - changes once for each JC CRC-8 or CRC-5 error of the tributary
   * - ``stat_align_loss_toggle``
     - out
     - ``T``
     - ``core_clk``
     - changes once for each loss of ODUflex frame alignment
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - all
     - scan, ``scan_out`` 0 in the RTL

Events cross as toggles, so that a partition whose clock stops with an event
just raised shows one event and not one for each cycle of the top's free clock.
The ``conf_`` inputs are static while the tributaries that they describe are
enabled. The ``stat_`` levels are sampled at the top on the free ``core_clk``.

Registers
---------

Addresses are byte addresses of 32-bit registers. ``P`` is the port number and
``t`` the tributary, 0 to 3. A field not listed reads 0. Counters are 16 bits
and saturate at 65535, and any write to a counter clears it. RW fields hold
their reset value after ``core_rst_n``. A read returns the value after every
write that was acknowledged before the read was requested.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Field
     - Access
     - Reset
     - Meaning
   * - ``0x0000``
     - ``ID``
     - ``[31:0]``
     - RO
     - ``0x4F444D01``
     - block and revision
   * - ``0x0004``
     - ``SCRATCH``
     - ``[31:0]``
     - RW
     - 0
     - no effect
   * - ``0x1000 + 0x400P``
     - ``PORT_CTRL``
     - ``[0]`` enable
     - RW
     - 0
     - port enabled
   * - ``0x1004 + 0x400P``
     - ``PORT_STATUS``
     - see below
     - RO
     -
     - live status
   * - ``0x1008 + 0x400P``
     - ``LINE_DOWN_COUNT``
     - ``[15:0]``
     - counter
     - 0
     - falls of line active, which a line reset alone does not cause
   * - ``0x100C + 0x400P``
     - ``LOCK_LOSS_COUNT``
     - ``[15:0]``
     - counter
     - 0
     - losses of frame or multiframe lock
   * - ``0x1040 + 0x400P + 0x20t``
     - ``TRIB_CTRL``
     - ``[0]`` enable
     - RW
     - 0
     - tributary provisioned; an enabled tributary must own 8 to 80 slots
   * - ``0x1044 + 0x400P + 0x20t``
     - ``TRIB_REGION``
     - ``[6:0]`` base, ``[15:8]`` size
     - RW
     - base ``32t``, size 32
     - buffer region in words, size 1 to 128 (specification, section
       Buffer); a region that passes word 127 continues at word 0
   * - ``0x1048 + 0x400P + 0x20t``
     - ``TRIB_INFO``
     - ``[6:0]`` slots, ``[14:8]`` last slot, ``[29:16]`` Cm
     - RO
     -
     - derived from the slot map; Cm in use (specification, section GMP)
   * - ``0x104C + 0x400P + 0x20t``
     - ``CRC_ERROR_COUNT``
     - ``[15:0]``
     - counter
     - 0
     - JC CRC-8 or CRC-5 errors; JC bytes that fail both CRCs count one
       CRC error, counted only while the tributary is enabled
   * - ``0x1050 + 0x400P + 0x20t``
     - ``ALIGN_LOSS_COUNT``
     - ``[15:0]``
     - counter
     - 0
     - losses of ODUflex frame alignment; disabling an aligned tributary
       counts one loss of alignment
   * - ``0x1054 + 0x400P + 0x20t``
     - ``OVERFLOW_COUNT``
     - ``[15:0]``
     - counter
     - 0
     - words dropped at a full buffer region
   * - ``0x1200 + 0x400P + 4s``
     - ``SLOT_OWNER``
     - ``[2:0]`` tributary, ``[3]`` valid
     - RW
     - 0
     - owner of slot ``s``, 0 to 79; a slot that names tributary 4 to 7
       belongs to no tributary

``PORT_STATUS`` bits: ``[0]`` line active, ``[1]`` frame locked, ``[2]``
multiframe locked, ``[7:4]`` Cm valid of tributaries 3 to 0, ``[11:8]`` ODUflex
aligned, ``[15:12]`` block locked, ``[16]`` ``lineP`` gate open, ``[17]``
``portP`` gate open, ``[18]`` ``bufferP`` gate open. While ``portP`` is
closed, bits ``[2:1]`` keep their last value. Bits ``[15:4]`` of a disabled
tributary read 0.

``TRIB_INFO`` slots is the number of valid slots that name the tributary, and
last slot the highest of them (0 if none). Both follow a ``SLOT_OWNER`` write
within 8 ``core_clk`` cycles.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a counter is written in the cycle in which its event is counted
     - the counter reads 1 afterwards: the clear applies first, then the event
   * - two events of one counter in one cycle
     - impossible: each counter has exactly one source, of at most one event a
       cycle
   * - ``SLOT_OWNER``, ``TRIB_REGION`` or ``PORT_CTRL`` changed while the
       tributaries that it affects are enabled
     - not allowed; the demapped data of those tributaries is undefined until
       they are disabled and enabled again, and other ports are unaffected
   * - two tributaries given overlapping regions
     - not allowed; words of both may be lost or mixed
   * - a tributary's region rewritten, or given to another tributary, after
       the tributary is disabled but before its port has drained
       (``PORT_STATUS`` bit 18 still 1)
     - not allowed; the words still in the old region are read by the new
       base and size
   * - a tributary enabled again before its region has drained
     - the words left in its region are dropped; up to 15 blocks already
       read (seven beats and a held single block) still leave in order, and
       the new stream follows its restart mark
   * - a slot given to a tributary whose slot count exceeds 80 in total
     - impossible: a slot has one owner, so the 80 slots bound every mix
   * - ``cfg_req`` raised again while ``cfg_ack`` is still 1
     - the request waits until ``cfg_ack`` has fallen, then runs

Resets
------

Each reset pin is asynchronous and active low. It is synchronized at the top
by a two-stage synchronizer on the free clock of its domain, and all logic
uses the synchronized reset synchronously. While a domain is in reset, every
clock gate of that domain is held open, and it stays open for 8 more cycles of
its clock after the synchronized reset ends, so that every pipeline stage that
the reset must clear receives edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Neighbours see
   * - ``rx_rst_nN``
     - 8 cycles of ``rx_clkN`` (9.2 ns)
     - partition ``N`` line side; line monitor ``N`` keeps line active, and
       the crossing FIFO's write pointer is kept
     - the core side of port ``N`` flushes the FIFO once it sees the
       synchronized write-side reset, and every tributary of port ``N`` loses
       its Cm and restarts; other ports are unaffected
   * - ``core_rst_n``
     - 8 cycles of ``core_clk`` (8 ns)
     - all core logic at both levels and the line monitors; registers take
       their reset values
     - line sides drop their words while the core side is in reset;
       ``cfg_ack`` as given after this table
   * - ``reg_rst_n``
     - 8 cycles of ``reg_clk`` (80 ns)
     - the register bridge on ``reg_clk``
     - a request that had reached the core side completes there and only its
       acknowledge is lost; a request that had not is dropped; after the
       reset the bridge waits for the core side's acknowledge to fall before it
       takes a new request; the host holds ``cfg_req`` at 0 during
       ``reg_rst_n``, and a request still raised after it runs again

A domain enters reset on the second edge of its own clock after its pin
falls, and ``cli_validN`` is 0 from the third ``core_clk`` edge of
``core_rst_n`` on. The minimum length counts the two synchronizer stages, the enable flop, the
clock gate, the boundary flop and the two-stage reset pipeline inside the
partition, which is 7 cycles, plus one cycle of margin for the asynchronous
pin. No port accepts a transfer while the logic behind it is in reset:
``cli_validN`` is 0 during ``core_rst_n``, ``cfg_ack`` rises during it only
as given below, words on a line in reset are dropped, and an access that starts in
the first cycle after a reset ends is served normally: a register access after
``core_rst_n`` or ``reg_rst_n`` is answered, and after ``rx_rst_nN`` the line
is framed again from its next frame alignment signal.

``core_rst_n`` reaches ``reg_clk`` through synchronizers, and the register
side sees it at the third ``reg_clk`` edge after the third ``core_clk`` edge
that follows the fall of the pin. From that edge on, ``cfg_ack`` does not rise
until the reset has ended and the access in progress has run after it. An
access not yet acknowledged at that edge runs, or runs again, after the reset.
An access whose ``cfg_ack`` was 1 in either of the two ``reg_clk`` cycles
before that edge also runs again after the reset, unless ``core_rst_n`` was
low at the ``reg_clk`` edge after the one that raised its ``cfg_ack``.
``cfg_ack`` stays 1 until ``cfg_req`` falls, and the next access waits until
the access has run again. Any other write acknowledged before that edge took
effect before the reset and is cleared by it. An access whose ``cfg_ack`` the
host first samples after ``core_rst_n`` has risen has therefore taken effect
after the reset.

After ``rx_rst_nN`` rises, the line side of partition ``N`` takes words
again from the word sampled at the 14th rising edge of ``rx_clkN``: two
synchronizer stages, the 8 cycles of reset after the synchronized reset ends,
the clock control's reset flop and the partition's two-stage reset pipeline
come first. A frame alignment signal from that word on starts a candidate.

Clock regions
-------------

Twelve gates stop the clocks of idle regions. A closed gate keeps state.

.. list-table::
   :header-rows: 1

   * - Region
     - Clock
     - Covers
     - Open while
   * - ``lineN``
     - ``rx_clkN``
     - partition ``N`` line side
     - port ``N`` enabled, some tributary provisioned and line ``N`` active;
       or ``rx_rst_nN`` or the core reset in force or within 8 cycles of its
       end
   * - ``portN``
     - ``core_clk``
     - partition ``N`` core side
     - port ``N`` enabled, some tributary provisioned and line ``N`` active;
       or partition ``N`` busy; or within 16 cycles of that condition
       falling; or core reset
   * - ``bufferN``
     - ``core_clk``
     - the SRAM pair and top logic of port ``N``
     - ``portN`` open; or the buffer of port ``N`` busy; or core reset

A ``portN`` or ``bufferN`` gate opens within 4 ``core_clk`` cycles of the
write that enables it, and a ``lineN`` gate within 4 ``rx_clkN`` cycles of the
enable reaching its synchronizer. After
every opening of a ``lineN`` gate, the line side is held in reset for its first
8 cycles, and the core side treats the line going down as a line reset. A
port whose partition still showed frame lock therefore counts one lock loss at
each such opening. A core reset clears the line monitors, so the partition
shows no frame lock after it, and the next opening counts none.
``cli_validN`` is 0 while ``bufferN`` is closed.
