ESTEEM-CEM Interface
====================

ESTEEM-CEM takes the two packet copies of each of its 44 E1/T1 circuits on
path A and path B, keeps the first good copy of every sequence number, fills a
number lost on both paths with AIS and plays each circuit out at a programmed
delay to the TDM framer. A clock-recovery loop turns the merged arrival times
into one frequency word per circuit. This page gives everything that you can
see at the block's ports and registers. A testbench or a reference model needs
nothing else.

Each of the four slices serves 11 circuits (``CIRCUITS`` = 11). A circuit tag
is six bits, the slice number in bits 5 and 4 above the circuit number in bits
3 to 0. Circuit numbers 11 to 15 of each slice therefore have tags but no
circuit behind them (see `Slice registers`_). Every number here is given once.
The design and its derivations are in *ESTEEM-CEM Specification*.

Top ports
---------

Inputs are sampled and outputs change at the rising edge of the named clock.
The budget is the external delay that the block allows at the port, as a
fraction of the 8 ns ``clk_core`` period or the 20 ns ``clk_reg`` period.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 8 12 30

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Use
   * - ``clk_core``
     - in
     - 1
     -
     - north
     -
     - Core clock, 125 MHz
   * - ``rst_core_n``
     - in
     - 1
     - ``clk_core``
     - north
     -
     - Core reset, active low
   * - ``clk_reg``
     - in
     - 1
     -
     - west
     -
     - Register clock, 50 MHz, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - 1
     - ``clk_reg``
     - west
     -
     - Register reset, active low
   * - ``a_tdata``
     - in
     - 32
     - ``clk_core``
     - north
     - input 3.2 ns
     - Path A stream data
   * - ``a_tvalid``
     - in
     - 1
     - ``clk_core``
     - north
     - input 3.2 ns
     - Path A word valid
   * - ``a_tlast``
     - in
     - 1
     - ``clk_core``
     - north
     - input 3.2 ns
     - Path A last word of a packet
   * - ``b_tdata``
     - in
     - 32
     - ``clk_core``
     - north
     - input 3.2 ns
     - Path B stream data
   * - ``b_tvalid``
     - in
     - 1
     - ``clk_core``
     - north
     - input 3.2 ns
     - Path B word valid
   * - ``b_tlast``
     - in
     - 1
     - ``clk_core``
     - north
     - input 3.2 ns
     - Path B last word of a packet
   * - ``eg_tdata``
     - out
     - 32
     - ``clk_core``
     - south
     - output 3.2 ns
     - Egress payload word
   * - ``eg_tdest``
     - out
     - 6
     - ``clk_core``
     - south
     - output 3.2 ns
     - Egress circuit tag
   * - ``eg_tvalid``
     - out
     - 1
     - ``clk_core``
     - south
     - output 3.2 ns
     - Egress word valid
   * - ``eg_tlast``
     - out
     - 1
     - ``clk_core``
     - south
     - output 3.2 ns
     - Egress last word of a packet
   * - ``eg_tready``
     - in
     - 1
     - ``clk_core``
     - south
     - input 3.2 ns
     - Egress ready from the framer
   * - ``fw_valid``
     - out
     - 1
     - ``clk_core``
     - south
     - output 3.6 ns
     - Frequency-word update valid
   * - ``fw_circuit``
     - out
     - 6
     - ``clk_core``
     - south
     - output 3.6 ns
     - Circuit tag of the update
   * - ``fw_word``
     - out
     - 32
     - ``clk_core``
     - south
     - output 3.6 ns
     - New frequency word
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - west
     - input 11 ns
     - Register request
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - west
     - input 11 ns
     - Write (1) or read (0)
   * - ``reg_addr``
     - in
     - 10
     - ``clk_reg``
     - west
     - input 11 ns
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - west
     - input 11 ns
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - west
     - output 11 ns
     - Register acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - west
     - output 11 ns
     - Read data, valid while ``reg_ack`` is high
   * - ``mbist_start``
     - in
     - 1
     - ``clk_core``
     - west
     - input 4.4 ns
     - A rising level starts memory BIST
   * - ``mbist_done``
     - out
     - 1
     - ``clk_core``
     - west
     - output 4.4 ns
     - Memory BIST finished (level)
   * - ``mbist_pass``
     - out
     - 1
     - ``clk_core``
     - west
     - output 4.4 ns
     - Memory BIST passed, valid with ``mbist_done``
   * - ``scan_en``
     - in
     - 1
     - shift
     - west
     - input 20 ns
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - shift
     - west
     - input 20 ns
     - Test mode, resets follow their ports
   * - ``scan_in``
     - in
     - 20
     - shift
     - west
     - input 20 ns
     - Scan chain inputs, bit n feeds chain n
   * - ``scan_out``
     - out
     - 20
     - shift
     - west
     - output 20 ns
     - Scan chain outputs, bit n ends chain n

In functional use you hold ``scan_en`` and ``test_mode`` low. Scan shifts at
25 MHz on both clocks (40 ns). ``scan_out`` stays low until the chains are
stitched in the netlist.


Path ingress
------------

Each path is an AXI4-Stream without ``tready``. The block takes every word for
which ``tvalid`` is high, one word per cycle on each path, with no
back-pressure. Words with ``tvalid`` low are ignored, and ``tdata`` and
``tlast`` are read only while ``tvalid`` is high. Gaps of any length may stand
between the words of a packet.

A packet is 18 words. ``tlast`` marks word 17.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Word
     - Content
   * - 0
     - Label. Bits 7 to 0 index the circuit map, bits 31 to 8 are compared
       with the entry.
   * - 1
     - SAToP/CESoPSN control word. Bits 15 to 0 are the sequence number. The
       other bits are carried to the slice and not interpreted.
   * - 2 to 17
     - Payload, 64 bytes.

The first word that a path takes after a core reset is a label (see
`Core reset alone`_), and so is the first word after every ``tlast``. The
ingress checks the length of each packet. It sends the control word and the
payload words to the slice, never the label.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``tlast`` on
     - Handling
   * - word 17
     - Good. Words 1 to 17 are sent.
   * - word 1 to 16
     - Short. Words 1 up to the one with ``tlast`` are sent, and the last of
       them is marked bad.
   * - word 0, the label
     - One-word packet. No lookup is made and nothing is sent.
   * - no word up to 17
     - Long. Words 1 to 17 are sent, word 17 marked bad. Every later word up
       to and including the one with ``tlast`` is dropped.

Short, long and one-word packets are length errors. A copy marked bad never
plays.

The ingress stamps each control word with the value that ``CYCLE`` holds in
the cycle the control word stands in the ingress register, which is the cycle
after it is sampled at the port. The loop uses this stamp.

Each packet ends in exactly one of these outcomes, decided in this order. The
counters are in `Top registers`_.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Outcome
     - Counted in
   * - Path disabled in ``CONTROL``, or memory BIST holds the block, when
       the label is taken
     - Dropped whole
     - ``A_HELD`` / ``B_HELD``
   * - Packet of one word (``tlast`` on the label)
     - Dropped, no lookup
     - ``A_LENGTH_ERRORS`` / ``B_LENGTH_ERRORS``
   * - Lookup displaced by a register access (see `Where requests meet`_)
     - Dropped
     - ``A_DISPLACED`` / ``B_DISPLACED``
   * - No valid map entry matches the label
     - Dropped
     - ``A_UNMAPPED`` / ``B_UNMAPPED``
   * - Otherwise
     - Dispatched to the slice named by the entry's tag
     - ``A_PACKETS`` / ``B_PACKETS``

A packet that is not held and has the wrong length also counts once in
``A_LENGTH_ERRORS`` or ``B_LENGTH_ERRORS``, whether it is dispatched, unmapped
or displaced.

The ingress takes or refuses a packet at its label, from the path's enable bit
and the memory BIST hold. Clearing a path's enable bit therefore lets a packet
already taken finish. If the hold begins in the middle of a packet, the rest of
that packet is dropped without a count. A packet dispatched to circuit 11 to 15
of a slice is counted in ``A_PACKETS`` or ``B_PACKETS`` and then dropped by the
slice.

Egress
------

