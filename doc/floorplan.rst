Floorplan
=========

The block is a strip of five partitions placed west to east in data-flow
order: ``u_slice0``, ``u_slice1``, ``u_search``, ``u_slice2`` and
``u_slice3``. The top keeps a region of its own at each end and a repeater
channel between neighbouring partitions. Slices 2 and 3 are mirrored about
the y axis, so every slice faces the search with the east edge of its
master.

The flow computes every outline from the netlist as synthesized and swapped
to scan flops, so the figures below follow the netlist when it changes. They
are taken from the trial runs recorded in ``runs/``.


Partition outlines
------------------

Utilization is the area of standard cells and macros over the core area,
with taps and endcaps left out. Each partition has the same die height, so
its core width follows from its area:

    core width = (cell area + macro area) / (utilization x core height)

The die adds a margin of 1.728 um at each side and 2.16 um at the bottom and
top. Die widths are rounded to the nearest multiple of 1.728 um, the common
multiple of the site (0.054 um) and the vertical track pitches up to M7, so a
mirrored slice still lands on the top's tracks. Heights and macro rows use
multiples of 2.16 um, the common multiple of the row (0.27 um) and the M4
pitch (0.048 um).

.. list-table::
   :header-rows: 1

   * - partition
     - cells (um2)
     - SRAMs (um2)
     - target
     - core (um)
     - die (um)
     - utilization
   * - ``bre_slice``
     - 2,503.3
     - 5,617.9
     - 48%
     - 138.240 x 123.120
     - 141.696 x 127.440
     - 47.7%
   * - ``bre_search``
     - 2,756.7
     - 5,617.9
     - 44%
     - 153.792 x 123.120
     - 157.248 x 127.440
     - 44.2%

Cell areas include the scan flops. The check script holds the floorplan to
within one point of the target.

Strip height
~~~~~~~~~~~~

The requirements place the strip in a 6:1 slot, so the flow derives the die
height from the partitions' areas every time it computes the outlines
(``flow/strip.py``, after both partitions' scan stages). With the top's
regions and channels fixed at W_top = 25.92 + 4 x 9.936 + 9.936 = 75.60 um, a
margin of 3.456 um in every partition and the strip 4.32 um taller than the
partitions, the strip width at partition height H is

    W = W_top + 5 x 3.456 + (4 A_slice + A_search) / (H - 4.32)

where A is a partition's core area at its target utilization (cells after
scan plus SRAMs, over 48% or 44%). The script takes the multiple of the
2.16 um height grid whose W / (H + 4.32) lies nearest 6, rounds each
partition's width to the 1.728 um grid, and stops if the ratio falls outside
5.9 to 6.1. At the frozen netlist's areas (2,503 um2 of cells in a slice and
2,757 um2 in the search, 5,618 um2 of SRAM each) it gives H = 127.44 um and a
strip of 799.632 x 131.760 um, 6.07:1. The SRAMs are 84 um tall, so the bands
above and below them are about 19.5 um.

Until run ``route_r3`` the height was fixed at 133.92 um, derived from the
trial areas and kept when the partitions shrank, which left the strip at
759.0 x 138.2 um, 5.5:1. The west region grew from 19.872 to 25.92 um when
the beat relay of banks 0 and 1 joined it.

Top outline
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - region
     - width (um)
     - contents
   * - top, west
     - 25.920
     - snapshot input, AXI4-Lite registers, sequencer, divider, reset
       synchronizers, beat relay of ``u_slice0`` and ``u_slice1``, beat bank
       of ``u_slice0``
   * - ``u_slice0``, ``u_slice1``
     - 141.696 each
     -
   * - channel (4 in all)
     - 9.936 each
     - partial and zoom repeater flops, clock branch buffers, the beat banks
       of ``u_slice1`` (between slices 0 and 1) and ``u_slice2`` (between
       slices 2 and 3), the beat relay of ``u_slice2`` and ``u_slice3``
       (between slice 1 and the search)
   * - ``u_search``
     - 157.248
     -
   * - ``u_slice2``, ``u_slice3``
     - 141.696 each, mirrored
     -
   * - top, east
     - 9.936
     - result output stage, beat bank of ``u_slice3``

