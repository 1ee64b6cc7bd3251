Integration notes
=================

Salema-BRE is delivered to the SoC as one hard block, the strip
``bre_top``, which contains four antenna-group slices and the beam-search
partition, each hardened on its own. The SoC carries two strips, one per
carrier. These notes give what chip integration needs to place, power, time
and test the strip, and name the run behind each figure.


Outline
-------

The strip is 799.632 x 131.760 um (6.07:1) in ``route_r4``. It sits between
the fronthaul engine to the north and the uplink equalizer to the south, and
its long edges carry no pins. The five partitions stand west to east in
data-flow order, 2.16 um above the bottom edge, with a top region at each end
and a 9.936 um channel between neighbours. Slices 2 and 3 are mirrored about
the y axis.

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - x (um)
     - width (um)
   * - top, west region
     -
     - 0
     - 25.920
   * - ``u_slice0``
     - ``bre_slice``
     - 25.920
     - 141.696
   * - ``u_slice1``
     - ``bre_slice``
     - 177.552
     - 141.696
   * - ``u_search``
     - ``bre_search``
     - 329.184
     - 157.248
   * - ``u_slice2``
     - ``bre_slice``, mirrored
     - 496.368
     - 141.696
   * - ``u_slice3``
     - ``bre_slice``, mirrored
     - 648.000
     - 141.696
   * - top, east region
     -
     - 789.696
     - 9.936

The x positions follow from the region and channel widths in the Floorplan
note. Every partition is 127.44 um tall. Partitions route on M1 to M5 and the
top up to M7, so M8 and M9 carry only the power mesh.


Pins
----

Signal pins sit on the short edges alone, spread evenly along the edge and
ordered bottom to top as listed, each bus in ascending bit order. The clock
pin takes the middle slot of its edge. The top alternates M4 and M6 along an
edge. The exact coordinates are in each level's pin order file (see Views).

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - pins
     - spacing (um)
     - groups, bottom to top
   * - ``bre_top``
     - west
     - 635
     - 0.201
     - ``rst_n``, ``axil_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``axil_phase``, ``s_axil_*``, ``snap_*``, with ``clk`` in the middle
   * - ``bre_top``
     - east
     - 139
     - 0.917
     - ``res_*``, ``scan_out``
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

The counts and spacings are those that the floorplan stage reported on the
``route_r4`` outline. Partition pins are all on M4. The top's port list and
the meaning of each port are in the Interface note, Top ports.


Clocks
------

The strip takes one clock, ``clk``, at 943 ps (1.06 GHz) on its west edge.
The AXI4-Lite clock ``axil_clk`` (1886 ps) is made inside, by a clock gate
that passes every other ``clk`` pulse (specification, Clocks and modes). It
rises with every other rising edge of ``clk``, and every path between the two
clocks is an ordinary synchronous one.

``axil_clk`` does not leave the strip. Its phase does: ``axil_phase`` is 1 in
each ``clk`` cycle that ends on a rising edge of ``axil_clk``. An AXI4-Lite
interconnect clocked by ``clk`` must drive and sample the ``s_axil_*`` ports
only at the ``clk`` edges that ``axil_phase`` marks.
While both resets are asserted the gate is held open, ``axil_clk`` equals
``clk`` and ``axil_phase`` is 1 in every cycle (specification, Divider).

In scan shift the tester drives ``clk`` as ``scan_clk`` at 10 ns.


Port budgets
------------

Every top input is timed with a ``BUFx2_ASAP7_75t_R`` driver and every output
with a 10 fF load. The stream and AXI4-Lite budgets are the specification's,
and the others are set in the Constraints note, Top ports. Every budget
counts from the register nearest the mean clock arrival at the top's
registers (the sign-off helper's ``at_mean_arrival``). The hand-off SDC names that register's clock
pin in ``-reference_pin``, so an input budget of 425 ps means that data may
reach the pin up to 425 ps after the clock edge reaches that register.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (ps)
     - output (ps)
   * - ``snap_valid``, ``snap_last``, ``snap_data``, ``snap_ready``
     - ``clk``
     - 0 to 425
     - 0 to 425
   * - ``res_valid``, ``res_last``, ``res_data``, ``res_ready``
     - ``clk``
     - 0 to 380
     - 0 to 380
   * - ``s_axil_*``
     - ``axil_clk``
     - 0 to 850
     - 0 to 850
   * - ``axil_phase``
     - ``clk``
     -
     - 0 to 425
   * - ``scan_in``, ``scan_out`` (function mode)
     - ``clk``
     - 0 to 425
     - 0 to 380

In shift every input and output has 0 to 2000 ps on ``scan_clk``. The reset
pins are asynchronous: in function mode each is bounded to 943 ps into the
first flop of its synchronizer and has no hold check, and in shift the tester
drives them like any other input.

The partitions' own budgets (input 25 to 170 ps, output -10 to 130 ps, from
the same kind of reference register) are internal to the strip. Their
derivation is in the Constraints note, Partition ports.


