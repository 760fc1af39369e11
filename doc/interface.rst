ESTEEM-CEM Interface
====================

ESTEEM-CEM takes the two packet copies of each of 64 E1/T1 circuits on path A
and path B, keeps the first good copy of every sequence number, fills a number
lost on both paths with AIS and plays each circuit out at a programmed delay to
the TDM framer. A clock-recovery loop turns the merged arrival times into one
frequency word per circuit. This page gives everything that you can see at the
block's ports and registers. A testbench or a reference model needs nothing
else.

Every number here is given once. The design and its derivations are in
*ESTEEM-CEM Specification*.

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
back-pressure. Words with ``tvalid`` low are ignored. ``tdata`` and ``tlast``
are only read while ``tvalid`` is high. Gaps of any length may stand between the
words of a packet.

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

The first word taken after a packet's ``tlast``, or after the core reset ends,
is a label. A packet with ``tlast`` on an earlier word is short. A packet
whose word 17 comes without ``tlast`` is long. The ingress treats word 17 as
that packet's end, and drops every later word up to and including the one with
``tlast``. Short and long packets are both length errors and reach their
slice marked bad, so a bad copy never plays.

The ingress stamps each control word with the value that the ``CYCLE``
register holds in the cycle the control word stands in the ingress register.
This stamp is the packet's arrival time *A* used below.

Each packet ends in exactly one of these outcomes, decided in this order. The
counters are in `Top registers`_.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Outcome
     - Counted in
   * - Path disabled in ``CONTROL``, or memory BIST holds the block, when
       the label arrives
     - Dropped
     - ``A_HELD`` / ``B_HELD``
   * - Packet of one word (``tlast`` on the label)
     - Dropped
     - ``A_LENGTH_ERRORS`` / ``B_LENGTH_ERRORS``
   * - Lookup displaced by a register access (see `Where requests meet`_)
     - Dropped
     - ``A_DISPLACED`` / ``B_DISPLACED``
   * - No valid map entry matches the label
     - Dropped
     - ``A_UNMAPPED`` / ``B_UNMAPPED``
   * - Otherwise
     - Dispatched to the slice named by the entry's tag
     - ``A_PACKETS`` / ``B_PACKETS``, and also the length-error counter
       when the length is wrong

The decision for a packet is taken at its label. Clearing a path's enable bit
therefore lets a packet already being dispatched finish.

Egress
------

The egress is an AXI4-Stream master with the usual rules. Once ``eg_tvalid``
is high, ``eg_tdata``, ``eg_tdest`` and ``eg_tlast`` hold until a cycle in which
``eg_tready`` is also high. The only exception is the core reset, which drops
``eg_tvalid`` at the fourth ``clk_core`` edge after ``rst_core_n`` falls and may
cut a packet. The framer must then discard the
packet that it was receiving.

Every packet is 16 words, ``eg_tlast`` on the 16th. ``eg_tdest`` is the circuit
tag, slice number in bits 5 and 4 and circuit number in bits 3 to 0, and
stays the same for all 16 words. Packets never interleave. A payload carries
the 64 bytes of payload words 2 to 17 in their arrival order. An AIS packet is
16 words of ``0xFFFFFFFF``.

With ``eg_tready`` held high the egress sends a packet's 16 words in 16
consecutive cycles. If ``eg_tready`` stays low, due packets wait. None is
skipped, and they leave late when ``eg_tready`` returns. Slots held by waiting
packets can make later arrivals overflow.

Frequency-word bus
------------------

``fw_valid`` is high for one cycle for each update, with the circuit tag on
``fw_circuit`` and the circuit's new 32-bit word on ``fw_word``. The bus has no
back-pressure. While ``fw_valid`` is low, ``fw_circuit`` and ``fw_word`` hold
their last values. After reset all
three are 0.

An update is sent for each event that the loop uses to move a circuit's word
(see `Clock-recovery loop`_), and for each register write to a circuit's
frequency word (loop-state word 2). The framer's NCO should take the word as
it comes.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``.

1. You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
   steady.
2. The block raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high. For a write ``reg_rdata`` is 0.
3. You drop ``reg_req``. Keep ``reg_we``, ``reg_addr`` and ``reg_wdata``
   steady until you do.
