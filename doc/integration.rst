ESTEEM-CEM Integration Notes
============================

ESTEEM-CEM is the chip's only circuit-emulation merger. It takes both packet
copies of 44 E1/T1 circuits, 11 in each slice, from the uplink packet block on
its north edge,
gives the merged payload and one frequency word per circuit to the TDM framer
on its south edge, and is controlled through a register port on its west edge.
It is a strip of 5,320.32 um by 1,300.32 um with four hardened slices and a top
level. These notes tell you what you receive and how to connect, test and
bring up the block. The ports and registers are specified in
*ESTEEM-CEM Interface*, and the design in *ESTEEM-CEM Specification*.

The strip's outline is that of release 2.0. Each slice is 55.68 um wider
than in release 1.1 (1,178.40 um), so the strip is 222.72 um wider than
release 1.1's 5,097.60 um. The ports, their edges and their order along
each edge, the clocks, the modes, the registers and the kinds of hand-off
views are those of release 1.1. Release 2.1 repairs the register port and
the slices' merger and is laid out anew, so the pin placer chose the pins'
places again: they keep their edges and release 1.1's order, and stand up
to 81.6 um (3.4 um for half of them) from their places in release 2.0. Take
the pin places from ``lef/cem_top_pins.txt`` of the hand-off, not from an
earlier release's.

Hand-off views
--------------