A slice takes its beats on the edge of its master that faces away from the
search, so each slice's beat bank stands in the region or channel on that
side, held there by an inclusive placement region. Before the beat relays
the 512-bit bus crossed each partition once on M6, from the snapshot input in
the west to the bank in the east region. With the relays it crosses
``u_slice0`` twice (the bus to the far relay and the near relay's output to
bank 1), about 1,080 M6 nets over that slice. With two shared banks (run ``place_r1``) the bus
crossed ``u_slice0`` three times and global routing overflowed.

The beat relays stand in inclusive regions of their own, sized like a bank's
at 35% density: the relay of slices 0 and 1 west of bank 0, the relay of
slices 2 and 3 along the search's west edge. The longest leg of the bus is
then the one from that relay to bank 3, about 450 um.

The top die adds a margin of 2.16 um above and below the partitions, because
rails that end on the die edge lose their vias. The strip is 799.632 x
131.760 um (6.07:1, see Strip height). Channel and region widths are multiples of 0.432 um,
the common multiple of the site and the M1 to M5 pitches, so a channel is
9.936 um rather than 10.


SRAM placement
--------------

Each partition holds four ``fakeram_256x128`` macros (16.72 x 84 um, pins on
one long edge on M4). They stand upright in two back-to-back pairs, centred in
height. The west SRAM of a pair is placed R0 with its pins facing west and the
east one MY with its pins facing east, so each faces its own logic region. No
SRAM is rotated by 90 degrees, because its M4 supply bars would then run
parallel to the M5 straps.

The logic width left beside the SRAMs is split a quarter to each outer region
and a half to the middle. ``place_macro`` then moves the R0 SRAMs by up to
0.432 um to put their pins on the M4 tracks. In the slice this gives:

.. list-table::
   :header-rows: 1

   * - item
     - x (um)
     - width (um)
   * - west logic region
     - 1.728
     - 19.440
   * - SRAMs 0 (R0) and 1 (MY)
     - 21.168
     - 33.568
   * - middle logic region
     - 54.736
     - 39.008
   * - SRAMs 2 (R0) and 3 (MY)
     - 93.744
     - 33.568
   * - east logic region
     - 127.312
     - 17.840

SRAMs sit at y = 25.92 um, leaving bands of 23.8 um below and 21.8 um above
them. The backs of a pair are 0.128 um apart. Each SRAM has a keep-out of
2.16 um on every side, in which the rows are removed. The outer logic regions
are at least 15.6 um wide after the keep-out, above the 14 um under which a
row beside a macro can be left without a tap. The search has the same core
size and the same SRAM positions, and its turnaround logic is placed in the
middle region between the partial-sum pins on both edges.

SRAMs block M1 to M4, and partitions route only up to M5, so no horizontal
wire can cross an SRAM. Every signal between the west and east halves of a
partition passes through the bands above and below the SRAMs or through the
middle region.


Pins
----

Partition pins sit on the west and east edges only, on M4, spread evenly
over the core height. Within a group, buses run bottom to top in ascending
bit order, in the order of the top's buses. The clock pin takes the middle
slot of its edge.

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - pins
     - spacing (um)
     - groups, bottom to top
   * - ``bre_slice``
     - west
     - 544
     - 0.226
     - ``rst_n``, ``scan_en``, ``scan_in``, ``slice_id``, ``cmd_*``, ``wr_*``
   * - ``bre_slice``
     - east
     - 75
     - 1.642
     - ``zoom_*``, ``clk`` (middle), ``part_*``, ``scan_out``
   * - ``bre_search``
     - west
     - 145
     - 0.849
     - ``rst_n``, ``scan_en``, ``scan_in``, ``cmd_*``, ``cfg_peak_margin``,
       ``part_error``, ``zoom_*``, ``clk`` (middle), ``part0_*``, ``part1_*``
   * - ``bre_search``
     - east
     - 249
     - 0.494
     - ``part2_*``, ``part3_*``, ``res_*``, ``scan_out``
   * - ``bre_top``
     - west
     - 635
     - 0.201
     - resets, test and scan inputs, ``axil_phase``, ``s_axil_*``,
       ``snap_*``, with ``clk`` in the middle
   * - ``bre_top``
     - east
     - 139
     - 0.917
     - ``res_*``, ``scan_out``

