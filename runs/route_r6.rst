Run route_r6
============

A rebuild of every level from an empty build folder on a new machine, on the
flow of commit ``d5371fb`` for the partitions. The partitions ran at 4
threads and the top at 8. Three findings from ``route_r5`` went into it: the
timing views now carry their wires, the top's partition clock pins move up
the trunk to meet the views' longer insertion delays, and the top gets a hold
stage in one-corner sessions after an ECO stage that keeps the unchanged
nets' wires.

Partitions
----------

Both partitions were signed off on this build and recorded with
``--record``:

    SIGNOFF PASS bre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bre_search: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - slice ``route_r5``
     - slice ``route_r6``
     - search ``route_r5``
     - search ``route_r6``
   * - setup slack at SS (ps)
     - +22.2
     - +16.8
     - +31.6
     - +20.3
   * - hold slack (ps)
     - +14.5
     - +14.6
     - +9.0
     - +11.0
   * - cell area without SRAMs (um2)
     - 3,081.2
     - 3,038.1
     - 3,691.2
     - 3,690.9
   * - power, workload at TT (mW)
     - 23.0
     - 23.0
     - 16.6
     - 16.6

The ``route_r5`` figures in this table are those of the worktree build that
was signed off.

Views with their wires
----------------------

The views are written in a session of one corner each. In such a session the
timer did not use the extraction until it was written out as SPEF and read
back, so every view before this run held cell delays only. With the SPEF read
back, the views' insertion delays (``max_clock_tree_path``) are:

.. list-table::
   :header-rows: 1

   * - partition
     - SS (ps)
     - FF (ps)
   * - ``bre_slice``
     - 326.7
     - 218.9
   * - ``bre_search``
     - 389.7
     - 270.7

The slice's SS figure was 222 ps without the wires. The top's tree balanced
the partitions against the old figures in every earlier run, which is one
cause of the hold misses into the partitions' inputs in ``route_r5``'s flat
timing.

Top clock tree
--------------

On the taps beside them, the partitions' registers came 19 to 138 ps after
the top's mean of 831 ps (placement estimates at SS). The first tree of this
run moved each late pin in one step to the net of its chain whose driver's
output arrival came nearest the mean. The driver's output is not the pin,
and the wire from a pad to a partition's clock pin (21.8 fF in the slice's
view) took 50 to 90 ps:

    cts: u_slice1 registers +75.2 ps from the top's mean, clock pin moved up to clk_pad_2_2_net (-13.6 ps)
    cts: round 0, u_slice1 registers +99.9 ps from the top's mean 831.1 ps

That run was stopped in global routing. The tree now moves a late pin one
net up a round and measures it at the pin again, and pads an early one:

    cts: round 3, u_slice1 registers +33.9 ps from the top's mean 827.9 ps, clock pin moved up to clk_pad_2_0_net
    cts: u_search registers -12.7 ps from the top's mean 804.3 ps
    cts: u_slice0 registers +10.3 ps from the top's mean 804.3 ps
    cts: u_slice1 registers +3.5 ps from the top's mean 804.3 ps
    cts: u_slice2 registers +27.4 ps from the top's mean 804.3 ps
    cts: u_slice3 registers +21.0 ps from the top's mean 804.3 ps

Moving the pins off the trunk's pads took load off the trunk, and the top's
mean came 22 ps earlier. These are placement estimates; the sign-off limit
of 47.2 ps is judged on the routed extraction.

Reproducibility
---------------

The change to the tree stage re-keyed the partitions' tree stage too, whose
partition code did not change. Both partitions' trees were rebuilt at the
same thread count and did not come out equal to the first build's, so their
routing stage would have run again. The top was therefore built on the
signed-off partitions with ``make final LEVEL=bre_top THREADS=8
PARTITION_THREADS=4 -o top_views``. A clean build of a later commit rebuilds
the partitions from the tree stage on, and gives databases that have not
been signed off. Earlier runs had reproduced a partition's tree exactly
(``route_r5``); why this one did not was not found.

Top routing
-----------