``make -j2 handoff`` builds every view into ``build/handoff/`` from the
routed databases that ``make top`` leaves (``build/cem_slice/final.*``,
``build/cem_top/final.*``, the slice views in ``build/cem_slice/views``) and
the constraints in ``constraints/``. It hashes those files into keys and never
starts a level's flow. To hand off another build, set ``HANDOFF_SLICE_LAYOUT``
and ``HANDOFF_TOP_LAYOUT`` to its layout folders. None of the views is kept in
the repository. ``build/handoff/MANIFEST.sha256`` lists every file, and
``build/handoff/seconds.txt`` the time of each step. A clean run on the routed
layouts of the run of commit 84b7278 took 63 s with two jobs, since
that run had already timed the flat strip (*Flat timing at hand-off* in
``runs/`` records an earlier run's results); a run from nothing took 5 min
40 s on the layouts of commit ac13f6c. Since commit 5e23982 the Liberty
sessions read both levels' netlists and take 14 s to 31 s each, where they
took 3 s to 4 s.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File
     - How it is built
   * - GDS
     - ``gds/cem_top.gds``
     - The top's stream, which already holds the slice's stream, the kit's
       cells and the SRAMs, copied. A KLayout check finds one top cell, every
       placed instance of both levels' DEF in its cell, and no empty cell
       but the 16 bit-cell kit cells that the kit's own SRAM layouts leave
       empty (``gds/cem_top_check.txt``).
   * - LEF
     - ``lef/cem_top.lef``
     - The router's abstract of the routed top, with obstructions cleared
       within 0.21 um of each signal pin as in the slice's abstract, and the
       supply pins cut down to their TopMetal2 straps. The cell rows' Metal1
       rail ends at the outline become obstructions. ``lef/cem_top_pins.txt``
       gives the outline, every pin with its edge, layer and place, and the
       obstructions by layer.
   * - Liberty
     - ``lib/cem_top_MODE_CORNER.lib``, func, mbist and shift, slow
       (1.08 V, 125 C) and fast (1.32 V, -40 C)
     - The router's timing model of the routed strip, one mode and corner a
       session, read flat from the netlists and SPEF below: each slice
       instance holds the slice's own netlist and parasitics. The mode's
       constraints are read with their ``set_driving_cell`` line skipped, so
       that no arc counts a driver. The reset ports' arcs come from a second
       model with ideal clocks (see `Liberty against flat timing`_).
   * - Netlist
     - ``netlist/cem_top.v``, ``netlist/cem_slice.v``
     - Written from each level's routed DEF by OpenROAD, scan chains
       stitched, without fill cells. Antenna diodes stay, because the SPEF
       counts them as loads.
   * - Netlist for LVS
     - ``netlist/cem_top_lvs.v``, ``netlist/cem_slice_lvs.v``
     - The same with every cell and its supply pins
   * - SPEF
     - ``spef/LEVEL_slow.spef``, ``spef/LEVEL_fast.spef``
     - See `Parasitics`_
   * - SDC
     - ``sdc/cem_top_MODE_CORNER.sdc``, func, mbist and shift at slow and fast
     - See `Constraints`_
   * - Slice budgets
     - ``budgets/cem_slice_budgets.csv``
     - The slice's constraints of each mode as the timer holds them after
       reading them, written out and tabulated, one row a port and mode:
       clock, delay budget (``-max`` and ``-min``), what it counts from, any
       ``set_max_delay`` bound and its other end, whether hold is checked,
       and a constant held by case analysis. A port with none of these fails
       the step.
   * - Flat timing
     - ``timing/MODE_CORNER/``, ``timing/flat_timing.txt``
     - The reports of ``make flat-timing`` across both levels, copied, and a
       short excerpt (``timing/excerpt.rst``, committed as
       *Flat timing at hand-off* in ``runs/``)
   * - Scan and MBIST map
     - ``scan/cem_top_scan_map.json``
     - Traced from the routed netlists, see `Scan`_

Parasitics
~~~~~~~~~~

The kit's OpenRCX rules (``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``,
the same file as the flow platform's ``rcx_patterns.rules``) hold one
extraction corner, near the nominal wire. The kit also has minimum, nominal
and maximum rules in OpenRCX form (``ihp-sg13g2.{min,nom,max}.magic.rules``),
which differ in wire resistance by about 18% each way and in capacitance by
under 0.1%. The sign-off command extracts once with the first file, with the
technology LEF's cut resistances, and scales every capacitance by 1.12 at its
slow corner (maximum RC) and by 0.88 at its fast corner (minimum RC), with the
resistance unchanged. The hand-off SPEF follow sign-off: one extraction of
each level's routed DEF, whose values equal sign-off's extraction of the same
layout at both levels, and each capacitance scaled by 1.12 (slow) or 0.88
(fast). The slow and fast files differ from the kit's maximum and minimum
rules, which would change the resistance instead.

Constraints
~~~~~~~~~~~

The project's constraints give each port's budget from the mean clock arrival
at the strip's registers, through a reference pin and a helper of the
sign-off command. The hand-off SDC is what the timer holds after reading them
on the routed strip at one corner, written out, with every port delay moved to
the clock edge at the strip's clock port: by the clock arrival at the
reference register (the register nearest the mean), late for ``-max`` and
early for ``-min``, added for an input and taken off for an output. Clocks,
uncertainties, derates, case analysis, bounds, loads and the driving cell
stand as numbers and names, and nothing is sourced. The top timed by the
slices' views with these files gives the same port slacks as with the
project's constraints. That was checked at func and slow on the first
hand-off, from the layouts of commit aa04ee8's flow: worst input hold
0.383 ns, output setup 1.211 ns and output hold 0.491 ns with both. The table
gives that hand-off's reference arrivals. Each hand-off's SDC holds those of
its own layout. Timed flat, with the slices' netlists, the project's
constraints take the mean over the slices' registers too, and the port
slacks then differ from the hand-off SDC's by up to about 0.1 ns
(``a_tdata[0]`` setup at func and slow, +3.407 ns against +3.302 ns). The
Liberty check in the next section reads the hand-off SDC on both sides.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - Reference arrival, ``clk_core``, early/late
     - Reference arrival, ``clk_reg``, early/late
     - ``a_*`` input, ``-min``/``-max``
   * - slow
     - 1.645 / 1.818 ns
     - 0.398 / 0.439 ns
     - 1.645 / 5.018 ns
   * - fast
     - 0.680 / 0.751 ns
     - 0.170 / 0.188 ns
     - 0.680 / 3.951 ns

The func and mbist files are equal but for their names, as the project's
constraints of the two modes are.

Liberty against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -j4 liberty-check`` tells you how far the Liberty view can be
trusted. It reads each view with the hand-off SDC of its mode and corner in a
timing session of its own, and times the flat strip (the routed top with the
slices' netlists and parasitics, as ``make flat-timing`` reads it) with the
same SDC. It then compares the setup and hold slack at every port: the paths
from each input to its first registers, from the registers to each output,
and from port to port, of which the strip has none. The check fails where
the view's slack is more than 20 ps above the flat strip's, and where a
session, a report, a port group or a timed check is missing on either side.
The 20 ps stay under half of the specification's hold uncertainty of 50 ps.
``make liberty-check-fault`` shows the check fail on a copy of the view
whose ``eg_tlast`` clock-to-output arc is 0.1 ns shorter. The same command
also holds the slice's own timing views, which the top's layout and
sign-off read, to the routed slice (*ESTEEM-CEM Specification*, section
*Slice timing views*), and fails where they miss. ``make
liberty-check-strip`` runs the strip's part alone.

In func and mbist the constraints bound both reset ports by one core period
with the clock latency ignored. A model counts the strip's clock latency
into every check arc from an input, and such a bound can't take it out again,
so the reset ports' arcs come from a second model whose clocks reach every
register at once. Time the reset ports only under that bound, as the
hand-off SDC does. In shift the reset ports are timed as scan data, and their
arcs are ordinary.

The largest differences of the run of commit 5e23982 (``make -j4
liberty-check`` on the routed layouts whose flat timing is that of the run
of commit 84b7278), view minus flat in ps, are below. A positive figure
means that the view is optimistic. The func and mbist modes gave equal
figures.

.. list-table::
   :header-rows: 1
   :widths: 14 10 19 19 19 19

   * - Mode
     - Corner
     - Setup, view optimistic
     - Setup, view pessimistic
     - Hold, view optimistic
     - Hold, view pessimistic
   * - func, mbist
     - slow
     - +10 (``scan_in``)
     - -17 (``rst_core_n``)
     - +8 (``eg_tdest``)
     - -13 (``reg_wdata``)
   * - func, mbist
     - fast
     - +6 (``a_tdata``)
     - -8 (``scan_out``)
     - +6 (``eg_tdest``)
     - -7 (``a_tdata``)
   * - shift
     - slow
     - +10 (``scan_in``)
     - -12 (``mbist_pass``)
     - +8 (``eg_tdest``)
     - -13 (``reg_wdata``)
   * - shift
     - fast
     - +6 (``a_tdata``)
     - -8 (``scan_out``)
     - +6 (``eg_tdest``)
     - -7 (``a_tdata``)

On the layouts of release 1.1 (release run of commit 1c6f24c) the view was
at most 5 ps optimistic at any port (``reg_wdata[31]``, setup, mbist, slow)
and at most 14 ps pessimistic (``rst_core_n``, setup, func, slow).

Views built before commit 5e23982 stood the slices in by their own timing
views and had no shift mode. They were optimistic by 1.62 ns at the reset
ports in func and mbist at the slow corner, and by up to 42 ps at the scan
ports, as *Strip Liberty against flat timing* in ``runs/`` records.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Edge
     - Ports
     - Where
   * - north
     - ``a_*``, ``b_*``, ``clk_core``, ``rst_core_n`` (70 pins)
     - Metal2, x 2,558.88 um to 2,750.88 um
   * - south
     - ``eg_*``, ``fw_*`` (80 pins)
     - Metal2, x 2,332.32 um to 2,805.60 um
   * - west
     - ``clk_reg``, ``rst_reg_n``, ``reg_*``, ``mbist_*``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out`` (124 pins)
     - Metal3 and Metal5, y 1,225.14 um to 1,284.78 um

The east edge has no pin. These figures are read from the abstract by
``make handoff-lef``, which fails if a pin stands on another edge. They are
those of the hand-off of the release run of commit 2409017.

The block's budgets assume that each input is driven like an
``sg13g2_buf_4`` and each output drives 20 fF. The budgets below count from the
mean clock arrival at the strip's registers. The hand-off SDC gives the same
budgets from the clock edge at the strip's clock port, at each corner (see
`Constraints`_).

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Ports
     - Clock
     - External delay allowed
   * - ``a_*``, ``b_*``, ``eg_tready``
     - ``clk_core``
     - Input arrives within 3.2 ns
   * - ``eg_tdata``, ``eg_tdest``, ``eg_tvalid``, ``eg_tlast``
     - ``clk_core``
     - Output used within 3.2 ns before the next edge
   * - ``fw_*``
     - ``clk_core``
     - Output used within 3.6 ns before the next edge
   * - ``reg_*``
     - ``clk_reg``
     - 11 ns each way
   * - ``mbist_*``
     - ``clk_core``
     - 4.4 ns each way
   * - ``scan_*``, ``test_mode``
     - shift clocks
     - 20 ns each way

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Port
     - Provide
     - Notes
   * - ``clk_core``
     - 125 MHz, 25 MHz in scan shift
     - Also the memory BIST clock, at speed
   * - ``clk_reg``
     - 50 MHz, 25 MHz in scan shift
     - Asynchronous to ``clk_core``
   * - ``rst_core_n``
     - Active low, at least 16 ``clk_core`` cycles
     - Either edge may be asynchronous. The block synchronizes both.
   * - ``rst_reg_n``
     - Active low, at least 8 ``clk_reg`` cycles
     - Either edge may be asynchronous. The block synchronizes both.

Both clocks must run while either reset is low, because the block enters reset
through its synchronizers. The SRAM enables clear two edges after a reset port
falls and everything else two edges later. The resets are independent. You may
assert and release them in any order. A register reset alone never disturbs
traffic. A core reset alone keeps the map and loop-state contents, so you need
not write the map again, but all registers return to their reset values. It
cuts a packet on the egress, and the framer must discard that packet.

After ``rst_core_n`` rises the ingress is ready from the eighth ``clk_core``
edge on. Each path then waits for a cycle with ``tvalid`` low or a word with
``tlast`` before it takes words. Let the uplink block start sending after the
eighth edge, or accept that earlier packets are dropped. Hold ``mbist_start``
low through a core reset, because a level that is high when the reset ends
starts memory BIST.

Bringing up a circuit
---------------------

Run memory BIST first if you want it, because it clears ``CONTROL`` and
leaves the map and loop-state words undefined. Then:

1. Read ``ID`` (0xCE3A0001) and check that ``STATUS`` bit 0 is 1.
2. Write 0 to every one of the 256 map entries that no label of yours will
   use. The map has no reset, so after power-up and after memory BIST its
   entries hold any value, and an entry left with its valid bit set would
   dispatch a stray label to one of your circuits as soon as it is enabled.
3. Write ``LOOP_GAIN``, ``E1_PERIOD``, ``T1_PERIOD`` and the ``T1_SELECT``
   bits of your T1 circuits. Choose the step threshold in ``LOOP_GAIN`` from
   your network's delay variation (*ESTEEM-CEM Interface*, section
   *Clock-recovery loop*).