Resets
------

``rst_n`` (core) and ``axil_rst_n`` (AXI4-Lite) are active low and
asynchronous. Each must stay low for at least 5 ``clk`` cycles
(specification, Minimum lengths). No register in the strip has an
asynchronous reset, so ``clk`` must run during a reset. Either reset can be
asserted alone:

* a core reset alone empties the snapshot ring, the slices, the search and
  the result ring, so snapshots and records in flight are lost, clears the
  counters and holds ``snap_ready`` and ``res_valid`` at 0, while the
  AXI4-Lite registers and ``axil_phase`` keep running,
* an AXI4-Lite reset alone returns the registers to their reset values and
  holds the AXI4-Lite ready and valid outputs at 0, while the core keeps
  running and sees ``CONTROL`` at its reset value until the reset ends.

``axil_rst_n`` is the AXI4-Lite port's ARESETn: the master must be reset with
it, as AXI4 requires, since a transaction under way when it falls gets no
response. A core reset can cut a record short without ``res_last``: the result
consumer must be reset with ``rst_n``, or drop the record in progress when
``rst_n`` falls.

The divider runs while either domain is out of reset, so a reset of one
domain never changes the other's clock. After the pin rises, ``snap_ready``
may rise at ``clk`` edge 6 or 7 and the AXI4-Lite ready outputs at edge 5 to
7. A transfer offered while its domain is in reset waits and is taken in the
first cycle after the reset ends.


Power
-----

The strip has one VDD and one VSS. Each partition presents its supply as
full-height M5 straps (0.12 um wide, a VDD and VSS pair every 5.4 um), 26 of
each net in a slice and 29 in the search. The top joins them with M6 straps
and carries M7 and an M8 and M9 mesh (1.6 um straps at a 10.8 um pitch).

The SoC feeds the M9 mesh from bumps. The top's drop analysis assumes this
bump plan, which ``scripts/bump_sources.tcl`` turns into feed points:

* a 16 um bump every 50 um in x and y for each rail,
* bump rows at the middle of the strip and 50 um above and below it,
* VDD bumps at x = 25 um plus multiples of 50 um, and VSS bumps 25 um further
  east,
* five feed points along every M9 strap of the rail's net under a bump.

A different bump plan must be checked again with that script and the top's
IR run. The specification's limit of 3% static drop per rail is split as 1%
inside a partition and 2% in the top, because the drops of the levels add.
The top reads 1.38% on VDD in ``route_r9`` and the partitions 0.41% (slice)
and 0.39% (search) in ``route_r6``, 1.79% and 1.77% together (``make
targets``).
Every SRAM counts 3 mW in the drop analysis, as the specification gives it.


Views
-----

``make handoff`` collects the views of every level from ``build/`` into
``build/handoff/REVISION/LEVEL/`` (``HANDOFF_DIR`` moves the folder, and
``REVISIONS`` defaults to ``base``, with ``revb`` added once a level of
revision B is built under ``build/revb``). It builds no layout: the levels
must have been through ``make final`` (or ``make signoff``), and any missing
input fails the target. Each folder holds:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.odb``
     - routed database
   * - ``LEVEL.gds``
     - layout
   * - ``LEVEL.lef``
     - abstract, with every layer that the level uses obstructed over the
       whole block
   * - ``LEVEL.v``
     - netlist, without taps, fillers and decaps
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views at SS, TT and FF
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics, all three from one extraction
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode in plain SDC
   * - ``LEVEL_pins.txt``
     - pin order: name, direction, side, layer, x and y (um), by side and
       position
   * - ``README.txt``
     - the list above and the notes below, for the level