The slice's densest edge uses one M4 track in five. The top alternates M4
and M6 along its west edge, so pins on one layer are 0.40 um apart. The
counts and spacings are those of the floorplans of run ``route_r4``.


Power grid
----------

Partitions have M1 and M2 rails along the rows and M5 straps (0.12 um wide,
VDD and VSS 0.072 um apart, a pair every 5.4 um) that run the full height of
the die. The M5 straps are the partition's supply pins. They cross the SRAMs'
horizontal M4 supply bars, which are joined to them by a macro grid. The
rails rise to M5 through stacked vias. Core M4 straps were tried and left
out, because their vias cut the M2 to M5 stacks of the rails beneath them and
left those rails floating.

The top joins the partitions' M5 pins with M6 straps (0.288 um, a pair every
5.4 um) and carries M7 (0.544 um, 10.8 um pitch) and an M8 and M9 mesh
(1.6 um, 10.8 um pitch) that the bumps feed. At that pitch every 16 um bump
pad covers a strap of its net. The M6 to M7 vias use a cut
pitch of 0.078 um and the M8 to M9 vias 0.114 um, to keep them inside the
deck's via spacing.

IR budget
~~~~~~~~~

The 3% static drop per rail is split as 1% (7 mV at the typical 0.7 V) inside
a partition and 2% in the top. Inside a partition the current is fed into
every M5 strap by the top's M6 straps at a 5.4 um pitch, so the longest path
is half a rail segment between two straps of its net. An SRAM draws 3 mW,
which is 4.3 mA over three strap pairs, and its drop stays under 1 mV. A row
segment of 5.4 um carries a few microamperes, which drops far less than 1 mV
on a 0.018 um M2 rail at about 46 ohm/um. We therefore expect the partition's
share to be met with margin. The top's share depends on the bump pitch and is
judged by the sign-off IR check.


Routing over the partitions
---------------------------

Over a partition the top has M6 (horizontal) and M7 (vertical) alone, so
every net that crosses a partition from west to east runs on M6: the 512-bit
beat bus, the partial sums of slices 0 and 3 and the result bus, 548 to 754
nets per partition. M6 has about 2,000 tracks over the partition height.