The egress is an AXI4-Stream master with the usual rules. Once ``eg_tvalid``
is high, ``eg_tdata``, ``eg_tdest`` and ``eg_tlast`` hold until a cycle in which
``eg_tready`` is also high. The only exception is the core reset, which drops
``eg_tvalid`` at the fourth ``clk_core`` edge after ``rst_core_n`` falls and may
cut a packet. The framer must then discard the packet that it was receiving.

Every packet is 16 words, ``eg_tlast`` on the 16th. ``eg_tdest`` is the circuit
tag, slice number in bits 5 and 4 and circuit number in bits 3 to 0, taken from
the packet's first word and the same for all 16 words. Packets never
interleave. A payload carries the 64 bytes of payload words 2 to 17 in their
arrival order. An AIS packet is 16 words of ``0xFFFFFFFF``.

The egress polls the slices in turn, 0, 1, 2, 3, with a playout grant (see
`Playout grant`_). It grants only when its 16-word buffer is empty, the core
has been out of reset for four cycles (``STATUS`` bit 0) and memory BIST does
not hold the block. It listens only to the granted slice, and moves to the
next slice when the packet's last word has arrived, or 12 cycles after the
grant when no word has come. With ``eg_tready`` held high a packet's 16 words
leave in 16 consecutive cycles, and the egress carries about 16 words in every
28 cycles.

If ``eg_tready`` stays low, due packets wait. None is skipped, and they leave
late when ``eg_tready`` returns. Slots held by waiting packets can make later
arrivals overflow.

Frequency-word bus
------------------

``fw_valid`` is high for one cycle for each update, with the circuit tag on
``fw_circuit`` and the circuit's new 32-bit word on ``fw_word``. The bus has no
back-pressure. While ``fw_valid`` is low, ``fw_circuit`` and ``fw_word`` hold
their last values. After reset all three are 0.

An update is sent for each event that the loop uses to move a circuit's word
(see `Clock-recovery loop`_), and for each register write to a circuit's
loop-state word 2, which sends the written value. A register write sends its
update also while the loop is disabled. Each update counts once in
``FW_UPDATES``. The word is a signed frequency offset in units of 2^-16 cycle
per packet period. The framer's NCO should take the word as it comes.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``.

1. You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
   steady.
2. The block raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high. For a write ``reg_rdata`` is 0.
3. You drop ``reg_req``. Keep ``reg_we``, ``reg_addr`` and ``reg_wdata``
   steady until you do.
4. The block drops ``reg_ack`` and returns ``reg_rdata`` to 0.

``reg_rdata`` is 0 whenever ``reg_ack`` is low. The block takes a request only
while its register side is idle with ``reg_ack`` low and the core side has
finished the previous access, as seen through a synchronizer. A request that
you raise as soon as you see ``reg_ack`` low therefore waits a few cycles and
is then taken. Accesses take effect in the order they are acknowledged, and a
write has taken effect before its acknowledge rises. Every access finishes
within 64 ``clk_reg`` cycles of ``reg_req`` rising, while both domains are out
of reset.

The table gives the latency of each access with the block idle, at the
periods of *ESTEEM-CEM Specification*, section *Clocks* (``clk_reg`` 20 ns,
``clk_core`` 8 ns). Count as edge 0 the ``clk_reg`` edge just before
``reg_req`` rises. The table gives the edge that raises ``reg_ack``, over every
phase of the two clocks (testbench run ``register_port``).

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Access
     - Edge that raises ``reg_ack``
   * - Top register, or an unused address from 0x280 to 0x2FF
     - 5
   * - Map entry or loop-state word
     - 5 for a write, 6 or 7 for a read
   * - Slice register
     - 6 or 7
   * - ``MBIST_FAIL``
     - 12, because it reads all four slices
   * - An access that waits for a core reset of 16 cycles
     - 13 or 14, counted from the first ``clk_reg`` edge after ``rst_core_n``
       falls

The range comes from the phase of the two clocks. A map access can also wait
for lookups, and a loop-state access for the loop's event on the same circuit
(see `Where requests meet`_). A slice that gives no answer within 24
``clk_core`` cycles ends the access, and a read then returns 0.

Dropping ``reg_req`` before ``reg_ack`` is a protocol error. The block still
completes the access, which may take effect, but raises no acknowledge for it.
It takes the next request only after that access has finished.

Register map
------------

``reg_addr`` is a word address. Unlisted addresses, and unlisted bits of listed
registers, read 0 and ignore writes. Every counter is cleared by a write of any
value. Counters are 32 bits wide and wrap, except ``EVENT_DROPS``, which is 16
bits wide and stops at 65,535. RO registers ignore writes. RW
registers read back what was written in their listed bits.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Addresses
     - Contents
   * - 0x000 to 0x0FF
     - Circuit map, one entry per value of label bits 7 to 0
   * - 0x100 to 0x1FF
     - Clock-recovery loop state, four words per circuit tag
   * - 0x200 to 0x27F
     - Top registers
   * - 0x280 to 0x2FF
     - Unused
   * - 0x300 to 0x3FF
     - Slice n registers at 0x300 + 64n + offset

Circuit map entry
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31
     - Valid
   * - 30
     - Reserved. It is stored as 0, so it reads 0 once the entry has been
       written, and the lookup ignores it.
   * - 29 to 24
     - Circuit tag, slice in bits 29 and 28, circuit in bits 27 to 24
   * - 23 to 0
     - Label bits 31 to 8 to compare

A label matches when its entry is valid and bits 23 to 0 equal label bits 31
to 8. Path A and path B usually carry one circuit under different labels, so
you write one entry for each label, both with the same tag. Two labels with the
same low eight bits cannot both be mapped. The map is an SRAM with no reset.
Its contents survive a core reset and are undefined after power-up and after
memory BIST.

Loop-state words
~~~~~~~~~~~~~~~~

Word k of circuit tag t is at 0x100 + 4t + k. The words are in an SRAM with no
reset.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - k
     - Content
   * - 0
     - Anchor time *T_anchor* in units of 2^-12 cycle. Bits 31 to 12 hold
       the anchor's cycle count modulo 2^20, bits 11 to 0 its fraction.
   * - 1
     - Bits 31 to 16 the second path's offset *O*, signed, in units of 8
       cycles. Bits 15 to 0 the anchor sequence number *S_anchor*, which is
       the number of the last event used.
   * - 2
     - Frequency word *F*, signed, in units of 2^-16 cycle per packet
       period. A register write sends the written word on the
       frequency-word bus.
   * - 3
     - Spare. It is stored and read back, and the loop does not use it.

Four flags go with each tag: anchored, offset valid, reference path and last
stepped. They are flip-flops. The core reset clears them, memory BIST clears
them, and they stay cleared while ``CONTROL`` bit 2 is 0. Whether a tag is T1
is set in ``T1_SELECT``.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x200
     - ``ID``
     - RO
     - 0xCE3A0001
     - Block identity
   * - 0x201
     - ``CONTROL``
     - RW
     - 0
     - Bit 0 path A enable, bit 1 path B enable, bit 2 loop enable
   * - 0x202
     - ``STATUS``
     - RO
     - 0
     - Bit 0 slices ready, bit 1 memory BIST running, bit 2 memory BIST done,
       bit 3 memory BIST pass, bit 4 memory BIST timed out
   * - 0x203
     - ``MBIST_FAIL``
     - RO
     - 0
     - Bit 5n+k fails slice n SRAM k (k = 0 A0, 1 A1, 2 B0, 3 B1, 4 ring),
       bit 20 map SRAM, bit 21 loop SRAM
   * - 0x204
     - ``LOOP_GAIN``
     - RW
     - 0x0E060D16
     - Bits 4 to 0 gain shift G, bits 12 to 8 error limit L, bits 20 to 16
       phase shift K, bits 28 to 24 step threshold S
   * - 0x205
     - ``E1_PERIOD``
     - RW
     - 31250
     - Loop packet period for E1 circuits, cycles (bits 15 to 0)
   * - 0x206
     - ``T1_PERIOD``
     - RW
     - 41451
     - Loop packet period for T1 circuits, cycles (bits 15 to 0)
   * - 0x207
     - ``T1_SELECT_LOW``
     - RW
     - 0
     - Bit t is 1 when tag t (0 to 31) is a T1 circuit
   * - 0x208
     - ``T1_SELECT_HIGH``
     - RW
     - 0
     - Bit t is 1 when tag 32 + t is a T1 circuit
   * - 0x209
     - ``CYCLE``
     - RO
     - 0
     - Arrival-stamp counter, adds one every ``clk_core`` cycle
   * - 0x210
     - ``A_PACKETS``
     - counter
     - 0
     - Path A control words dispatched to a slice
   * - 0x211
     - ``B_PACKETS``
     - counter
     - 0
     - Path B control words dispatched to a slice
   * - 0x212
     - ``A_UNMAPPED``
     - counter
     - 0
     - Path A packets with no map entry
   * - 0x213
     - ``B_UNMAPPED``
     - counter
     - 0
     - Path B packets with no map entry
   * - 0x214
     - ``A_LENGTH_ERRORS``
     - counter
     - 0
     - Path A packets of the wrong length, held ones excepted
   * - 0x215
     - ``B_LENGTH_ERRORS``
     - counter
     - 0
     - Path B packets of the wrong length, held ones excepted
   * - 0x216
     - ``A_DISPLACED``
     - counter
     - 0
     - Path A lookups displaced by a register access
   * - 0x217
     - ``B_DISPLACED``
     - counter
     - 0
     - Path B lookups displaced by a register access
   * - 0x218
     - ``A_HELD``
     - counter
     - 0
     - Path A packets refused while disabled or in memory BIST
   * - 0x219
     - ``B_HELD``
     - counter
     - 0
     - Path B packets refused while disabled or in memory BIST
   * - 0x21A
     - ``EVENTS``
     - counter
     - 0
     - Merge events that the loop takes from its queue
   * - 0x21B
     - ``FW_UPDATES``
     - counter
     - 0
     - Updates sent on the frequency-word bus, register writes included
   * - 0x21C
     - ``EVENT_DROPS``
     - counter
     - 0
     - Merge events dropped at the loop's full queue, bits 15 to 0, stops
       at 65,535

