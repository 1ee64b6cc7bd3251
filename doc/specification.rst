Salema-BRE specification
========================

The beam-refinement engine (BRE) takes sounding-reference channel snapshots of a
64-port antenna array, finds the two strongest of 32 coarse beams and measures a
4 x 4 grid of quarter-beams around each. It sits in a 6:1 strip between the
fronthaul engine (north) and the uplink equalizer (south). Snapshots and the
AXI4-Lite port enter on the west edge and results leave on the east edge.

The block has three levels:

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - SRAMs
   * - antenna-group slice
     - ``bre_slice``
     - ``u_slice0`` to ``u_slice3``
     - 4 each
   * - beam search
     - ``bre_search``
     - ``u_search``
     - 4
   * - top
     - ``bre_top``
     - (the block)
     - none of its own

Every SRAM is a 256 x 128 single-port macro behind the wrapper
``bre_sram_256x128``. Clock gates, the clock divider and the reset synchronizers
are behind ``bre_clock_gate``, ``bre_clock_div2`` and ``bre_reset_sync``.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - mode
   * - ``clk``
     - port ``clk``
     - 943 ps (1.06 GHz)
     - ``func``
   * - ``axil_clk``
     - ``clk`` divided by 2 in ``bre_clock_div2``
     - 1886 ps
     - ``func``
   * - ``scan_clk``
     - port ``clk``
     - 10 ns
     - ``shift``

``axil_clk`` is ``clk`` through a clock gate that is enabled in every other
cycle, so both clocks come from one tree and every path between them is an
ordinary synchronous path. In ``shift`` mode ``scan_en`` and ``test_mode`` are
1, every clock gate is open, the divider passes ``clk`` straight through and
the reset synchronizers are bypassed.


Data formats
------------

Snapshot
~~~~~~~~