OpenROAD's global router halves a layer's capacity wherever a macro's
abstract obstructs the layer below it, for the wide vias that a transition
between layers may need. With the partitions' M5 obstructed in their
abstracts, M6 kept half its tracks over every partition and global routing
overflowed (run ``route_r1``: 13,037 overflows after three rounds on that
run's clock tree). The flow therefore writes two abstracts of each
partition: the complete one for hand-off and sign-off, and one for the top's
own flow that leaves M5 out of the obstructions. The top then blocks M5 over
each partition with a routing obstruction of its own, which the router does
not halve the layer above for. On the same tree this left no overflow, with
M6 33% used. The top's obstructions only steer its routing and are removed
before the final database and DEF are written.


Clock distribution
------------------

Each partition builds its own tree. The tree builder balances branches
behind clock gates against free ones only coarsely: in ``route_r1`` the
slice's registers behind gates were clocked 290 to 400 ps after the clock
pin at the slow corner and the free ones 175 to 270 ps, and the port
registers spread 139 ps from their mean (the specification allows 5% of the
period, 47 ps). After the tree, each group of sinks that is clocked early
gets a local buffer beside it, and then one buffer ahead of that a round,
until it reaches the third quartile of all sinks' arrivals. In
run ``route_r2`` the slice's sinks spread 41 ps after the tree (341 to 382 ps)
instead of 209.

In the search, registers on port paths are kept out of that lift, since
the specification holds them within 47 ps of the mean of all registers, and
its output registers at the east edge, 157 um from the clock pin, came 72 ps
after the mean with the rest of the lift (``route_r4``). They are balanced
after it on global routes. Placement
estimates put the search's east leaves about 60 ps early against the routed
and extracted tree (the long nets between the third level of the tree and
its leaves carry half their capacitance as coupling), while estimates from
global routes read every region within about 25 ps of one offset. Each group
of port registers below the mean then gets a local buffer and step buffers,
and a clock gate whose port registers come late takes its clock one level
further up the tree (the result registers sat behind a gate on a leaf). The
slice keeps its port registers in the common lift: they came within 31 ps
of the mean that way in ``route_r4``, and 62 ps after it when balanced
apart in a trial of ``route_r5``, where the global routes of its crowded
core moved the readings by up to 20 ps from round to round.

The top builds its own trunk. A root buffer stands in the channel west of the
search, the middle of the strip, and the trunk runs west and east from it
with one buffer per region or channel. A hop over a partition is mostly
wire, which keeps its delay at the fast corner while buffers speed up, so
taps padded with buffers alone to the latest tap at the slow corner came
apart at the fast one (the west region's registers 148 ps after the
reference register in ``route_r5``'s first tree, and 1,240 hold misses at
the snapshot and result ports). Each tap is therefore balanced at both
corners with two kinds of pad: a buffer beside the last one, or a buffer at
the other end of its channel, which brings about 110 um of wire. The taps
then sit within 21 ps of each other at the slow corner and 28 ps at the
fast one. Each region's sinks hang behind two delay buffers on their tap;
the tree builder builds the branches below, and the top's sinks are then
balanced like a partition's. Each partition's clock pin starts on the tap
beside it. Its registers are clocked at the pin plus the insertion delay of
its timing view, 334 ps for the slice and 393 ps for the search at the slow
corner, which put the search's registers 138 ps after the top's mean on its
tap (``route_r6``). A pin that comes late moves up its chain of pads and
trunk buffers one net at a time, measured at the pin after each move, and
one that comes early takes pad buffers in front of it. Moved in one step by
the arrival at each driver's output, slice 1 came out 100 ps late, because
the wire from a pad to a partition's clock pin (22 fF) takes 50 to 90 ps.

The routed top needs one more step. On the routed extraction of
``route_r5`` the snapshot input's registers came 48 to 91 ps after the
registers' mean, where the estimates of placement and global routing had
read them within the window: their step buffers stand up to 20 um apart in
the crowded west region, and the head registers' clock gate feeds four
levels of tree. The clock step of the top's hold stage therefore reads the
slow corner on the routing stage's extraction, ahead of the ECO stage, and
each group of port registers on a local buffer
that is late sheds step buffers ahead of it (one per 20 ps), while a late
group behind a clock gate takes the gate's clock up to two buffers further
up the tree. On ``route_r5``'s database this brought the port registers from
up to +91 ps to between -24 and +34 ps of the mean before rerouting.
Run after the ECO stage (``route_r7``), the step took the snapshot
registers 50 to 88 ps earlier after the ECO stage had put in delay cells
against their late clock, which then cost 12.2 ps of setup; it now runs
before.

Taps and rows
-------------

Taps (``TAPCELL_ASAP7_75t_R``) are inserted every 25 um in a checkerboard,
and the same cell is used as endcap. Partitions remove rows narrower than
14 um. In the top, channel rows are 9.9 um wide and keep their endcaps, which
are taps.