``CYCLE`` reads 0 in the first cycle after the core logic leaves reset. Each
slice's ``TIME`` counts the same cycles and equals ``CYCLE``. Only a rise of
``rst_core_n`` close to a clock edge can leave them one cycle apart.

``A_PACKETS`` and ``B_PACKETS`` count a packet when its control word is
dispatched. The unmapped counters count three cycles after the lookup, and the
displaced counters in the cycle of the displacement. ``EVENT_DROPS`` counts each
event that finds the loop's queue full while ``CONTROL`` bit 2 is 1 (see
`Clock-recovery loop`_). Events refused while the loop is off or memory BIST
holds the block are not counted.

Slice registers
~~~~~~~~~~~~~~~

The offsets below are from 0x300 + 64n for slice n. c is a circuit number from
0 to 15. Circuits 11 to 15 do not exist. Their ``CIRCUIT_CONFIG`` and
``CIRCUIT_TIMING`` read 0 and ignore writes, and the slice drops every copy
dispatched to them without a count, except that a copy of the wrong length
still counts in ``BAD_COPIES``.

.. list-table::
   :header-rows: 1
   :widths: 12 22 9 8 49

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00 + c
     - ``CIRCUIT_CONFIG[c]``
     - RW
     - 0
     - Bit 31 enable, bits 17 to 0 target delay *T* in cycles
   * - 0x10 + c
     - ``CIRCUIT_TIMING[c]``
     - RW
     - 0
     - Bits 15 to 0 packet period *P* in cycles, bits 31 to 16 allowance *W*
       in cycles
   * - 0x20
     - ``TWINS``
     - counter
     - 0
     - Copies of held numbers dropped
   * - 0x21
     - ``LATE``
     - counter
     - 0
     - Copies behind the release point dropped
   * - 0x22
     - ``OVERFLOWS``
     - counter
     - 0
     - Copies dropped because their slot was busy
   * - 0x23
     - ``LOST``
     - counter
     - 0
     - Numbers declared lost and released as AIS
   * - 0x24
     - ``RESTARTS``
     - counter
     - 0
     - Circuit restarts
   * - 0x25
     - ``PLAYED``
     - counter
     - 0
     - Packets sent to the egress, payloads and AIS, counted at their last
       word
   * - 0x26
     - ``BAD_COPIES``
     - counter
     - 0
     - Copies of the wrong length that reached the slice, on either path and
       for any circuit
   * - 0x27
     - ``OUT_OF_RANGE``
     - counter
     - 0
     - Copies eight or more ahead dropped without a restart
   * - 0x28
     - ``RESTART_DROPS``
     - counter
     - 0
     - Window entries dropped by restarts
   * - 0x29
     - ``MBIST_STATUS``
     - RO
     - 0
     - Bit 0 done, bit 1 fail, bits 6 to 2 fail of A0, A1, B0, B1, ring
   * - 0x2A
     - ``TIME``
     - RO
     - 0
     - Slice cycle counter, 32 bits
   * - 0x2B
     - ``CIRCUIT_SELECT``
     - RW
     - 0
     - Bits 3 to 0 circuit shown in ``CIRCUIT_STATE``
   * - 0x2C
     - ``CIRCUIT_STATE``
     - RO
     - 0
     - Of the selected circuit: bits 15 to 0 release point (0 while the
       circuit is not started), bit 16 started, bits 23 to 20 descriptors in
       the ring including its head, not counting a packet being played,
       bits 27 to 24 window entries

A slice counter changes one cycle after the decision that it counts.
``BAD_COPIES`` can grow by two in one cycle, one for each path.

For an E1 circuit with 64-byte payloads *P* is 31,250 cycles (250 us), for T1
41,451 cycles. Write ``CIRCUIT_TIMING[c]`` before you set the enable bit. A
period of 0 is not supported.

What the merger does
--------------------

This section states the rules that a reference model follows. They apply to
circuits 0 to 10 of each slice while they are enabled. Sequence numbers are 16
bits and compared modulo 2^16. The distance from x to y is (y - x) mod 2^16.
Times are values of the slice's ``TIME``. A due time is kept as 24 bits, and
time t has been reached when (``TIME`` - t) mod 2^24 is below 2^23.

Circuit state
~~~~~~~~~~~~~

A circuit is *started* once it has kept its first copy after being enabled,
after memory BIST, or at a restart. A started circuit has:

- a release point *r*, the next number to be released,
- a window with one entry for each number from *r* to *r* + 7 that has a copy,
  holding the state of its copy on each path (none, streaming, ended good or
  ended bad),
- a starting path, the path of its first copy that ended good,
- a reference path,
- a next due time *N*,
- a schedule offset *D*, a signed number of cycles in 20 bits (see
  `Reference path`_),
- a ring of at most 15 released descriptors awaiting playout,
- for each path, eight slots (number mod 8), each free or busy,
- a late run, the count of its control words in a row that were late,
- a lost run, the count of numbers in a row declared lost since its last kept
  first copy,
- a count of first copies in a row that ended good on the path that is not
  the reference,
- a flag that says whether it has released anything since it started.

A slot is busy while it holds a copy of a number in the window, and from the
release of a payload until the last read of that payload by playout.

The arrival time *A* of a copy is ``TIME`` in the cycle of its compare. For a
packet that waited nowhere this is its stamp plus 4. It is one cycle later
while path B runs a cycle late at the dispatch after a map wait, and one more
when path B's control word was compared a cycle late in the slice.

A copy *ends good* when its last word comes with ``bad`` low after exactly 16
payload words, and *ends bad* otherwise. A copy counts as streaming from its
control word until its last word, and still streams in the cycle in which the
other path's control word is compared if its last word comes in that cycle.

Compare
~~~~~~~

Each control word that reaches an enabled circuit is compared with the
circuit's window and release point in one cycle, in this order. Let *n* be its
number and *p* its path. Late means that the distance from *r* to *n* is 32,768
or more, and ahead that it is 8 to 32,767.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Condition
     - Outcome
     - Counted in
   * - Circuit not started
     - Start at *n* (see `Start and restart`_)
     -
   * - Late, the eighth or later late control word in a row, and restart
       allowed
     - Restart at *n*
     - ``RESTARTS``
   * - Late otherwise
     - Dropped
     - ``LATE``
   * - Ahead, restart allowed
     - Restart at *n*
     - ``RESTARTS``
   * - Ahead, restart not allowed
     - Dropped
     - ``OUT_OF_RANGE``
   * - No entry for *n*, slot (*p*, *n* mod 8) busy
     - Dropped
     - ``OVERFLOWS``
   * - No entry for *n*
     - Kept as first copy in slot (*p*, *n* mod 8), event sent
     -
   * - Entry holds a copy that ended good (a held number)
     - Dropped
     - ``TWINS``
   * - Entry holds a copy streaming on the other path, and on *p* none or
       one that ended bad
     - Kept as standby in slot (*p*, *n* mod 8)
     -
   * - Entry holds only copies that ended bad
     - Kept as replacement in slot (*p*, *n* mod 8)
     -
   * - Standby or replacement whose slot is busy
     - Dropped
     - ``OVERFLOWS``