4. The block drops ``reg_ack``. You may raise the next request in the cycle
   after you see ``reg_ack`` low.

``reg_rdata`` is 0 whenever ``reg_ack`` is low. Every access finishes within 64
``clk_reg`` cycles of ``reg_req`` rising, while both domains are out of reset.
Accesses take effect in the order they are acknowledged, and a write has taken
effect before its acknowledge rises.

Dropping ``reg_req`` before ``reg_ack`` is a protocol error. The block still
completes the access, which may take effect, but raises no acknowledge for it.
It starts the next request only after that access has finished.

Register map
------------

``reg_addr`` is a word address. Unlisted addresses, and unlisted bits of listed
registers, read 0 and ignore writes. Every counter is 32 bits wide, wraps, and
is cleared by a write of any value. RO registers ignore writes. RW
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
     - Reserved. Write 0. It is stored and read back, and the lookup ignores
       it.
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
     - Anchor time, the stamp of the anchor event
   * - 1
     - Anchor sequence number in bits 31 to 16, newest used sequence number
       in bits 15 to 0
   * - 2
     - Frequency word
   * - 3
     - Offset of the second path, signed cycles

The flags that go with each circuit (anchored, offset valid, reference path)
are flip-flops, reset by the core reset and by the end of memory BIST and
cleared when the loop is disabled. The T1 flag is ``T1_SELECT``.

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
       bit 3 memory BIST pass
   * - 0x203
     - ``MBIST_FAIL``
     - RO
     - 0
     - Bit 5n+k fails slice n SRAM k (k = 0 A0, 1 A1, 2 B0, 3 B1, 4 ring),
       bit 20 map SRAM, bit 21 loop SRAM
   * - 0x204
     - ``LOOP_GAIN``
     - RW
     - 0x00000808
     - Bits 4 to 0 gain shift G, bits 12 to 8 error limit L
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
     - Path A packets dispatched
   * - 0x211
     - ``B_PACKETS``
     - counter
     - 0
     - Path B packets dispatched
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
     - Path A packets of the wrong length
   * - 0x215
     - ``B_LENGTH_ERRORS``
     - counter
     - 0
     - Path B packets of the wrong length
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
     - Path A packets dropped while disabled or in memory BIST
   * - 0x219
     - ``B_HELD``
     - counter
     - 0
     - Path B packets dropped while disabled or in memory BIST
   * - 0x21A
     - ``EVENTS``
     - counter
     - 0
     - Merge events taken by the loop
   * - 0x21B
     - ``FW_UPDATES``
     - counter
     - 0
     - Updates sent on the frequency-word bus
   * - 0x21C
     - ``EVENT_DROPS``
     - counter
     - 0
     - Merge events dropped because the loop's queue was full

``CYCLE`` reads 0 in the first cycle after the core logic leaves reset. Each
slice's ``TIME`` counts the same cycles and equals ``CYCLE``. Only a rise of
``rst_core_n`` close to a clock edge can leave them one cycle apart.

Slice registers
~~~~~~~~~~~~~~~

The offsets below are from 0x300 + 64n for slice n. c is a circuit number from
0 to 15. The registers of circuits at or above the slice's ``CIRCUITS`` read 0
and ignore writes.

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
     - Copies dropped as twins
   * - 0x21
     - ``LATE``
     - counter
     - 0
     - Copies behind the release point
   * - 0x22
     - ``OVERFLOWS``
     - counter
     - 0
     - Copies dropped because their slot was busy
   * - 0x23
     - ``LOST``
     - counter
     - 0
     - Numbers released as AIS
   * - 0x24
     - ``RESTARTS``
     - counter
     - 0
     - Circuit restarts
   * - 0x25
     - ``PLAYED``
     - counter
     - 0
     - Packets sent to the egress, payloads and AIS
   * - 0x26
     - ``BAD_COPIES``
     - counter
     - 0
     - Taken copies that ended with the wrong length
   * - 0x27
     - ``OUT_OF_RANGE``
     - counter
     - 0
     - Copies eight or more ahead dropped without a restart
   * - 0x28
     - ``RESTART_DROPS``
     - counter
     - 0
     - Held numbers dropped by a restart
   * - 0x29
     - ``MBIST_STATUS``
     - RO
     - 0
     - Bit 0 done, bit 1 fail, bits 6 to 2 fail of A0, A1, B0, B1, ring
   * - 0x2A
     - ``TIME``
     - RO
     - 0
     - Slice cycle counter
   * - 0x2B
     - ``CIRCUIT_SELECT``
     - RW
     - 0
     - Bits 3 to 0 circuit shown in ``CIRCUIT_STATE``
   * - 0x2C
     - ``CIRCUIT_STATE``
     - RO
     - 0
     - Of the selected circuit: bits 15 to 0 release point, bit 16 started,
       bit 19 ring full, bits 23 to 20 ring occupancy modulo 16, bits 27 to 24
       window entries