4. For each circuit, write its nominal frequency word to loop-state word 2.
   The write is also sent to the framer on the frequency-word bus. The first
   event of the circuit anchors the loop, so words 0, 1 and 3 need no value.
5. In the owning slice, write ``CIRCUIT_TIMING[c]`` (packet period, allowance)
   and then ``CIRCUIT_CONFIG[c]`` (target delay, enable bit 31).
6. Write one map entry for each label that carries the circuit, on each path:
   bit 31 set, the tag in bits 29 to 24 and label bits 31 to 8 in bits 23 to
   0, at the address given by label bits 7 to 0. Circuit numbers 11 to 15 of
   a slice do not exist, so map no label to their tags.
7. Write ``CONTROL`` to 0x7 to enable path A, path B and the loop.

The target delay must cover the delay difference between the paths and their
delay variation on both sides, because the schedule stays tied to the path
that started the circuit, which may be the slower one. It must also leave the
slot free before the same slot number comes round again, within eight packet
periods (2 ms for E1). *ESTEEM-CEM Interface*, section *Target delay*, gives
both rules: for E1 under +/-50 us of delay variation the paths may differ by
up to 662 us. A circuit is taken out by clearing its map entries or its
enable bit.

Memory BIST
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Port
     - Dir
     - Use
   * - ``mbist_start``
     - in
     - A rising level on ``clk_core`` starts the run. A level that is high
       when the core reset ends also starts one. Ignored while a run is
       going.
   * - ``mbist_done``
     - out
     - Rises at the end of the run and holds until the next start
   * - ``mbist_pass``
     - out
     - 1 when every SRAM passed, valid while ``mbist_done`` is high