Each timing view is written in a session of its own corner from the final
database's extraction, read back as SPEF. Extracted without that step, the
timer ignored the wires, and the views of runs before ``route_r6`` carried
cell delays only (the slice's insertion delay at SS read 222 ps instead of
334 ps).

``write_timing_model`` reads each input's setup and hold at one input
transition and leaves the derates out. Measured on the databases of
``route_r9`` (``runs/views_r9.rst``), that put revision B's search margin
input (``cfg_peak_margin``, a delay cell on the pin at 256 ps) 112 ps on the
optimistic side of flat timing, and left every partition input's hold at
FF 5 to 20 ps short (14 ps at the median). The view session therefore writes the model at an input
transition of 10 ps and then measures every data input's setup and hold
again, derated as in the SDC, at 10, 40, 80, 160 and 320 ps. Each check is
written as a table over the input transition
(``constrained_pin_transition``), so the top reads it at the slew it drives.
The view's transition limit is the kit's 320 ps, so the top's repair and
sign-off hold the partitions' pins to it, as they hold the cells' pins.
Before the tables are written, the session measures the checks once more
without derates at 10 ps and stops if any differs from the model's own value
by more than 0.5 ps. A check that no register gives (the top's reset pins,
whose paths end at their synchronizers' asynchronous pins under a path
delay) keeps the model's value, and the log lists it. The top's view has no
checks on the AXI4-Lite inputs, whose registers run on the divided clock:
the model writes none, and the session leaves its own measurements of them
out of the view (124 on ``route_r9``'s top). Those ports are timed from the
SDC.

The PDK's extraction rules hold a single RC corner, so one extraction serves
every corner and the three SPEF files are copies. The project's SDC files are
Tcl that read the sign-off helper, which the SoC flow does not have, so
``scripts/handoff_views.tcl`` reads each mode's SDC on the final database
with its parasitics at the slow corner and writes it back with ``write_sdc``.
The reference register of the port delays is then the slow corner's. The
sign-off command resolves it at each corner, so at FF it may pick another
register.

The target was last run on ``release_r3``'s databases, where it wrote
every view of both revisions at all three levels in about 3 minutes
(``route_r8`` and ``route_r9`` ran it before).


SRAM model
----------

The SRAM (``fakeram_256x128``, 20 in the strip) has a typical view only.
Every corner times it from that view with a 10% derate instead of 5%, so
the slack of every path to or from an SRAM, in the partitions' sign-off and
in their timing views, is an estimate. Its power in the drop analysis is the
3 mW per SRAM that the specification gives. Its Liberty gives 2.98 mW at a
clock edge every cycle, and the partitions' sign-off configurations add the
remaining 0.02 mW.


Scan
----

Every level has 8 chains, from ``scan_in[7:0]`` on the west edge to
``scan_out[7:0]`` on the east edge. At the top each chain runs through the
west region, every partition and the channels between them, and a gate
ahead of each partition closes its scan input while ``scan_en`` is 0.

.. list-table::
   :header-rows: 1

   * - port
     - function
     - shift
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode``
     - 0
     - 1

In shift ``test_mode`` opens every clock gate, makes the divider pass ``clk``
straight through and bypasses the reset synchronizers, so every flop shifts
on ``scan_clk``. The slice's chains are 269 flops long and the search's 544
(one of 539) in ``route_r4``. ``make scan_shift`` simulates a shift through
every chain of every level, the top's full chains included, and passed on
``route_r9``'s top and ``route_r6``'s partitions.


Open items
----------

In ``release_r5`` every level of the base and both revision-B partitions
were signed off (``SIGNOFF PASS``), and flat timing across the hierarchy
passes (setup +8.6 ps, hold +6.7 ps). Revision B's top was built and
its flat timing passes (setup +8.6 ps, hold +10.1 ps), but its sign-off had
not finished when the run was recorded, so it is not signed off. The smallest
margins are the search's hold (+4.8 ps at FF inside the block) and
revision B's search ECO (294 cells of the 300 allowed).
``signoff/pending`` holds each open row with its figure.