For an E1 circuit with 64-byte payloads *P* is 31,250 cycles (250 us), for T1
41,451 cycles. Write ``CIRCUIT_TIMING[c]`` before you set the enable bit. A
period of 0 is not supported.

What the merger does
--------------------

This section states the rules that a reference model follows. Sequence
numbers are 16 bits and compared modulo 2^16. The distance from x to y is
(y - x) mod 2^16. Times are 32-bit ``CYCLE`` values, and "time t has been
reached" means (now - t) mod 2^32 < 2^31.

Circuit state
~~~~~~~~~~~~~

A circuit is *started* once it has kept its first copy after being enabled or
restarted. A started circuit has:

- a release point *r*, the next number to be released,
- a window of at most eight entries, one for each number from *r* to *r* + 7
  that has a copy,
- a reference path,
- a schedule *S*, the due time of its last released descriptor, and the next
  due time *N* = *S* + *P*,
- a ring of at most 16 released descriptors awaiting playout,
- for each path, eight slots (number mod 8), each free or busy.

A slot is busy from the cycle a copy is written to it until that copy is
discarded or its payload's last word has been played.

Compare
~~~~~~~

Each control word that reaches an enabled circuit is compared with the
circuit's window and release point in one cycle, in this order. Let *n* be its
number and *p* its path.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Condition
     - Outcome
     - Counted in
   * - Circuit not started
     - Handled as a number with no entry. If it is kept, the circuit starts
       with *r* = *n* and reference path *p*.
     -
   * - Distance from *r* to *n* is 32,768 or more (late), restart not
       allowed or fewer than eight late numbers in a row
     - Dropped
     - ``LATE``
   * - Distance from *r* to *n* is 8 to 32,767 (ahead), restart not allowed
     - Dropped
     - ``OUT_OF_RANGE``
   * - Late as the eighth or later late number in a row, or ahead, with
       restart allowed
     - Restart at *n* (see `Restart`_), then handled as a number with no
       entry
     - ``RESTARTS``
   * - No entry for *n*, slot (*p*, *n* mod 8) busy
     - Dropped
     - ``OVERFLOWS``
   * - No entry for *n*
     - Kept as first copy, written to slot (*p*, *n* mod 8)
     - (event)
   * - Entry holds a copy that ended good
     - Dropped
     - ``TWINS``
   * - Entry holds a copy still streaming on the other path and nothing on
       *p*, slot free
     - Kept as standby in slot (*p*, *n* mod 8)
     -
   * - Entry holds only copies that ended bad, slot free
     - Kept as replacement in slot (*p*, *n* mod 8)
     -
   * - Entry holds a copy still streaming and a copy on *p*
     - Dropped
     - ``TWINS``
   * - Standby or replacement whose slot is busy
     - Dropped
     - ``OVERFLOWS``

"Late numbers in a row" counts the circuit's late control words since its last
kept copy. A kept copy or a restart sets the count to 0. Restart is allowed
only when at least eight numbers in a row have been declared lost since the
circuit's last kept copy.

Note that in steady operation with both paths working, the slower path's copy
of a number usually arrives after the faster copy has been released, so it is
late and counts in ``LATE``, not ``TWINS``. It is a standby only if it arrives
while the first copy is still streaming.

When the control words of path A and path B reach one slice in the same cycle,
A is compared first and B one cycle later against the updated window. Any
control word sees the window as left by the one compared in the cycle before.