A control word that is not late sets the circuit's late run to 0. A restart is
allowed when the circuit has released nothing since its last start, or when its
lost run is 8 or more.

When the control words of path A and path B reach one slice in the same cycle,
A is compared first and B one cycle later against the updated window. Path B's
copy then runs one cycle late in the slice until path B's next idle cycle. Any
control word sees the window as left by the one compared in the cycle before.

A copy that ends bad frees its slot. When one copy of a number ends good while
another still streams, the other is discarded at once without a count, and its
slot is freed. When both copies of a number end good in the same cycle, path
A's copy is kept, whichever copy came first, and path B's copy is discarded in
the same way. A standby compared in the cycle in which the other path's copy
ends good is kept, because that copy still streams at the compare, and is then
discarded by the good end in that cycle, also without a count.

A standby stands by for whichever copy streams on the other path, a first copy
or a replacement. For example, when path A's copy of *n* has ended bad and
path B's replacement streams, a further copy of *n* on path A is kept as the
replacement's standby in slot (A, *n* mod 8). It is discarded if the
replacement ends good first, and played if the replacement ends bad and the
standby ends good.

Note that in steady operation with both paths working, the first copy is
released at its good end, so the slower path's copy usually arrives after the
release. It is then late and counts in ``LATE``, about once per packet. It is a
standby only if it arrives while the first copy still streams, and
``TWINS`` counts only copies of numbers held behind an earlier one.

Start and restart
~~~~~~~~~~~~~~~~~

A start or restart at number *n* on path *p* needs slot (*p*, *n* mod 8) free.
A copy on path *p* in the window that streams or has ended good in that slot
makes it busy, and so does a payload released into it in the compare's own
cycle. If it is busy, the control word counts in ``OVERFLOWS``, and nothing else
changes but the late run (see `Compare`_). Otherwise a restart first drops
every entry in the window, counts each in ``RESTART_DROPS`` and stops the
payload writes of the circuit's copies still streaming. If the entry of *r* is released as a payload in that same cycle, it
is not dropped and not counted. Descriptors in the ring, and the slots of
released payloads, are kept. Then a start or restart:

- sets *r* to *n* and keeps the copy as first copy, with its event,
- makes *p* the reference path and the starting path, until the first copy
  of the circuit that ends good after the start, whichever copy that is,
  makes its own path both (see `Reference path`_),
- sets *N* to *A* + *T* of this copy, so that its number is due at *A* + *T*
  whether it ends good or is lost,
- sets *D* to 0,
- sets the late run, the lost run and the count of first copies on the other
  path to 0, and clears the released flag.

Release and due time
~~~~~~~~~~~~~~~~~~~~

Numbers are released in order, one at a time, each as a descriptor written to
the circuit's ring with a due time. Number *r* is released, and *r* advances by
one, as soon as one of the following holds.

- A copy of *r* has ended good. When that copy was kept on the reference
  path, or stands by for a copy that was, or is a first copy that measures the
  other path's offset (see `Reference path`_), and *r* was the release point
  at its end, it is released as a payload two cycles after its last word
  stands in the slice's input register, and up to 7 cycles later while the
  ring fetches a head or another release goes first. A copy of *r* compared
  before the release counts in ``TWINS``. Otherwise it is released when the
  circuit's release scan next visits it, within the scan's bound *S*
  (below), and a copy of *r* compared in those cycles counts in ``TWINS``.
- *N* has been reached, and *r* has no copy streaming and none that ended
  good. It is declared lost, counted in ``LOST`` and released as AIS.
- *N* + *P* has been reached, and *r* has a copy still streaming and none
  that ended good. It is declared lost in the same way, and every copy of *r*
  that still streams is discarded without a count: its slot is freed and no
  more of its words are written.

A release is seen by compares from the next cycle, so a copy of *r* compared
in the cycle of its release counts in ``TWINS``.

A copy whose last word never comes, such as one cut off with its path in the
middle of a packet, therefore holds its number for one period at most. If its
last word comes after all, it counts in ``BAD_COPIES`` when the copy has the
wrong length and changes nothing else.

While the circuit's ring holds 15 descriptors, release waits until playout
takes one. The slice's release scan looks for losses and held numbers in one
circuit per cycle, and moves to the next circuit only once it has decided the
one that it visits. Every circuit is therefore visited, and a number declared
lost, within the scan's bound *S* of 19 cycles after *N*, or *N* + *P*, has
been reached. The scan gives way to the ring's head fetches, at most 4 cycles
in 21, and to releases at a good end, at most one cycle in 17 on each path, so
*S* is the least *B* with *B* >= ``CIRCUITS`` + 4 ceil(*B* / 21) + 2 ceil((*B*
+ 7) / 17). Each visit in that time whose AIS gives way to a control word of
its own circuit adds up to 2 cycles. A visit is tried once more at most, so a
number whose AIS gives way again waits for the next visit. The order of the
scan's visits is free within that bound.

A control word of *r* whose compare falls in those cycles may be kept or found
late, and a copy of *r* that ends good in those cycles may be released or
discarded. A release can make the next number releasable in the following
cycles, so a gap filled late releases its held successors one after another.

Numbers held behind a number declared lost are released by the release scan,
one at each of its visits, after the AIS. A copy of the number after them that
ends good before the last of them is released ended before its turn, so it is
held and due on *N*, although its copy came on the reference path. This holds
whenever its end falls within *S* cycles after *N* of the lost number. From
2\ *S* cycles after that *N* (38), plus *S* cycles for each further held
number, it is released at its end. Between the
two, either can happen.

The due time of a released descriptor is chosen by this table.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Descriptor
     - Due time
   * - Payload released at the good end of a copy kept on the reference path
       (a first copy or a replacement)
     - *A* + *T* - *D*\ :sub:`p` of that copy, held within *N* - *W* to
       *N* + *W*
   * - Payload of a standby of such a copy, released at the standby's good end
     - The same, from that copy's *A* and path
   * - Payload of a copy kept on the other path, or of a standby of one
     - *N*
   * - Payload whose good copy ended before its turn (held)
     - *N*
   * - Payload of a good copy whose release at its end waited for a full
       ring
     - *N*
   * - AIS
     - *N*

*N* then becomes that due time plus *P*. An outage on both paths therefore
gives one AIS every *P* cycles. The AIS of a number declared lost at *N* + *P*
is due at *N*, so it plays at once, and the next number is due at *N* + *P*.

Reference path
~~~~~~~~~~~~~~

The starting path is the path of the first copy of the circuit that ends
good after the start, whichever copy that is. Until that copy ends, it is
the path of the copy that started the circuit. When the first good end comes
on the other path, that path becomes both the starting path and the
reference path, with *D* and the count at 0. The starting path's offset
*D*\ :sub:`p` is always 0, and the other path's offset *D*\ :sub:`p` is *D*.

The reference path changes when eight first copies in a row have ended good
on the other path. A first copy counts at its good end, and only when its
number is the release point then. One that ends while held behind an earlier
number neither counts nor clears the count, and a copy that ends bad does
neither. Any copy that ends good on the reference path sets the count to 0.
The schedule goes on from where it is.

- While the starting path is the reference, *D* holds a sum. A copy on the
  reference path that ends good sets it to 0, and each first copy that counts
  adds (*A* + *T* - *N*) / 8, from the low 20 bits of (*A* + *T* - *N*) mod
  2^24 read as a signed number and divided by 8 rounding down. When the eighth
  makes the other path the reference, *D* is the mean of the eight copies'
  differences from the schedule, and later payloads that follow their arrival
  on that path are due at *A* + *T* - *D*. The eighth copy itself, kept while
  the other path was the reference, is due on *N*.