Hold ``scan_en`` and ``test_mode`` low and run ``clk_core`` at 125 MHz. The run
tests all 22 SRAMs in two phases, the top's two SRAMs with slices 0 and 1 and
then slices 2 and 3, and drops any traffic that arrives meanwhile. The cycle
counts are those of *ESTEEM-CEM Interface*, section *Memory BIST*, which the
scan map copies.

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
     - 20,516 at the ports, also on the routed netlists
       (``make mbist-netlist-top``), against the limit of 30,000
   * - Time-out: a controller that has not ended
     - ``mbist_done`` with ``mbist_pass`` low at 24,576

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``STATUS`` bit
     - Meaning (register 0x202)
   * - 0
     - Slices ready
   * - 1
     - Memory BIST running
   * - 2
     - Memory BIST done
   * - 3
     - Memory BIST pass
   * - 4
     - Memory BIST timed out

The register ``MBIST_FAIL`` (0x203) names each failing SRAM: bit 5n+k fails
slice n's SRAM k (k = 0 A0, 1 A1, 2 B0, 3 B1, 4 ring), bit 20 the map SRAM and
bit 21 the loop SRAM. After a time-out only the controllers that ended have
valid bits.

Scan
----

There are 20 chains. ``scan_in[n]`` feeds chain n and ``scan_out[n]`` ends it.
``flow/handoff/scan_map.py`` traces them through the routed netlists of both
levels into ``scan/cem_top_scan_map.json``, which also holds the shift and
capture settings, the memory BIST protocol and the reset lengths. The script
fails on a cut or forked chain, a missing scan port, a chain that mixes clocks
or exceeds 1,250 flip-flops, a scan enable that does not come from
``scan_en``, and a scan flip-flop on no chain. No chain inverts. The lengths
and clocks below are those of the run of commit 84b7278, in which every chain
shifted on the routed netlists (``make scan-shift-top``).

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 12 30

   * - Chains
     - Owner
     - Clock
     - Length
     - Within the owner
   * - 0 to 3
     - slice 0 (``u_slice0``)
     - ``clk_core``
     - 972 each
     - slice chains 0 to 3
   * - 4 to 7
     - slice 1 (``u_slice1``)
     - ``clk_core``
     - 972 each
     - slice chains 0 to 3
   * - 8 to 11
     - slice 2 (``u_slice2``)
     - ``clk_core``
     - 972 each
     - slice chains 0 to 3
   * - 12 to 15
     - slice 3 (``u_slice3``)
     - ``clk_core``
     - 972 each
     - slice chains 0 to 3
   * - 16 to 18
     - top
     - ``clk_core``
     - 1,162, 1,162 and 1,163
     -
   * - 19
     - top
     - ``clk_reg``
     - 83
     -