A copy *ends good* when its last word comes with ``bad`` low after exactly 16
payload words, and *ends bad* otherwise. A copy that ends bad frees its slot
and counts in ``BAD_COPIES``. When one copy of a number ends good while
another still streams, the other is discarded at once, its slot is freed and it
counts in ``TWINS``. A number keeps the copy that ended good first.

Release and due time
~~~~~~~~~~~~~~~~~~~~

Numbers are released in order, one at a time, each as a descriptor written to
the circuit's ring with a due time. Number *r* is released, and *r* advances by
one, as soon as one of the following holds.

- A copy of *r* has ended good. It is released as a payload.
- Time *N* has been reached, and *r* has no copy still streaming and no copy
  that ended good. It is declared lost and released as AIS.

A release can make the next number releasable in the following cycles, so a
gap filled late releases its held successors one after another.

The due time of a released descriptor is chosen by this table. *A* is the
arrival time of the number's first copy, whichever copy is finally played.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Descriptor
     - Due time
   * - First release after the circuit was enabled or restarted
     - *A* + *T*
   * - Payload released at the end of its good copy, first copy on the
       reference path
     - *A* + *T*, held within *N* - *W* to *N* + *W*
   * - Payload whose first copy came on the other path
     - *N*
   * - Payload whose good copy ended before its turn (held)
     - *N*
   * - AIS
     - *N*

The schedule *S* then becomes that due time. A constant delay difference
between the paths therefore never moves the schedule, and an outage on both
paths gives one AIS every *P* cycles.

If eight released numbers in a row have no first copy on the reference path,
the other path becomes the reference from the next release. The schedule goes
on from where it is.

When the ring of a circuit holds 16 descriptors, release waits until playout
frees one.

Restart
~~~~~~~

A restart at number *n*:

- drops every number held in the window, frees their slots and counts each in
  ``RESTART_DROPS``, including copies still streaming,
- keeps the descriptors already in the ring,
- sets *r* to *n*, after which *n* is handled as a number with no entry and,
  when kept, its path becomes the reference path,
- clears the late-in-a-row and lost-in-a-row counts,
- makes *n*'s release the first release after a restart.

Playout order
~~~~~~~~~~~~~

A descriptor is due once its due time has been reached. Each slice plays the
ring head with the earliest due time among the due heads, the lowest circuit
number on a tie. A circuit's descriptors therefore leave in sequence order. A
payload is 16 words from its slot, whose slot is freed after the 16th word. AIS
is 16 words of ``0xFFFFFFFF``. Each packet sent counts in ``PLAYED``.

With ``eg_tready`` high, a packet's first word appears on ``eg_tdata`` no earlier
than the cycle after its due time. When no other packet is due in any slice,
it appears within 100 cycles of its due time. Other due packets add at most 30
cycles each.

Events and ``ev_anchor``
~~~~~~~~~~~~~~~~~~~~~~~~

A kept first copy sends one merge event to the loop with its path, circuit,
number and arrival time. Standby and replacement copies, twins, late copies,
out-of-range copies and overflows send none. The event is sent at the compare,
so it may come from a copy that later ends bad.

``ev_anchor`` is 1 on a circuit's first event after it was enabled, after a
restart, and after eight numbers in a row were declared lost.

Clock-recovery loop
~~~~~~~~~~~~~~~~~~~

While ``CONTROL`` bit 2 is 1, the top takes the events of all slices into a
queue of eight, in arrival order, with their stamps. An event that finds the
queue full is dropped and counted in ``EVENT_DROPS``. If it carried
``ev_anchor``, the circuit's anchored flag is cleared, so that the next event
of that circuit taken from the queue becomes its anchor. While bit 2 is 0,
events are not queued or counted. Clearing bit 2 empties the queue and clears
every circuit's anchored flag.

The loop takes one event in at most nine cycles and counts it in ``EVENTS``.
For an event of tag t on path p with number s and stamp A, with P_loop from
``E1_PERIOD`` or ``T1_PERIOD`` as ``T1_SELECT`` says:

1. If ``ev_anchor`` is 1 or t is not anchored, the loop sets anchor time to A,
   anchor number and newest number to s, the offset to 0 and not valid, the
   reference path to p, and marks t anchored. The word stays.
2. Otherwise, if the distance from the newest number to s is 0 or 32,768 or
   more, the event is ignored.