- When the reference path changes back to the starting path, *D* is set to 0
  and nothing is measured.

*D* therefore keeps the schedule's offset from the arrivals on the starting
path, so a constant delay difference between the paths never moves the
schedule, and the error of one offset never adds to the next. The offset is
off the true difference of the mean path delays by the mean deviation of the
eight copies (at most *J*) and by the deviation of the schedule itself at the
change, which follows single arrivals of the starting path (at most *J*).
The second bound needs the schedule to have followed the starting path again
since the last change back to it, which takes up to 2\ *J* / *W* payloads
that follow their arrival there. A change to the other path sooner than that
carries what is left of the last offset's error into the new one. A
start or restart sets *D* to 0, and so does clearing the enable bit, memory
BIST or a core reset, which clear the circuit.

When two copies of different numbers of one circuit end good within two
cycles of each other, what they do to the count, the reference path and *D*
is free: the sum is written two cycles after the end that measures, and in
one cycle only one end of a circuit is taken.

Target delay
~~~~~~~~~~~~

The schedule stays tied to the arrivals on the path that started or restarted
the circuit, which may be the slower path. Let *X* be the difference between
the two paths' mean delays, *J* the peak delay variation of each path (each
arrival within +/-\ *J* of its path's mean), *L* the playout latency of
`Playout order`_ (100 cycles, plus 70 for each packet of another circuit that
can be due at the same time) and *P* the packet period, all in cycles. Choose
the target delay *T* so that

- *T* is at least *X* + 4\ *J* + 100, so that a copy on the slower path
  arrives before its due time when the faster path has failed, also when the
  offset of `Reference path`_ is 2\ *J* off, and
- *T* + *X* + 4\ *J* + *L* + *P* is at most 8\ *P*, so that a copy on the
  faster path has played and freed its slot before the copy eight numbers
  later arrives on the same path, also when the schedule is tied to the slower
  path, and so that a number whose copy never ends is given up one period
  after its due time, before a copy eight numbers ahead of it arrives.

Both hold only while 2\ *X* + 8\ *J* + 100 + *L* + *P* is at most 8\ *P*.
For E1 (*P* = 31,250 cycles, 8\ *P* = 250,000 cycles, 2 ms) with *J* = 6,250
cycles (+/-50 us) and *L* = 3,200 cycles, the paths may differ by up to 82,725
cycles (662 us). With a larger difference a copy on the faster path finds its
slot busy and is dropped as an overflow, or a copy eight numbers ahead of a
number held by a copy that never ends is dropped as out of range. Under these
rules *D* stays within its 20 bits.

Playout order
~~~~~~~~~~~~~

When a slice is granted, it takes the ring head with the earliest due time,
the lowest circuit number on a tie, and plays it if that due time has been
reached in the cycle of the grant. A circuit's descriptors therefore leave in
sequence order. A payload is 16 words from its slot, and the slot is freed with
the last read of the payload, just before its last word leaves. AIS is 16 words
of ``0xFFFFFFFF``. Each packet sent counts in ``PLAYED`` at its last word.

With ``eg_tready`` high, a packet's first word appears on ``eg_tdata`` no earlier
than the cycle after its due time. When no other packet is due in any slice,
it appears within 100 cycles of its due time. Each other packet that is due
ahead of it adds at most 70 cycles, because the egress waits 12 cycles at every
granted slice that sends nothing before it moves on.

Disable and enable
~~~~~~~~~~~~~~~~~~

In the cycle after a circuit's enable bit is cleared, its window and started
flag are cleared, without a count. Descriptors already in its ring still play.
Its control words are then dropped without a count. When the enable bit is set
again, the first copy kept starts the circuit.

Events and ``ev_anchor``
~~~~~~~~~~~~~~~~~~~~~~~~

A kept first copy, including the copy of a start or restart, sends one merge
event to the loop with its path, circuit and number. Standby and replacement
copies, twins, late copies, out-of-range copies and overflows send none. The
event is sent at the compare, so it may come from a copy that later ends bad.

``ev_anchor`` is 1 on the event of every start and restart, whether after the
enable bit was set, after memory BIST, after the lost run reached 8 or because
the circuit had released nothing, and on the first event after the lost run
reached 8 whether that copy restarts the circuit or not.

Clock-recovery loop
~~~~~~~~~~~~~~~~~~~

While ``CONTROL`` bit 2 is 1, the top takes the merge events of all slices,
joins each to the stamp of its control word and writes it into a queue of
four. An event that finds the queue full is dropped and counted in
``EVENT_DROPS``. It moves no frequency word and does not count in ``EVENTS``.
Legal 18-word packets bring at most one event per path every 18 cycles, the
loop's own rate, and the testbench's workload run, with both paths at one word
per cycle, drops none. Runs of shorter packets can fill the queue. While bit 2
is 0 no event is queued or taken, and every tag's flags stay cleared.
Clearing bit 2 empties the queue. The loop takes an event from the queue every
9 cycles and counts each event that it takes in ``EVENTS``, whatever the event
then does.

For an event of tag t on path p with number s and stamp *stamp*, the loop
uses these values. Q and word 0 are taken modulo 2^32. signed32 reads a 32-bit
value as two's complement, floor rounds toward minus infinity, and sat16 and
sat32 saturate to the signed 16-bit and 32-bit range.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Value
     - Meaning
   * - *P_loop*
     - ``T1_PERIOD`` when ``T1_SELECT`` bit t is 1, else ``E1_PERIOD``
   * - *G*, *L*, *K*, *S*
     - ``LOOP_GAIN`` bits 4 to 0, 12 to 8, 20 to 16 and 28 to 24
   * - *T_f*
     - (*stamp* x 4096) mod 2^32, the stamp in units of 2^-12 cycle
   * - *T_anchor*, *O*, *S_anchor*, *F*
     - Loop-state words 0, 1 (bits 31 to 16 and 15 to 0) and 2 of tag t
   * - second path
     - p is not tag t's reference path

The loop handles the event by the first row of this table that applies.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Action
   * - Anchor, when ``ev_anchor`` is 1 or t is not anchored
     - Word 0 = *T_f*, word 1 = {0, s}. The flags become anchored, reference
       path p, offset not valid and last not stepped. *F* is kept and no
       update is sent.
   * - Stale, when D = (s - *S_anchor*) mod 2^16 is 0 or 32,768 or more
     - Ignored. Nothing is written and no flag changes.
   * - Offset, on the second path with the offset not valid
     - With Q below, E0 = signed32(*T_f* - Q) and
       *O* = sat16(floor((E0 + 2^14) / 2^15)). Word 1 = {*O*, s}, word 0 = Q,
       and the offset becomes valid. *F* is kept and no update is sent.
   * - Step, when *S* is 18 or less and E below lies strictly beyond
       -2^(*S* + 12) to 2^(*S* + 12)
     - If last stepped is set, the event is handled as an anchor. Otherwise
       word 0 = Q, word 1 = {*O*, s} and last stepped is set. *F* is kept and
       no update is sent.
   * - Update, otherwise
     - E\ :sub:`c` is E clamped to -2^(*L* + 12) to 2^(*L* + 12) when *L* is
       18 or less, else E. *F* = sat32(*F* + floor((E\ :sub:`c` x 2^20 + R
       x 2^*G*) / 2^(*G* + 16))), where R is the dither below. Word 0 = Q +
       floor(E / 2^*K*), word 1 = {*O*, s}, word 2 = *F*, last stepped is
       cleared, and on the reference path the offset becomes not valid. The
       update is sent with ``fw_circuit`` = t and ``fw_word`` = *F*.

In the step and update rows, with Q below, E = signed32(*T_f* - Q) on the
reference path and E = signed32(*T_f* - *O* x 2^15 - Q) on the second path.
The prediction is
Q = (*T_anchor* + D x *P_loop* x 4096 + floor(D x *F* / 16)) mod 2^32.
Each used event moves the anchor to its own number, so an event older than the
last one used is stale, and a lost or reordered packet does not move the word.
The offset is measured again by the first second-path event after each update
on the reference path.