Every slice holds the same chains. The first and last flip-flops of chain 4n+k
are those of slice chain k, under ``u_slice``\ *n*. The chains are stitched
by location after placement, so their end flip-flops change with the
layout. The table below gives them as the first hand-off traced them, on the
layouts of commit aa04ee8's flow, before the slice took its width of 2,339
sites. Take the ends of your layout from the map of the views that you
receive.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Chain
     - First flip-flop
     - Last flip-flop
   * - slice chain 0
     - ``u_ring.g_head[6].g_used.due_q[13]$_DFFE_PP_``
     - ``u_registers.g_circuit[8].g_used.period_q[12]$_DFFE_PP0P_``
   * - slice chain 1
     - ``u_merger.poke_due[1][16]$_DFFE_PP_``
     - ``u_jitter_buffer.g_bank[2].u_sram.bist_addr_q[1]$_DFF_P_``
   * - slice chain 2
     - ``u_jitter_buffer.g_bank[2].u_sram.bist_addr_q[0]$_DFF_P_``
     - ``u_jitter_buffer.held_word[23]$_DFF_P_``
   * - slice chain 3
     - ``u_jitter_buffer.held_address[1]$_DFF_P_``
     - ``u_merger.g_circuit[6].g_used.u_state.busy[6]$_DFF_PP0_``
   * - 16
     - ``u_egress.eg_tdata[18]$_DFFE_PP0P_``
     - ``u_loop.u_sram.addr_q[0]$_DFF_P_``
   * - 17
     - ``u_loop.event_stamp[1]$_DFFE_PP_``
     - ``u_events.stamp_b[2][20]$_DFF_PP0_``
   * - 18
     - ``u_events.stamp_b[3][17]$_DFF_PP0_``
     - ``u_ingress_b.data_q[11]$_DFF_P_``
   * - 19
     - ``u_register_port.reg_rdata[9]$_DFFE_PP0P_``
     - ``u_reset_reg.u_sync.q$_DFF_P_``

To shift, hold ``test_mode`` and ``scan_en`` high, hold both reset ports high
(in ``test_mode`` they reach the flip-flops straight from their ports), and run
both clocks at 25 MHz. Every chain is clocked by one clock only, so you may
shift all 20 chains at once, 1,163 cycles for the longest. The bit that you
put on ``scan_in[n]`` first ends in the chain's last flip-flop, and
``scan_out[n]`` shows the last flip-flop before each shift edge. Clock gates
are forced open by ``scan_en``.