3. Otherwise D = distance from the anchor number to s, and
   E = A - (anchor time + D x P_loop), in 32-bit arithmetic.
4. If p is not the reference path and D is 32,768 or more, the event becomes
   a new anchor as in step 1.
5. Otherwise, if p is not the reference path and the offset is not valid, the
   offset becomes E and valid, the newest number becomes s, and the word
   stays.
6. Otherwise, if p is not the reference path, E becomes E - offset. E is
   limited to the range -2^L to 2^L (no limit when L is 31), shifted right
   arithmetically by G and added to the word. The newest number becomes s and
   the new word is sent on the frequency-word bus. If D is 32,768 or more, the
   anchor then moves to s and to time anchor time + D x P_loop, so the
   reference phase does not move and D stays below 2^16.

A word therefore moves by no more than 2^(L-G) per event, or 1 when L is
below G. A lost or reordered packet, whose event is older than the newest,
does not move it.

Counters at a glance
~~~~~~~~~~~~~~~~~~~~

At its compare, every control word that reaches an enabled, started circuit
either counts in exactly one of ``LATE``, ``OUT_OF_RANGE``, ``OVERFLOWS`` and
``TWINS``, or is kept as a first copy, standby or replacement. A kept copy may
count once more later, in ``BAD_COPIES`` when it ends bad, in ``TWINS`` when it
is discarded because another copy ended good, or in ``RESTART_DROPS``. A packet dispatched to a disabled circuit,
or to a circuit number at or above the slice's ``CIRCUITS``, is dropped and not
counted by the slice.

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
have gaps. The top sends nothing until every slice is out of reset, and nothing
while ``bist_hold`` is high.

Register bus
~~~~~~~~~~~~

``rb_req`` is a one-cycle pulse with ``rb_we``, ``rb_addr`` and ``rb_wdata``.
The slice answers with a one-cycle ``rb_ack`` pulse within 8 cycles of its
input register taking the request, with ``rb_rdata`` for a read and 0 for a
write. The top sends a slice at most one request at a time. ``rb_rdata`` is 0
while ``rb_ack`` is low.

Event bus
~~~~~~~~~

``ev_valid`` is high for one cycle per kept first copy, with ``ev_path``,
``ev_anchor``, ``ev_circuit`` and ``ev_seq``. A slice raises at most one event
per cycle. The top accepts an event in every cycle.

Playout grant
~~~~~~~~~~~~~

The egress visits the slices in turn, 0 to 3, and grants one at a time with a
one-cycle ``po_ready`` pulse. It grants only when it has room for 16 words. A
granted slice with a due descriptor answers with exactly 16 words, ``po_valid``
high in 16 consecutive cycles and ``po_last`` on the 16th, ``po_circuit`` on
every word, starting within 6 cycles of its input register taking the grant. A
slice with nothing due sends nothing. The egress moves to the next slice after
it has taken a packet's last word, or after 12 cycles without a first word,
counted from its grant register.

Slice memory BIST
~~~~~~~~~~~~~~~~~

``bist_hold`` is a level from the top's sequencer. While it is high the slice
drops any dispatch word, finishes a packet in progress on ``po_*`` and then
sends no more, raises no events, and keeps its functional SRAM enables low.
``bist_start`` is a one-cycle pulse, given only while ``bist_hold`` is high. It
starts the slice's controller and clears ``bist_done`` and ``bist_fail``.
``bist_done`` rises when the run ends, with ``bist_fail`` valid, and both hold
until the next ``bist_start``. When ``bist_hold`` falls, the slice clears its
windows, release points, started flags, rings, slot flags and schedules, keeps
its configuration registers and counters, and resumes.

Memory BIST
-----------

A rising level on ``mbist_start`` starts memory BIST of all 22 SRAMs. The
block first holds the ingress, the slices and the loop. Arriving packets are
then dropped and counted in ``A_HELD`` and ``B_HELD``, and a packet being
dispatched is cut and discarded by its slice. The egress finishes a packet in
progress and drains what it holds while ``eg_tready`` allows. No frequency
words are sent. After about 21,000 cycles ``mbist_done`` rises together with
``mbist_pass``, and both hold until the next accepted start. ``STATUS`` shows the
same, and ``MBIST_FAIL`` names each failing SRAM once ``mbist_done`` is high.
The run takes no more than 30,000 cycles from the start edge to
``mbist_done``.