The step threshold tells a phase step from delay variation. A single error
beyond it is held and moves neither the phase nor *F*. A second one in a row
takes a new anchor, so a phase step gives exactly one new anchor and leaves *F*
as it was. A step of the reference path's delay that stays below the
threshold is followed by the phase correction instead, and moves *F* until the
loop has followed it. Set *S* to the smallest value for which 2^*S* cycles
exceeds the peak-to-peak delay variation of the circuits' paths (2J for
+/-J) by at least a quarter. An anchor is a single arrival, up to J off its
path's mean, so the arrivals after it can lie up to 2J off the prediction
until the phase correction has centred it. Ordinary delay variation then
never reaches the threshold, and a delay step beyond it leaves *F* alone. At
the reset value the threshold is 2^14 cycles (131 us), for the +/-50 us
(+/-6,250 cycles) of delay variation that the jitter buffer is sized for. A
step of up to 16,384 cycles moves *F* by up to 6.7 ppm of E1 (3.9 ppm for
8,100 cycles, 6.7 ppm for 16,300, reference model, no delay variation). A
larger threshold lets larger steps through: at 2^17 cycles a reroute of
25,000 cycles moved *F* by 8.4 ppm. A smaller one takes ordinary delay
variation for steps: at 2^13 cycles and +/-6,250 cycles the loop took up to
11 new anchors in the first 200 events after its first anchor.

The clamp applies to the frequency update only. When *L* is 18 or less, one
update moves *F* by at most 2^(*L* + 16 - *G*) units, or one unit where that
is less than one, which is 128 units (0.0625 ppm of E1) at the reset value.
The anchor moves by the unclamped error divided by 2^*K*.

The rounding term R dithers the update. R is the low 16 bits of a 17-bit
LFSR that all tags share. Each event of the update row, of any tag, steps it
to (V >> 1) XOR (0x12000 if bit 0 of V is 1, else 0), where V is its value
(x^17 + x^3 + 1), after using it. Nothing else steps it. It is loaded with 1
by the core reset and in every cycle in which the loop's flags are cleared
(memory BIST holds the loop, or ``CONTROL`` bit 2 is 0), so its value depends
only on the updates since then, not on the events' numbers or cycles. Its
period of 2^17 - 1 updates is prime, so a tag that takes every k-th update of
the loop still sees every state over k periods, however the tags' updates
interleave. Over a period the expected change of *F* is
E\ :sub:`c` x 16 / 2^*G* to within 2^-16 of a unit, however small. A fixed
rounding term would leave *F* where it is while it is up to 2^(*G* - *K* - 1)
units off, 16 ppm of E1 at the reset value.

An event takes all four fields of ``LOOP_GAIN`` as they stand in its step 6.

*ESTEEM-CEM Specification*, section *Clock-recovery loop*, gives the loop's
results at the reset value of ``LOOP_GAIN`` (G = 22, L = 13, K = 6, S = 14).

Each event takes these steps, one per cycle.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Step
     - Access
   * - 0
     - Read word 1
   * - 1
     - Read word 2
   * - 2
     - Read word 0
   * - 3 to 5
     - Free for register accesses to other tags
   * - 6
     - Write word 1. The event takes ``LOOP_GAIN`` as it stands in this step.
   * - 7
     - Write word 0. An update leaves on the frequency-word bus at the end of
       this step.
   * - 8
     - Write word 2, for an update only

The loop starts an event every 9 cycles while its queue holds one, or every 10
when a register access to the next event's own tag waits. A register access
to a tag is never served during that tag's event.

Counters at a glance
~~~~~~~~~~~~~~~~~~~~

At its compare, each control word that reaches an enabled circuit counts in at
most one of ``TWINS``, ``LATE``, ``OUT_OF_RANGE``, ``OVERFLOWS`` and
``RESTARTS``. It counts in none when it is kept as a first copy, standby or
replacement. Apart from that, every copy that reaches the slice with the wrong length counts once in
``BAD_COPIES`` at its last word, on either path and for any circuit, whether
it was kept or dropped. A control word alone always counts there, because it
comes with ``last`` and ``bad``. ``LOST`` counts each AIS declaration,
``PLAYED`` each packet at its last word and ``RESTART_DROPS`` the window
entries of each restart. A copy for a disabled circuit, or for circuit 11 to
15, counts in none of them except ``BAD_COPIES``.

Slice ports
-----------

Each slice ``cem_slice`` runs on ``clk_core`` alone. Every input except the
clock, reset and feedthroughs is registered at the slice edge, and every output
comes from a flip-flop. In the slice's own view the inner side is east and the
outer side west. Slices 2 and 3 are mirrored, so their inner side is west in
the strip.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 12 44

   * - Port
     - Dir
     - Width
     - Edge
     - Use
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     - north
     - Clock and reset, the slice's own reset synchronizer
   * - ``pa_valid``, ``pb_valid``
     - in
     - 1
     - inner
     - Dispatch word valid
   * - ``pa_first``, ``pb_first``
     - in
     - 1
     - inner
     - Word is the control word
   * - ``pa_last``, ``pb_last``
     - in
     - 1
     - inner
     - Last word of the copy
   * - ``pa_bad``, ``pb_bad``
     - in
     - 1
     - inner
     - With ``last``, the copy has the wrong length
   * - ``pa_circuit``, ``pb_circuit``
     - in
     - 4
     - inner
     - Circuit number, with every word
   * - ``pa_data``, ``pb_data``
     - in
     - 32
     - inner
     - Control word or payload word
   * - ``rb_req``
     - in
     - 1
     - inner
     - Register request pulse
   * - ``rb_we``
     - in
     - 1
     - inner
     - Write
   * - ``rb_addr``
     - in
     - 6
     - inner
     - Register offset
   * - ``rb_wdata``
     - in
     - 32
     - inner
     - Write data
   * - ``rb_ack``
     - out
     - 1
     - inner
     - Register answer pulse
   * - ``rb_rdata``
     - out
     - 32
     - inner
     - Read data with ``rb_ack``, 0 for writes
   * - ``ev_valid``
     - out
     - 1
     - inner
     - Merge event
   * - ``ev_path``
     - out
     - 1
     - inner
     - 0 path A, 1 path B
   * - ``ev_anchor``
     - out
     - 1
     - inner
     - Loop must take a new anchor
   * - ``ev_circuit``
     - out
     - 4
     - inner
     - Circuit number
   * - ``ev_seq``
     - out
     - 16
     - inner
     - Sequence number
   * - ``po_valid``
     - out
     - 1
     - inner
     - Playout word valid
   * - ``po_last``
     - out
     - 1
     - inner
     - 16th word
   * - ``po_circuit``
     - out
     - 4
     - inner
     - Circuit number
   * - ``po_data``
     - out
     - 32
     - inner
     - Playout word
   * - ``po_ready``
     - in
     - 1
     - inner
     - Playout grant pulse
   * - ``fto_in``
     - in
     - 121
     - inner
     - Outer slice's dispatch, register requests and grant
   * - ``fto_out``
     - out
     - 121
     - outer
     - Equal to ``fto_in``
   * - ``fti_in``
     - in
     - 94
     - outer
     - Outer slice's events, playout and register replies
   * - ``fti_out``
     - out
     - 94
     - inner
     - Equal to ``fti_in``
   * - ``bist_hold``
     - in
     - 1
     - north
     - Memory BIST hold level
   * - ``bist_start``
     - in
     - 1
     - north
     - Memory BIST start pulse
   * - ``bist_done``
     - out
     - 1
     - north
     - Memory BIST finished (level)
   * - ``bist_fail``
     - out
     - 1
     - north
     - Memory BIST failed, valid with ``bist_done``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - north
     - Scan shift enable, test mode
   * - ``scan_in``
     - in
     - 4
     - north
     - Chains 4n to 4n+3
   * - ``scan_out``
     - out
     - 4
     - north
     - Chains 4n to 4n+3

The slice's own ports have 3.2 ns outside the slice. A feedthrough arc
(``fto_in`` to ``fto_out``, ``fti_in`` to ``fti_out``) may take 1.5 ns.

Feedthrough layout
~~~~~~~~~~~~~~~~~~