To capture, drop ``scan_en`` with ``test_mode`` still high and give one edge
of one clock, ``clk_core`` for chains 0 to 18 or ``clk_reg`` for chain 19, at
the shift frequency. Pulse the two clocks in separate captures, because the
register port's crossing paths are timed only in func and mbist. The
read-data registers beside the SRAMs capture SRAM outputs, which scan does not
set, so mask them. Only the func and mbist modes are timed at speed.

Power
-----

The strip's supply pins ``VDD`` and ``VSS`` are TopMetal2 straps, 4.00 um
wide, running the whole length of the strip, 43 of each net at a pitch of
30.24 um. The abstract blocks TopMetal2 over the whole strip, so join the
straps where they end at the strip's west and east edges. It blocks
TopMetal1 where the top's grid and wires use it.

Inside, the top's TopMetal1 straps (2.20 um, 30.24 um pitch) run over its own
regions and join its cell rails. TopMetal2 joins each slice's TopMetal1
supply pins. A slice's grid is TopMetal1 straps of 2.2 um, each net every
75.6 um, over its cell rails, and Metal5 straps over its SRAMs that cross the
SRAMs' Metal4 supply pins. The top's two SRAMs get Metal5 straps too.

The specification allows 3% of static IR drop per rail and gives 1.5% to each
level, because the drops of a slice and of the top add. The full run of
commit 84b7278 (record *Run of commit 84b7278*) measured these drops:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Level
     - Share
     - Sign-off activity
     - First memory BIST phase
   * - Slice
     - 1.5%
     - 0.169%
     - 0.186%
   * - Top
     - 1.5%
     - 0.056%
     - 0.879%

The drops assume the supply at every TopMetal2 strap end, as sign-off feeds
them. The chip's own drop to those straps comes on top of the 3%.

What is delivered and what is not
---------------------------------

Every view in the table above is built by ``make handoff`` from the routed
databases. The following is not delivered, or is delivered unchecked.

- Release 2.1 (commit 7c98bfd) is not signed off, as the README, section
  *Status*, gives it: the sign-off command gave SIGNOFF PASS at both levels
  in its release run, but two own checks stay open there (the reset
  input's derived budget in shift mode and the slice views' scan outputs).
  The views come from that run's layouts. Release 1.1 (commit 1c6f24c) is
  signed off.
- The flat timing reports scale the nominal extraction's capacitance to
  each corner's RC (1.12 at slow, 0.88 at fast), as sign-off does; they do
  not read the hand-off SPEF.
- The slice's Liberty views, which the top's layout and sign-off and the
  strip's SDC session read for the slices, are built from the slice's
  routed netlist with sign-off's extraction, as the strip's view is, not
  from the hand-off SPEF. ``make liberty-check`` holds them to the routed
  slice within 20 ps at every port but the scan outputs, which are up to
  23 ps optimistic at their setup. The strip's Liberty reads the slices'
  netlists and SPEF.
- The strip's Liberty leaves out the clock-crossing exceptions of the
  register port, which name ``-to``, as the place-and-route tool warns when it writes it. The
  model may be tighter than the strip there. It has no typical corner.
- The Liberty and SDC were read back only by ``make liberty-check``, against
  the flat strip. It compares the worst slack at each port, so a path that
  is not its port's worst could differ unseen, and the flat strip has the
  same SDC, so an error in the SDC itself would not show. No chip-level
  timing run read the Liberty, SDC or SPEF, and the LEF and GDS were not
  placed in a chip. No chip-level DRC or LVS was
  run with them. The LVS netlists were not compared with the GDS here (the
  levels' own LVS is part of sign-off).
- Metal fill and density are left to the chip. No fill was inserted in
  either level, beyond the filler cells in the rows, and the kit's density
  rules were not run. The kit's DRC deck ran in sign-off with its main
  rules at both levels, and with its extra rules in the full runs; the
  release runs (``signoff run --release``) leave the extra rules out, as
  the sign-off command does for a layout of over 10,000 cells. No other
  DRC deck ran.
- Scan capture was not simulated and no ATPG was run. Shift through every
  chain was simulated on the routed netlists (``make scan-shift-top``).
- The SDC holds the project's ``set_driving_cell`` and ``set_load`` lines,
  which describe the strip's neighbours. Replace them with the chip's own.