Memory BIST is destructive. When it ends, the slices clear their state as
described above, the loop clears every circuit's flags and its queue, and
``CONTROL`` is cleared, so that no packet is looked up in a map that now holds
test patterns. You write the map and the loop-state words again and then set
``CONTROL``. The slices' configuration registers and all counters are kept.

A rising ``mbist_start`` is ignored while memory BIST runs and while the core
is in reset. A level that is already high when the core reset ends is not a
start. Bring it low and raise it again.

During memory BIST, register reads of the map and loop-state words return 0
and writes to them are ignored, both acknowledged as usual. All other registers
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
       ``CYCLE`` and ``TIME``, the memory BIST controllers and sequencer, and
       the core side of the register port. SRAM contents (map, loop state)
       are kept.
   * - ``rst_reg_n``
     - 8 ``clk_reg`` cycles
     - The register side of the register port only. Core state, registers,
       counters and traffic are not touched.

Core reset alone
~~~~~~~~~~~~~~~~

Count as edge 1 the first rising edge of ``clk_core`` at which ``rst_core_n``
is sampled high. The core logic of the top and of every slice leaves reset
after edge 4. The ingress drops every word sampled at edges 1 to 7 without
counting it, and takes words from edge 8 on. The first word that it takes is a
label. ``eg_tvalid``, ``fw_valid``, ``mbist_done`` and ``mbist_pass`` are low
from the fourth edge after ``rst_core_n`` falls until traffic or memory BIST
sets them again.
``STATUS`` bit 0 is 1 once the ingress takes words.

An access on the register port that has not been acknowledged when the core
reset starts waits. It is performed when the core leaves reset, and then
acknowledged. A write cut this way may take effect twice. A read returns the
value after the reset. While the core is in reset, ``reg_ack`` is never raised.
An acknowledge that was already high when the core reset started stays high
until you drop ``reg_req``, as usual.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

While ``rst_reg_n`` is low and for four ``clk_reg`` edges after it rises,
``reg_ack`` is low, ``reg_rdata`` is 0 and ``reg_req`` is ignored. An access in
flight in the core is completed there, but no acknowledge is raised for it. The
register side starts a new request only after the core has finished any access
in flight, so a new request is never paired with an old acknowledge. A request
that you raise right after ``rst_reg_n`` rises and hold is taken once the
register side leaves reset and the core is idle.

Both resets
~~~~~~~~~~~

Both resets together put the whole block in its reset state. They may be
released in any order. A register request raised before both have ended waits
and is then performed.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Lookups of both paths in one cycle
     - Path A's lookup goes first and path B's one cycle later.
   * - Lookup and register access to the map
     - Lookups go first. A register access that has waited four cycles
       takes the next map cycle, and a lookup that it displaces drops its
       packet (``A_DISPLACED``, ``B_DISPLACED``). Legal 18-word packets make
       at most two lookups in any four cycles and are never displaced. A
       label that arrives after a map write has been acknowledged uses the
       new entry. One that arrives before its request may use either.
   * - Loop access and register access to the loop state
     - A register access is served between two events. The loop never sees
       a circuit's words half updated. A write is used by every event that
       the loop starts after its acknowledge.
   * - Events of several slices in one cycle
     - They enter the queue one per cycle, lowest slice first. None is lost
       at the arbiter.
   * - Path A and B control words at one slice in one cycle
     - A is compared first, B one cycle later with A's result visible.
   * - Twins in consecutive cycles
     - The second sees the window as the first left it.
   * - Twins of one number in one cycle
     - As above, A first. A is kept and B becomes its standby.
   * - Register write to a circuit's ``CIRCUIT_CONFIG`` or ``CIRCUIT_TIMING``
       while it carries traffic
     - The new values are used from the first compare, release and loss
       decision after the write reaches the slice. Descriptors already in the
       ring keep their due times.
   * - Clearing a circuit's enable bit
     - The circuit stops at once. Its window, ring and slots are emptied
       without playing, except a packet already on ``po_*``, and it is no
       longer started. Later packets for it are dropped without a count.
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