``fto_out`` equals ``fto_in`` and ``fti_out`` equals ``fti_in``, with no
register. Slice 1 carries slice 0's buses and slice 2 carries slice 3's. The
top ties the feedthrough inputs of slices 0 and 3 low and leaves their outputs
open.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Bus
     - Bits
     - Fields, most significant first
   * - ``fto``
     - 120 to 81
     - Path A dispatch: valid, first, last, bad, circuit (4), data (32)
   * -
     - 80 to 41
     - Path B dispatch, same order
   * -
     - 40 to 1
     - Register request: req, we, addr (6), wdata (32)
   * -
     - 0
     - ``po_ready``
   * - ``fti``
     - 93 to 71
     - Event: valid, path, anchor, circuit (4), seq (16)
   * -
     - 70 to 33
     - Playout: valid, last, circuit (4), data (32)
   * -
     - 32 to 0
     - Register reply: ack, rdata (32)

Dispatch
~~~~~~~~

Each path carries at most one word per cycle. A copy is its control word
(``first`` high, sequence number in ``data`` bits 15 to 0) followed by up to 16
payload words. ``last`` is high on the final word sent, and ``bad`` on that word
marks a copy with the wrong length. A good copy is the control word and exactly
16 payload words, with ``last`` on the 16th and ``bad`` low. A control word alone
has ``last`` and ``bad`` high. ``circuit`` is valid with every word. The label is
not sent, nor are unmapped packets. Words of one path arrive in order and may
have gaps. A word reaches the dispatch register three cycles after the ingress
register, four when path B's lookup waited a cycle. Once path B runs a cycle
late, it stays late until a cycle with no word on path B reaches the dispatch,
so a path's words never come closer together than they arrived. The top sends
nothing until every slice is out of reset, and nothing while ``bist_hold`` is
high.

The control words of one path reach a slice at least two cycles apart, with a
cycle without a word of that path before each of them.

Register bus
~~~~~~~~~~~~

``rb_req`` is a one-cycle pulse with ``rb_we``, ``rb_addr`` and ``rb_wdata``.
For a request on the port in cycle R, the slice answers with a one-cycle
``rb_ack`` pulse on its port in cycle R + 2, with ``rb_rdata`` for a read and
0 for a write. A write takes effect at the end of cycle R + 1. ``rb_rdata`` is
0 while ``rb_ack`` is low. The top sends a slice at most one request at a time.

Event bus
~~~~~~~~~

``ev_valid`` is high for one cycle per kept first copy, with ``ev_path``,
``ev_anchor``, ``ev_circuit`` and ``ev_seq``. For a control word on ``pa_*``
or ``pb_*`` in cycle X the event is on ``ev_*`` in cycle X + 2. When both
paths bring a control word in cycle X, path A's event comes in X + 2 and path
B's in X + 3. A slice raises at most one event per cycle.

Playout grant
~~~~~~~~~~~~~

The egress grants one slice at a time with a one-cycle ``po_ready`` pulse from
a register. For a grant on the port in cycle G, a slice with a due descriptor
(see `Playout order`_) sends exactly 16 words, ``po_valid`` high in cycles
G + 6 to G + 21, ``po_last`` in G + 21 and ``po_circuit`` on every word. A
slice with nothing due, a slice still sending a packet and a slice held by
memory BIST send nothing. The egress moves to the next slice when it has taken
the packet's last word, or 12 cycles after the ``po_ready`` cycle when no word
has come.

Slice memory BIST
~~~~~~~~~~~~~~~~~

``bist_hold`` is a level from the top's sequencer. A dispatch word is dropped
when ``bist_hold`` is high in its cycle or in the cycle before. While
``bist_hold`` is high the slice raises no events, releases nothing, starts no
playout and keeps its functional SRAM enables low. A packet already being
played still sends its 16 words, and each word whose buffer read falls in the
hold is ``0xFFFFFFFF``. ``bist_start`` is a one-cycle pulse, given only while
``bist_hold`` is high. It starts the slice's controller and clears
``bist_done`` and ``bist_fail``. ``bist_done`` rises when the run ends, with
``bist_fail`` valid, and both hold until the next ``bist_start``. From
``bist_start`` on the slice's port to ``bist_done`` on its port the run takes
10,254 cycles. In the cycle
after ``bist_hold`` falls, the slice clears its windows, release points,
started flags, schedules, rings, ring heads, slot flags and copies in progress.
It keeps its configuration registers, counters and ``TIME``.

Memory BIST
-----------

A rising level on ``mbist_start`` starts memory BIST of all 22 SRAMs. The
block first holds the ingress, the slices, the loop and the egress grants.
Packets whose label comes during the hold are refused and counted in
``A_HELD`` and ``B_HELD``, and the rest of a packet being taken is dropped
without a count. The egress finishes a packet in progress and drains what it
holds while ``eg_tready`` allows, and such a packet may end in words of
``0xFFFFFFFF`` (see `Slice memory BIST`_). No frequency words are sent, and
the loop's queue is emptied.

The run has two phases. The top's two SRAMs and slices 0 and 1 are tested
first, slices 2 and 3 next, so that no more than 12 SRAMs are enabled in any
cycle. In RTL simulation the run took these cycle counts.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles
   * - Slice controller, start to done
     - 10,252
   * - Top controller, start to done
     - 5,132
   * - ``mbist_start`` rising to the start of the second phase
     - 10,263
   * - ``mbist_start`` rising to ``mbist_done``
     - 20,516 at the ports (20,520 in the unit simulation of the sequencer,
       which counts from its own input register)

``mbist_done`` rises together with ``mbist_pass``, and both hold until the next
accepted start. The hold ends after ``mbist_done`` rises. The run takes no more
than 30,000 cycles.

The sequencer counts the cycles of a run. When its count reaches 24,576 and a
controller has still not ended, it ends the run with ``mbist_done`` high,
``mbist_pass`` low and ``STATUS`` bit 4 high. That is about 4,060 cycles after
a whole run would have ended, so ``mbist_done`` is raised well within the
30,000 cycles in every case. After a time-out the hold stays on, because the
controller that did not end may still drive its SRAMs, and ``CONTROL`` is not
cleared. A core reset ends the hold, and so does a later run when it ends. A
rising ``mbist_start`` after a time-out starts that run, and ``STATUS`` bit 4
clears then. After a time-out ``MBIST_FAIL`` and the slices' ``MBIST_STATUS``
hold valid results only for the controllers that ended.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Result
     - Where you read it
   * - Whole run
     - ``mbist_done`` and ``mbist_pass``, also ``STATUS`` bits 2 and 3.
       ``STATUS`` bit 1 is 1 while the run goes on, bit 4 after a time-out.
   * - Each SRAM
     - ``MBIST_FAIL``, valid once ``mbist_done`` is high. It gathers bits 6 to
       2 of each slice's ``MBIST_STATUS`` and the top controller's two bits.
   * - One slice
     - ``MBIST_STATUS`` of that slice

Memory BIST is destructive. When it ends, the slices clear their state as
described in `Slice memory BIST`_, the loop clears every tag's flags, and
``CONTROL`` is cleared, so that no packet is looked up in a map that now holds
test patterns. You write the map and the loop-state words again and then set
``CONTROL``. The slices' configuration registers and all counters are kept.

A rising ``mbist_start`` is ignored while memory BIST runs and while the core
is in reset. The block samples ``mbist_start`` into a register that the core
reset clears. A level that is high when the core reset ends is therefore seen
as a rising level and starts a run. Hold ``mbist_start`` low through a core
reset unless you want a run after it.

During memory BIST, register reads of the map and loop-state words return 0
and writes to them are ignored, both acknowledged as usual. An access that had
reached its SRAM before the hold began completes normally. All other registers
work as usual.

Resets
------

Each clock domain has its own active-low reset. Both clocks must run while
either reset is low. The block synchronizes both edges of each reset. When a
reset port falls, the SRAM enables in that domain clear at the second rising
edge of its clock and every other flip-flop at the fourth. When it rises, they
leave reset after the same two and four edges. In ``test_mode`` the resets
follow their ports directly.

No port accepts a transfer while the logic behind it is in reset. Inputs that
arrive then are dropped, as the sections below state for each port.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Reset
     - Minimum low
     - What it resets
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - The whole core domain: top and slice registers to their reset values,
       windows, rings, schedules, slot flags, loop flags and queue, counters,
       ``CYCLE`` and ``TIME``, the ``mbist_start`` register, the memory BIST
       controllers and sequencer, and the core side of the register port.
       SRAM contents (map, loop state) are kept.
   * - ``rst_reg_n``
     - 8 ``clk_reg`` cycles
     - The register side of the register port only. Core state, registers,
       counters and traffic are not touched.

