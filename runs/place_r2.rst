place_r2: the top with a bank beside each slice
===============================================

``place_r1`` overflowed global routing with 223,185 because two shared banks
sent the beat bus over ``u_slice0`` three times. Each slice now has a bank
beside its beat pins, held there by a placement region, so the bus crosses
every partition once. The trial placement used the placed partition views
of ``place_r1``.

Crossings
---------

Counted from the placed nets whose pins lie on both sides of a partition:

.. list-table::
   :header-rows: 1

   * - partition
     - nets crossing
   * - ``u_slice0``
     - 548
   * - ``u_slice1``
     - 618
   * - ``u_search``
     - 551
   * - ``u_slice2``
     - 754
   * - ``u_slice3``
     - 672

Global routing of the trial placement, total overflow by the layers' reserve:

.. list-table::
   :header-rows: 1

   * - reserve on M6 and M7
     - M2
     - M4
     - M6
     - total
   * - 0.3
     - 64,916
     - 56,132
     - 20,915
     - 141,983
   * - 0.1
     - 8,808
     - 8,751
     - 9,825
     - 27,387
   * - 0
     - 1,698
     - 1,619
     - 472
     - 3,789

Over a partition M6 is the only horizontal layer, so the overflow on M2 and
M4 is demand that the router could not place on M6 there. M6 is at 55 to 78%
use. The straps on M6 now stand at 10.8 um and the top keeps a reserve of
0.1 on M6 and M7, which carry straight buses.

Placement
---------

* With regions the size of whole channels the placer kept all other cells
  out and diverged. Regions are now strips along the slice edges, sized for
  the bank at 35%.
* Timing-driven inflation overfilled the regions and the placer stopped
  with GPL-0305, so the top places for wire length alone.
* The core reset register in the west region reached bank 3 and the result
  stage across 800 um in one cycle (-468 ps). The distant regions now take
  the reset from copies of the last two pipeline stages.

Clock tree
----------

The tree builder's own topology gave the register tree 720 um of average sink
wire and 1.6 ns of latency at the divider's gate, and 8,637 hold buffers did
not repair it (RSZ-0060). The top now has its own trunk. After it the top is
at -46.6 ps setup (TNS -0.11 ns) and -1.9 ps hold with 784 hold buffers.
The trunk is a chain, so the east region is clocked about 470 ps after the
west region, which the top's port registers will show.

Run ``route_r1`` of the top reached global routing with the routed
partition views, which had not removed its overflow after 20 of 50 extra
iterations when the session ended, so the top has no detailed route, GDS or
sign-off run yet.

``place_r2/place_bre_top.png`` is the trial placement (``flow/report_placed.tcl``).