Global routing after the tree ended with no overflow (21.7% of the resources
used, 781,852 um of wire). On its routes the worst setup slack was -203.1 ps
at SS on 210 endpoints of the snapshot input (``u_snap_in.head_data_q``),
which repair brought to +5.0 ps. The shift path from ``scan_in`` to
``u_axil_regs.bvalid_q/SI`` stayed at -304.9 ps of hold in the flow's own
session, which reads the divided clock's latency mixed between the corners.

Each repair grows the top's cells, and each legalization after it moves more
of them in the full west region:

.. list-table::
   :header-rows: 1

   * - legalization
     - cells
     - average move (um)
     - largest move (um)
     - HPWL change
   * - placement
     - 11,453
     - 8.2
     - 81.9
     - +3%
   * - tree, after the branches
     - 14,533
     - 0.5
     - 75.1
     - +1%
   * - tree, after repair
     - 18,684
     - 1.2
     - 24.6
     - +6%
   * - routing, after repair on global routes
     - 20,291
     - 2.3
     - 168.5
     - +14%

The tree stage's hold repair found 4,816 endpoints under its margin at FF
and inserted 4,162 hold buffers. Its worst path before repair, from
``snap_data[490]`` to ``u_snap_in.skid_data_q[490]``, starts at the clock of
the register that sign-off takes as the mean (``g_bank[2].u_bank.wr_data``,
465.8 ps at FF), while the skid register is clocked at 553.2 ps behind six
step buffers that lift it to the mean at SS:

    -78.85   slack (VIOLATED)

The step buffers balance the port registers at SS only, and at FF they
leave them later than the mean, which every input path then pays for with
hold buffers. The repair adds about 4,150 cells,
and the routing stage's legalization then costs 14% of the wire length. This
was read from the logs only; the density of the west region after each step
was not measured in this run. The second global route, after repair, ran
about 50 minutes and stopped:

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Its congestion report lists 1,483 congested cells of the routing grid, every
one of them between x = 0 and 31 um, in the west region where the 512
snapshot inputs enter and the skid registers sit (horizontal congestion on
the beat bus and on the repair's nets). The first global route, before the
hold buffers of the routing stage and its legalization, had no overflow.
The top of this run therefore has no routed database, and the ECO stage
that keeps wires and the hold stage have not run on a full build. No top
figure of this run is signed off. The step buffers' SS-only balance and the
hold buffers it costs in the west region are the cause to fix next, at the
tree stage, before routing again.

Revision B
----------

The revision-B partitions were built on this run's base databases with
``make revb_final``. The ECO scripts counted:

.. list-table::
   :header-rows: 1

   * - level
     - added
     - removed
     - moved or resized
     - counted (limit 300)
   * - ``bre_slice``
     - 128
     - 23
     - 0
     - 151
   * - ``bre_search``
     - 227 (7 flops)
     - 7
     - 2
     - 236

The first sign-off runs passed every check but ``record``, which has no
revision-B row until a run with ``--record``, and, in the search, ``frozen``:

    fail placement: 1 changes: place1622 (was 61.182 59.67 MX, is 61.128 59.67 MX)

The touchup stage had sized a driver beside the buffer ``place1622`` and the
legalizer moved it 54 nm. It is listed under ``[frozen]`` ``except`` with
that reason.

The second runs, with ``--record``, signed off both revisions:

    SIGNOFF PASS bre_slice-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bre_search-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - slice base
     - slice revision B
     - search base
     - search revision B
   * - setup slack at SS (ps)
     - +16.8
     - +16.6
     - +20.3
     - +20.1
   * - hold slack (ps)
     - +14.6
     - +14.6
     - +11.0
     - +11.0
   * - cell area without SRAMs (um2)
     - 3,038.1
     - 3,050.4
     - 3,690.9
     - 3,715.3
   * - power, workload at TT (mW)
     - 23.0
     - 23.0
     - 16.6
     - 16.6

The top's revision B (``make revb_final LEVEL=bre_top``) needs the base top
and has not been built.