Core reset alone
~~~~~~~~~~~~~~~~

Count as edge 1 the first rising edge of ``clk_core`` at which ``rst_core_n``
is sampled high. The core logic of the top and of every slice leaves reset
after edge 4. The top is ready four cycles later: from edge 8 on, ``STATUS``
bit 0 is 1, the egress may grant and the register port's core side takes
accesses.

Each path drops every word until it is ready. It then waits for a cycle with
``tvalid`` low or a word with ``tlast``, and takes words from the next cycle
on. The first word that it takes is a label. Words dropped this way are not
counted. If you keep ``tvalid`` low up to edge 8, the first word that you send
after it is taken.

``eg_tvalid``, ``fw_valid``, ``mbist_done`` and ``mbist_pass`` are low from the
fourth edge after ``rst_core_n`` falls until traffic or memory BIST sets them
again. A core reset during memory BIST ends the run, and the SRAM contents
are then undefined.

The register port's register side takes ``rst_core_n`` through a two-flop
synchronizer of its own. Count as edge 1 the first rising edge of ``clk_reg``
after ``rst_core_n`` falls. For the register port the core reset starts at
edge 2. An access that has not been acknowledged by then waits. It is
performed when the core is ready, and then acknowledged. A write cut this way
may take effect twice. A read returns the value after the reset. From edge 3
until the core is ready, ``reg_ack`` never rises. An access acknowledged at
edge 1 or 2 was performed before ``rst_core_n`` fell, so the reset undoes a
write as it undoes any earlier one, and a read has returned the value from
before the reset. When the fall meets a ``clk_reg`` edge, each of these edges
can come one later. An acknowledge that was already high when the core reset
started stays high until you drop ``reg_req``, as usual. If you still hold ``reg_req`` when the
core is ready again, that access may be performed once more without a second
acknowledge.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

From the fourth ``clk_reg`` edge after ``rst_reg_n`` falls until four edges
after it rises, ``reg_ack`` is low, ``reg_rdata`` is 0 and ``reg_req`` is
ignored. The register side's copy of the core's busy level starts at 1 after
this reset, so the register side then also waits until it has seen the core
idle. An access
in flight in the core is completed there, but no acknowledge is raised for it.
A new request is therefore never paired with an old acknowledge. A request
that you raise right after ``rst_reg_n`` rises and hold is taken once the
register side has seen the core idle.

Both resets
~~~~~~~~~~~

Both resets together put the whole block in its reset state. They may be
released in any order. A register request raised before both have ended waits
and is then performed.

Outputs at idle and after reset
-------------------------------

Every output has a defined value in every cycle, whether or not it carries a
transfer. An output that is not carrying a transfer holds its last value, and
a reset sets it to 0. The table gives each output's value while it is idle
and after each reset. A core reset acts from the fourth ``clk_core`` edge
after ``rst_core_n`` falls, and a register reset from the fourth ``clk_reg``
edge after ``rst_reg_n`` falls. Each reset leaves the other domain's outputs
as they are.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Output
     - While idle
     - After reset
   * - ``eg_tvalid``
     - Low while no word is offered
     - 0 after a core reset
   * - ``eg_tdata``, ``eg_tdest``, ``eg_tlast``
     - While ``eg_tvalid`` is low, the values of the last word offered.
       ``eg_tlast`` therefore stays 1 after a packet until the next word
     - 0 after a core reset, until the first word
   * - ``fw_valid``
     - Low, high for one cycle per update
     - 0 after a core reset
   * - ``fw_circuit``, ``fw_word``
     - While ``fw_valid`` is low, the values of the last update
     - 0 after a core reset, until the first update
   * - ``reg_ack``
     - Low, and high only in answer to a request that you hold, until you
       drop it
     - 0 after a register reset and for four ``clk_reg`` edges after it
       ends
   * - ``reg_rdata``
     - 0 while ``reg_ack`` is low and with the acknowledge of a write. With
       the acknowledge of a read, the read value, steady until ``reg_ack``
       falls
     - 0 after a register reset
   * - ``mbist_done``
     - Low from an accepted start until the run ends, then high until the
       next accepted start
     - 0 after a core reset
   * - ``mbist_pass``
     - Low while ``mbist_done`` is low. With ``mbist_done`` high, the
       result of the run, steady until the next accepted start
     - 0 after a core reset
   * - ``scan_out``
     - In functional and memory BIST mode, 0 in the RTL. In the netlist,
       where the chains are stitched, each bit is the last flip-flop of its
       chain and has no meaning outside shift. Ignore it there
     - As while idle

The testbench checks every row in every cycle of every run, except
``scan_out``: sign-off runs the same testbench on the stitched netlist,
where ``scan_out`` has no fixed value outside shift.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Map cycle wanted by several requests
     - The order is a register access that has waited four cycles, then path
       A's lookup, then path B's, then any other register access.
   * - Lookups of both paths in one cycle
     - Path A's lookup goes first. Path B's waits one cycle, and path B runs
       one cycle later until its next cycle without a word.
   * - Lookup and a register access that has waited four cycles
     - Path A's lookup of that cycle is displaced. A new path B lookup waits
       one cycle, and a path B lookup that had already waited is displaced.
       A displaced packet is dropped and counted in ``A_DISPLACED`` or
       ``B_DISPLACED``. Legal 18-word packets make at most two lookups in
       any four cycles and are never displaced.
   * - Path B lookup that has waited a cycle and then meets path A's lookup
     - Path A goes first. Path B's packet is displaced, dropped and counted in
       ``B_DISPLACED``. Only packets shorter than 18 words can cause it.
   * - Lookup and register write of the same map entry
     - The one that takes the map cycle first is seen by the other. A label
       that arrives after a map write has been acknowledged uses the new
       entry.
   * - Loop event and register access to the loop state
     - An access to another tag is served in steps 3 to 5 of the event. An
       access to the event's own tag waits until the event ends, and the
       loop's next event then starts a cycle later. The loop never sees a
       tag's words half updated, and a write is used by every event that the
       loop starts after its acknowledge.
   * - ``LOOP_GAIN`` write and a loop event in flight
     - The event uses the value that stands in its step 6, all four fields
       together. A write that takes effect in step 7 or 8, or after, is
       used from the next event. Every event that the loop starts after the
       write's acknowledge uses the new value.
   * - Events of several slices in one cycle
     - Each waits in its own capture register, and they enter the queue one
       per cycle in round-robin order. The order among slices is free. No
       event is lost here, whatever the packet lengths. Each path's control
       words reach the slices at least two cycles apart, so a slice's
       capture register has always moved on when the slice raises its next
       event. The reference model follows the capture registers cycle by
       cycle and stops with an error where a run breaks this.
   * - Path A and B control words at one slice in one cycle
     - A is compared first, B one cycle later with A's result visible.
   * - Twins in consecutive cycles
     - The second sees the window as the first left it.
   * - Twins of one number in one cycle
     - As above, A first. A is kept and B becomes its standby.
   * - Good ends of both copies of one number in one cycle
     - Path A's copy is kept, as in `Compare`_.
   * - Compare of a standby and the good end of the other path's copy in one
       cycle
     - The standby is kept and discarded at once, as in `Compare`_.
   * - Register write to a circuit's ``CIRCUIT_CONFIG`` or ``CIRCUIT_TIMING``
       while it carries traffic
     - The new values are used from the first compare, release and loss
       decision after the write takes effect. Descriptors already in the
       ring keep their due times.
   * - Clearing a circuit's enable bit
     - As in `Disable and enable`_. Descriptors in the ring still play.
   * - Setting a circuit's enable bit
     - The first copy kept afterwards starts it, with ``ev_anchor``. Writing
       1 to an enabled circuit changes nothing but the target delay.
   * - Counter write and increment in one cycle
     - The write wins. The counter reads 0 afterwards, and the increment of
       that cycle is lost.
   * - Counter read and increment in one cycle
     - The read returns the value before the increment.
   * - Memory BIST and traffic
     - Traffic is held as in `Memory BIST`_. BIST never meets a functional
       access in an SRAM.
   * - Memory BIST and register accesses
     - Map and loop-state words read 0 and ignore writes. Other registers
       work as usual.
   * - Register write to ``CONTROL`` and a packet's label in one cycle
     - The label sees the old value.