A snapshot holds 64 ports, numbered p = 32 pol + 8 row + col with pol in 0..1,
row in 0..3 and col in 0..7. Each port is a complex sample of 16-bit signed I
and Q (two's complement, full scale -32768 to 32767).

A snapshot is sent as four 512-bit beats. Beat k carries ports 16k to 16k + 15,
and port 16k + j sits in bits ``[32j+31:32j]`` of the beat, I in the low half
and Q in the high half. Beat k is written only into slice k, so slice k holds
polarization k / 2 and rows 2 (k mod 2) and 2 (k mod 2) + 1.

Inside slice k, local port i (0..15) is row 2 (k mod 2) + i / 8 and column
i mod 8. SRAM m of the slice holds local ports 4m to 4m + 3, that is bits
``[128m+127:128m]`` of the beat, at the snapshot's slot address.

Beams and phases
~~~~~~~~~~~~~~~~

Phases are counted in units of 1/64 turn, modulo 64. A beam is a pair (H, V):
H is the phase step from one column to the next and V the step from one row to
the next. The beam's phase at port (row, col) is

    phi = (row * V + col * H) mod 64

Coarse beam b (0..31) has v = b / 8 and h = b mod 8, with H = 8h and V = 16v.

Twiddle
~~~~~~~

The twiddle of phase phi is ``exp(-j 2 pi phi / 64)`` at 16-bit signed full
scale:

    tw_re(phi) = round(32767 * cos(2 pi phi / 64))

    tw_im(phi) = round(-32767 * sin(2 pi phi / 64))

where round takes the nearest integer (no value of the table lies halfway).
The table has 64 entries and is a constant of the design.

Products and partial sums
~~~~~~~~~~~~~~~~~~~~~~~~~

For sample x = (xi, xq) and twiddle t = (tr, ti) the complex product is kept
in full:

    prod_re = xi * tr - xq * ti

    prod_im = xi * ti + xq * tr

A lane accumulates the 16 products of its slice's ports for one beam in a
36-bit signed accumulator. The sum cannot overflow: each product component is
below 2^31 in magnitude, so the sum of 16 is below 2^35.

The partial sum of the beam is the accumulator with the 12 low bits dropped,
bits ``[35:12]`` as 24-bit signed values ``part_re`` and ``part_im``. The base
revision truncates (rounds toward minus infinity). The rounding revision
rounds to nearest, ties to even, in the same register stage. Its result still
fits in 24 bits, because the largest partial magnitude is below 5.94e6.

Power
~~~~~

The search adds the two slices of each polarization (slices 0 and 1 for
polarization 0, slices 2 and 3 for polarization 1) to 25-bit signed sums and
drops their 9 low bits (rounding toward minus infinity) to 16-bit signed
values ``s_re`` and ``s_im``. The power of a beam is

    P = s_re0^2 + s_im0^2 + s_re1^2 + s_im1^2

kept as a 31-bit unsigned value. P cannot reach 2^31 for any input.

The refined power reported in a result is P with its 15 low bits dropped,
``P[30:15]``, a 16-bit unsigned value.

Peak search and ties
~~~~~~~~~~~~~~~~~~~~

The 32 coarse powers of a snapshot are ranked by P, largest first. Of equal
powers the lower beam index ranks higher. The first two of the ranking are
peak 0 and peak 1, so the two peaks are always different beams.

Zoom grid
~~~~~~~~~

For a peak at coarse beam b = 8v + h, the zoom start is

    H0 = (8h - 3) mod 64

    V0 = (16v - 6) mod 64

and the grid step is 2 in H and 4 in V, a quarter of a coarse beam in each
direction. The offsets of the grid are therefore -3/8, -1/8, +1/8 and +3/8 of
a coarse beam in each direction.

Refined beam j (0..31) belongs to peak j / 16. With q = j mod 16 its phase
steps are

    H = (H0 + 2 (q mod 4)) mod 64

    V = (V0 + 4 (q / 4)) mod 64

so q / 4 selects the row offset (-3/8 to +3/8) and q mod 4 the column offset.

Result record
~~~~~~~~~~~~~

Each snapshot gives one record of five 128-bit beats on ``res_data``:

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - content
   * - 0 (header)
     - ``[4:0]``
     - beam of peak 0
   * -
     - ``[12:8]``
     - beam of peak 1
   * -
     - ``[16]``
     - peak-rule flag (0 in the base revision)
   * -
     - ``[31:24]``
     - slot of the snapshot
   * -
     - other bits
     - 0
   * - 1 to 4
     - ``[16n+15:16n]``, n = 0..7
     - refined power of beam j = 8 (beat - 1) + n

``res_last`` is 1 on beat 4 only. Records leave in the order in which their
snapshots were accepted.

Peak-rule revision
~~~~~~~~~~~~~~~~~~

In the peak-rule revision the second region is dropped when peak 1 is adjacent
to peak 0 or weaker than peak 0 by more than 3k dB, where k is
``cfg_peak_margin`` (0 to 7). Adjacent means that v and h each differ by at
most 1, counted cyclically (mod 4 for v, mod 8 for h), so beams 0, 7, 24 and 31
are all adjacent to one another. Weaker is decided on the 31-bit coarse powers,
with each 3 dB counted as a factor of 2: the region is dropped when

    P(peak 1) * 2^k < P(peak 0)

Note that at k = 0 every peak 1 of lower power is dropped, and a peak 1 of equal
power is kept unless it is adjacent. A dropped region reports refined powers 16
to 31 as 0 and sets the flag. The header still gives the beam of peak 1, and
refined powers 0 to 15 are unchanged. In the base revision the field is stored
and not used, and the flag is always 0. The flag's whole path is kept in the
base (see Late changes).

The decision uses the margin that the search holds when the peaks are
registered. A write of ``CONTROL.peak_margin`` while snapshots are in flight
therefore takes effect from a snapshot that the host cannot choose. The
slices still evaluate both regions, so the period and the turnaround are those
of the base. In revision B the coarse powers are formed from rounded partial
sums.


Operation
---------

Snapshot input
~~~~~~~~~~~~~~

The top accepts beats on ``snap_*`` (valid/ready) and counts them. A snapshot
is four beats, the fourth carrying ``snap_last``. Each accepted beat k goes to
slice k at the snapshot's slot in a 256-entry ring. The beat after one with
``snap_last`` always goes to slice 0.

A snapshot that breaks the count is discarded: no start command and no record
is made for it, its slot is used again by the next snapshot, and the discard
counter counts it. Two cases exist:

* ``snap_last`` on beat 0, 1 or 2: the snapshot ends there and is discarded.
* Beat 3 without ``snap_last``: the snapshot is discarded, and every further
  beat up to and including the next one with ``snap_last`` is accepted and
  dropped.

A core reset loses every snapshot of which the port took a beat before it
closed. The rest of a snapshot that the reset cut is discarded, and the block
aligns again at the source's next snapshot boundary. Slots start at 0 after a
core reset.

A slot stays in use from its first beat until the slices have read it. A beat
that finds the ring full waits (``snap_ready`` is 0) and is not lost.

Beat distribution
~~~~~~~~~~~~~~~~~

The top sends each beat with its slot and the target slice (``wr_slice``) on
one 512-bit bus that runs the length of the strip. The bus has two stages to
every slice:

* a beat relay for each pair of slices, ``u_beat_relay01`` in the west region
  for slices 0 and 1 and ``u_beat_relay23`` in the channel between slice 1 and
  the search for slices 2 and 3, which loads only the beats of its pair,
* a one-stage bank for each slice beside its beat pins, which loads only the
  beats of its slice.

So ``wr_valid`` at a slice is high only for its own beats, ``wr_data`` holds
its last beat in between, and every slice sees its beat the same two cycles
after the top issues it. The relays were added after run ``route_r3``, in
which the single stage to slice 3 (about 740 um from the west region) missed
setup by 162 ps before any repair. With ``BEAT_STAGES`` at 0 the relays are
left out and every slice sees its beat after the bank alone.

A slice takes the beat whose ``wr_slice`` equals its ``slice_id`` into a
one-beat write holding register and writes it into its four SRAMs at the slot.
An SRAM read has priority over the write, and a delayed write goes in the next
cycle. That cycle is always free, because beats to one slice are at least four
cycles apart and so are the slice's reads of one SRAM.

Start command
~~~~~~~~~~~~~

The sequencer in the top starts a snapshot when all of the following hold:

* its last beat has left every write holding register,
* its result slot (equal to its snapshot slot) is free, that is, the record
  that last used the slot has left on ``res_*``,
* no earlier start command is still waiting in the slices (a start is taken
  as begun once the first coarse partial of that snapshot reaches the search).

The start command (``cmd_valid``, ``cmd_slot``) passes the same relays and
banks as the beats, and the search takes it from the bank of slice 1, so it
reaches all four slices and the search in the same cycle. The sequencer issues
it at least 4 cycles after the last beat of its snapshot, and because both
take the same stages, the gap is the same at every slice for either value of
``BEAT_STAGES``. A beat leaves the holding register one cycle after it
arrives, or two behind a read, so the register is empty before the start
command arrives. A slot of the snapshot ring is freed when the first
coarse partial of its snapshot reaches the search, because by then the slices
have read it into their operand registers.

Slice
~~~~~

A slice holds one command waiting behind the snapshot that it is working on.
For each snapshot it reads the slot into a 512-bit operand register and walks
its 16 ports once per round of 16 cycles. Each of its L lanes is a complex MAC
fed by its own phase-accumulator twiddle generator. In round r lane l works on
beam r L + l, and all lanes use the same port in the same cycle, so one operand
select serves them all. The coarse phase covers beams 0 to 31 and the zoom
phase refined beams 0 to 31, each in R = ceil(32 / L) rounds, so each phase
takes N = 16 R cycles of products.

At the end of a round the lanes' partial sums go out on the single ``part_*``
port one per cycle, lane 0 first. ``part_zoom`` tells coarse from refined
partials and ``part_beam`` gives the beam index. Partials of a snapshot leave
in increasing beam order, coarse first.

The zoom phase starts when ``zoom_valid`` arrives. In the last round of the
zoom phase the operand register takes the next snapshot a quarter at a time:
SRAM m is read in the cycle after the round's last use of local port
4m + 3. The next coarse phase then starts in the cycle after the last zoom
product, so snapshots run back to back. A slice with no waiting command stops
after its zoom phase and reads all four SRAMs at once when the next command
arrives.

Beam search
~~~~~~~~~~~

The search takes the partials of the four slices, which arrive in the same
cycle, forms the powers and keeps the two strongest coarse beams as the powers
arrive. After the last coarse power it sends the zoom starts of both peaks
(``zoom_valid`` for one cycle) to all four slices, which receive them in the
same cycle. It forms the 32 refined powers, writes them into its four SRAMs
(8 powers to an SRAM word) at the result slot, and writes the header into a
256 x 11 register file (two beam indices and the flag). A record is ready once
its last SRAM word is written. The output stage sends ready records in order
and holds ``res_valid`` and ``res_data`` steady until ``res_ready``.

When the four partial streams disagree in valid, zoom or beam index in any
cycle, the search raises ``part_error`` for that cycle, and the top keeps a
sticky status bit.


Period and turnaround
---------------------

The turnaround T is counted from the cycle in which a slice's last coarse
partial (beam 31) is in its ``part_*`` output register (cycle 0) to the cycle
in which its first zoom product is registered. It must not exceed 18 cycles.

.. list-table::
   :header-rows: 1

   * - step
     - register
     - cycle
   * - slice partial output register
     - ``part_*`` port
     - 0
   * - top repeater flop
     - channel
     - 1
   * - search input register
     -
     - 2
   * - polarization sum
     -
     - 3
   * - squares, two stages
     -
     - 5
   * - power sum
     -
     - 6
   * - top-two update
     -
     - 7
   * - zoom start
     -
     - 8
   * - search output register
     - ``zoom_*`` port
     - 9
   * - top repeater flop
     - channel
     - 10
   * - slice zoom input register
     -
     - 11
   * - phase accumulator
     -
     - 12
   * - twiddle table
     -
     - 13
   * - multiplier, two stages
     - first zoom product
     - 15

The bus stages are parameters of the top:

.. list-table::
   :header-rows: 1

   * - parameter
     - values
     - default
     - stage
   * - ``PART_STAGES``
     - 0 or 1
     - 1
     - repeater flop on the partial buses
   * - ``ZOOM_STAGES``
     - 0 or 1
     - 1
     - repeater flop on the zoom bus
   * - ``BEAT_STAGES``
     - 0 or 1
     - 1
     - beat relays on the beat bus, for beats and start commands

T is 13 to 15, set by ``PART_STAGES`` and ``ZOOM_STAGES``. ``BEAT_STAGES``
delays the beats and the start command alike and is not in the loop, so it
changes neither T nor the period. The turnaround script reads the same T and
period at both of its values.

With L lanes the last coarse products finish in cycle P and the accumulator
takes P + 1. The last round holds E = 32 - L (R - 1) beams (2 at L = 2 and at
L = 3), and beam 31 waits for the single ``part_*`` port until P + 1 + E. A
snapshot therefore takes

    period = 2N + E + T cycles

which is 514 + T at L = 2 (T must not exceed 16 there) and 354 + T at L = 3.
The requirement is one snapshot per 530 cycles with snapshots back to back.


Resets
------

Both reset pins are active low and asynchronous to ``clk``. Each passes through
its own ``bre_reset_sync``, two plain flip-flops on ``clk`` without
asynchronous clear, so that both assertion and release reach the logic
synchronously. No register in the block has an asynchronous reset.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

The synchronized core reset travels through a reset pipeline of flops in the
top. The top's core logic and the search, which registers its pin once more,
take it from the pipeline's third stage. The slices take it from their banks, one
stage ahead of them, so they enter and leave reset one cycle earlier, which is
safe because their inputs come from bank, relay and zoom registers that are
held in reset until the rest of the core leaves it. Every core register that
holds state (valid bits, counters, pointers, state machines) is reset. A core
reset alone:

* empties the snapshot ring, the slices, the search and the result ring, so
  snapshots and records in flight are lost,
* sets the snapshot, discard and record counters to 0,
* holds ``snap_ready`` and ``res_valid`` at 0,
* leaves the AXI4-Lite registers and ``axil_phase`` running.

A core reset can cut a record short, without ``res_last``; the first beat
after it is a header. The result consumer must be reset with ``rst_n``, or
drop the record in progress when ``rst_n`` falls.

AXI4-Lite reset (``axil_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An AXI4-Lite reset alone returns the AXI4-Lite registers to their reset values
and holds ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
``s_axil_bvalid`` and ``s_axil_rvalid`` at 0. The core keeps running, but it
sees ``CONTROL`` at its reset value while the reset lasts.

Divider
~~~~~~~

The divider runs while either domain is out of reset, so a reset of one domain
never stretches or shortens the other's clock. While both domains are in reset
the gate is held open (``axil_clk`` equals ``clk``), so the AXI4-Lite
registers see edges and take their synchronous reset. The run condition comes
from the ``clk``-domain synchronizers of both reset pins. The AXI4-Lite domain
leaves reset only after the divider has divided for at least one ``axil_clk``
cycle.

``axil_phase`` is 1 in each ``clk`` cycle that ends on a rising edge of
``axil_clk``: every other cycle while the divider runs, and every cycle while
it is held open.

Minimum lengths
~~~~~~~~~~~~~~~

A reset pin must stay low for at least 5 ``clk`` cycles. The length is set by
the AXI4-Lite port, which must have closed before the pin rises:

* an edge that meets the pin within its setup or hold window may take either
  level, so the synchronizer output falls after edge 2 or edge 3 (edge 1 being
  the first rising ``clk`` edge after the pin falls),
* the AXI4-Lite domain samples it only on ``axil_clk`` edges, which come every
  other ``clk`` edge, so the domain reset register takes it at edge 3 to 5,
* the handshake outputs are gated by that register, so they are 0 from
  edge 5 at the latest, and an interconnect that samples at the first
  ``axil_clk`` edge after the pin rises sees no stale ``bvalid``, ``rvalid``
  or ready.

The core needs less. Its input port closes with the synchronizer output,
after edge 2 or 3, and its result port two cycles later, and every register of the reset pipeline takes the level in turn,
so one low sample resets every core register, partitions included.

Transfers taken before the ports close (up to edge 3 for snapshots, edge 5
for results and AXI4-Lite) are lost with the rest of the state.

Latencies after the pin rises are counted the same way, edge 1 being the first
rising ``clk`` edge after the rise.

.. list-table::
   :header-rows: 1

   * - event
     - edges after the pin rises
   * - ``snap_ready`` may rise (core reset, ``CONTROL.enable`` at 1)
     - 6 to 7
   * - ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` rise
       (AXI4-Lite reset alone)
     - 5 to 7
   * - the same, with the core also in reset (both pins released together, or
       ``axil_rst_n`` released while ``rst_n`` is held)
     - 5 to 6

Apart from the sampling edge the core latency is fixed. Edges 1 and 2 pass the
synchronizer, edges 3 and 4 the two reset pipeline stages (the slices' bank
stage at edge 4), and edge 5 the search's input register and the matching
register of the top. The slice registers leave reset at edge 5 and every other
core register at edge 6, and they take a falling pin at the same edges.
``snap_ready`` is held at 0 until edge 6, because it is gated by every stage of the synchronizer and
the reset pipeline. ``res_valid`` sits at the far end of the strip and takes a
copy of that gate through two more flops, so it closes two cycles after
``snap_ready`` (after edge 4 or 5) and may rise two cycles later.

In the AXI4-Lite domain the synchronized level reaches the domain reset
register at the next ``axil_clk`` edge, edge 3 or 4 with an early sample, and
the registers leave reset at the following ``axil_clk`` edge. Which of two
edges that is depends on the divider phase, which gives the range. With the
core also in reset the gate is still open before edge 3, so edge 3 is an
``axil_clk`` edge and edge 4 is the first that the divider skips. The
registers leave reset at edge 5, one divided cycle later.

Transfers offered while a domain is in reset wait and are taken in its first
cycle out of reset.


Late changes
------------

Both revisions are designed in now.

* Peak rule: the field ``CONTROL.peak_margin`` and the partition pins
  ``cfg_peak_margin[2:0]`` exist in the base and are unused there. The flag's
  whole path is kept: the flag column of the header register file (256 flops
  and its read bit), the top's pipeline flops for bit 16 of ``res_data`` and a
  kept tie cell at its source, so the revision only rewires that source.
* Rounding: the rounding stage is the slice's partial output register. That
  stage holds only the wire from the head of the lanes' holding registers,
  which shift towards lane 0 while a round drains, and must
  keep at least 400 ps of setup slack at the slow corner in every placed run,
  because round to nearest, ties to even on both components needs about 350 ps
  and about 180 cells.


RTL freeze
----------

The RTL is frozen at commit ``caa1a64``, which holds the last change that
the first full pass called for: the slice's two assertions wait for the
first reset, because gate-level runs from random starts fired them at time
0 (run ``route_r1``). From that commit on, a change to ``rtl/`` needs a reason from a report, a
review finding or a failing test, written in its commit message. The two
revisions above come as ECOs on the frozen design.

Run ``route_r3`` gave the reasons for three changes to the top after the
freeze:

* The beat relays (``BEAT_STAGES``, see Beat distribution). They add 1,064
  flops and 2,132 synthesized cells to the top.
* One register for each AXI4-Lite response, which drives both bits of
  ``s_axil_bresp`` or ``s_axil_rresp``. Synthesis had merged the two equal
  flops of each response, and the RTL comparison reported the outputs as
  different. The responses themselves are unchanged.
* The snapshot input's record of recent beat targets (``recent_q``) is a
  packed array. As an unpacked array it was read as a memory, which synthesis
  folded into one 12-bit word named ``recent_q[0]``, and the RTL comparison
  matched neither its bits nor about 600 registers that depend on them.


Revisions
---------

The block ships in two revisions. The base revision is the RTL in ``rtl/`` and
carries neither late change. Revision B carries both. Its RTL is the base RTL
with ``eco/peak_rule.patch`` and ``eco/rounding.patch`` applied, which
``make revb_rtl`` writes to ``build/revb/rtl``. In the layout each change is
an ECO on the base's routed database.

.. list-table::
   :header-rows: 1

   * - change
     - level
     - RTL files
     - registers
   * - peak rule
     - ``bre_search``
     - ``bre_search_peaks.sv``, ``bre_search.sv``
     - seven flops added in ``u_peaks``: ``compare_bit`` (5 bits),
       ``compare_weaker`` and ``peak_decided``. ``peak_margin`` gains an enable
       and loads, the header write enable moves from ``peak_valid`` to
       ``peak_decided``, the tie cell ``u_flag_tie`` is removed and
       ``u_flag_buffer`` is driven by ``peak_drop``
   * - rounding
     - ``bre_slice`` (one master, all four instances)
     - ``bre_slice_output.sv``
     - none added; ``part_re`` and ``part_im`` load the rounded value

Each ECO keeps the base's outline, pins and pin order, ports, SRAMs, power
grid, clock tree and the placement of every base cell, except the cells it
removes, which the revision's sign-off configuration lists under
``[frozen]``. New flops hang on existing clock leaves and join existing scan
chains. The counts below were measured by the ECO scripts against the base
databases (limit 300 cells added, removed, moved or resized per partition
and 100 at the top): the partitions against those of run ``route_r6``,
rebuilt in ``route_r9``, and the top against the base top of ``route_r9``.
The top's revision takes no functional change; its cells are the touchup's
and the hold repair's on the partitions' revision-B views.

.. list-table::
   :header-rows: 1

   * - level
     - added
     - removed
     - moved or resized
     - rewired in place
     - counted
   * - ``bre_slice``
     - 128
     - 23
     - 0
     - 25
     - 151
   * - ``bre_search``
     - 245 (7 flops)
     - 7
     - 2 (and 1 sized in place by the touchup)
     - 207
     - 254
   * - ``bre_top``
     - 14
     - 0
     - 1 (sized in place)
     - (no functional patch)
     - 15

Peak rule
~~~~~~~~~

We compare the powers one bit per cycle, because a parallel compare of
P(peak 1) * 2^k against P(peak 0) costs more cells than the ECO allows.
``peak_margin`` is loaded with the last coarse power and holds k for the
snapshot. The top-two registers hold P0 and P1 until the next snapshot's first
coarse power.

* In the cycle in which the peaks are registered, ``compare_bit`` is set to 0
  and ``compare_weaker`` is set when P0 has a 1 below bit k.
* In each of the next 31 cycles, bit j = ``compare_bit`` of P1 is compared with
  bit j + k of P0 (0 above bit 30). Where the two differ, ``compare_weaker``
  takes the bit of P0. The last difference is the most significant one, so
  after bit 30 ``compare_weaker`` is 1 exactly when P1 * 2^k < P0.
* ``compare_bit`` then rests at 31, and ``peak_decided`` is 1 for one cycle,
  31 cycles after ``peak_valid``.

``peak_drop`` is ``compare_weaker`` or the adjacency of ``peak0_beam`` and
``peak1_beam``, and holds until the next snapshot's peaks. It drives the flag
column through the kept buffer, and while it is 1 the refined powers of beams
16 to 31 are written as 0. The header row, with both beams and the flag, is
written at ``peak_decided`` instead of ``peak_valid``. The record is read only
after its last power word, so the later write is not seen at the ports.

The first refined power of beams 16 to 31 reaches the search 127 cycles after
``peak_decided``, and the next coarse power 255 cycles after it. An assertion
in ``bre_search_peaks`` fails the bench if either comes while the compare
runs.

Rounding
~~~~~~~~

The partial output register adds 1 to bits ``[35:12]`` of the head of the
drain chain when bit 11 is 1 and either bits ``[10:0]`` are not all 0 or
bit 12 is 1. The increment does not saturate. Every partial stays below 5.94e6
in magnitude (see Products and partial sums), so a rounded partial can never
pass 2^23 - 1. The longest carry is a kept value of -1 at a tie, which rounds
to 0.

Verification
~~~~~~~~~~~~

Revision B has its own design files ``designs/revb/*.json``, which
``eco/revb_designs.py`` writes from the base files at every ``make revb_rtl``,
and its own bench data in ``tests/revb_cases``, written by
``tests/gen_revb_cases.py`` from the reference model with both options on. The
benches are the base benches with ``eco/revb_bench.patch``, which adds the
``+cases`` argument for the data folder and the test ``revision``.

* The test ``revision`` runs the cases ``margin0`` to ``margin7``, each at its
  own margin k. They hold P(peak 1) * 2^k one below, equal to and one above
  P(peak 0) (one above is not possible at k = 0), and adjacent pairs at equal
  power and one below it, among them the cyclic neighbours of beams 0, 7, 24
  and 31. The case ``rounding`` follows, with ties on beam 0 in every slice.
  Then ``margin0`` and ``margin7`` run again one snapshot at a time into an
  idle engine, and the other margin (7 or 0) is written early, midway or late
  in each compare. Every record must still be the one of the margin that the
  search held at the last coarse power.
* The other tests write random margins while traffic runs. Every snapshot in
  their cases therefore gives the same decision at every margin: its peaks
  are adjacent, equal in power, or more than 21 dB apart. In the ring case
  every third record keeps its region, so both flag values reach every header
  row.
* The slice's port bench checks ties of both signs with odd and even kept
  values, each bit below bit 11 alone beside it on both lanes and components,
  the carries from -1 to 0 and from 2^22 - 1 to 2^22, and a tie at the
  largest value that the generator reaches (about 4.8e6).


Sizes and floorplan
-------------------

Lanes
~~~~~

The trial synthesis counted the slice at each lane count, and the lane count
was set to bring the slice nearest the planned 23,000 placed cells:

.. list-table::
   :header-rows: 1

   * - lanes
     - synthesized cells
     - placed cells (taps left out)
     - period at T = 15
   * - 1
     - 9,746
     - not placed
     - 1040 cycles
   * - 2
     - 16,905
     - 18,872
     - 529 cycles
   * - 3
     - 23,423
     - about 30,000
     - 369 cycles

``LANES`` is 2. The period of 529 cycles then meets the requirement of 530
with a turnaround of 15, and the turnaround must not exceed 16 at two lanes.
The counts of the other levels against their estimates are 14,135 synthesized
and 15,480 placed cells for the search (estimate 20,000) and 8,148
synthesized and 12,847 placed cells of its own for the top (estimate
11,000). Placed counts leave out taps.

Outline
~~~~~~~

Each partition is sized from its synthesized cell area and its four SRAMs at
the starting utilization (48% for a slice, 44% for the search), with one die
height for all five. The derivation, the SRAM positions and the pin budgets of
the edges are in the Floorplan note. The sizes of the routed run
``route_r3``:

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - partition die
     - slice 134.784 x 133.920 um, search 150.336 x 133.920 um
   * - utilization after routing
     - slice 50.8%, search 49.2%
   * - channels between partitions
     - 9.936 um (four)
   * - top regions
     - west 19.872 um, east 9.936 um
   * - strip
     - 759.024 x 138.240 um (5.5:1)

Port budgets
~~~~~~~~~~~~

The top's port budgets are the requirements' (425 ps in on snapshots, 380 ps
out on results, 850 ps each way on AXI4-Lite), counted from the mean clock
arrival at the registers. Partition pins are registered on both sides of a
channel, so their budgets are built from a repeater flop and the wire across
the channel. The derivation is in the Constraints note, section Partition
ports.

IR split
~~~~~~~~

The 3% static drop per rail is shared out as 1% inside a partition and 2% in
the top, as the Power section states.


Power
-----

Partitions have M1 and M2 rails and M4 and M5 straps, and their M5 straps are
the block power pins. The top joins those pins with M6 and M7 straps and
carries an M8 and M9 mesh fed from the bumps. Each rail has a 16 um bump every
50 um in x and y, in rows at the middle of the strip and 50 um above and
below it, and the VSS bumps are offset by 25 um in x from the VDD bumps. The
top's drop analysis feeds each rail at every M9 strap of its net under one of
its bumps. The static drop limit of 3% per
rail is shared out as 1% inside a partition and 2% in the top, because the
drops of the levels add. Power for the drop counts 3 mW for each active SRAM.

The top's drop analysis must carry the partitions' current. Each partition's
signed-off power, with 3 mW for each of its SRAMs, is applied as current at its
M5 power pins, and the total load of the top run must equal the sum of the
top's own power and every partition's power.
