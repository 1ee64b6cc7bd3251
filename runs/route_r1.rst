route_r1: first full pass of the partitions
===========================================

Both partitions went from the trial netlist through the clock tree, timing
repair, routing, GDS and timing views of all three corners, and the full
sign-off command ran on each (commit ``a9f2b67`` flow, slice netlist of
commit ``8c54614``). Both end SIGNOFF OPEN: every miss is on
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bre_slice``
     - ``bre_search``
   * - die (um)
     - 134.784 x 133.920
     - 150.336 x 133.920
   * - utilization (cells and SRAMs over core)
     - 50.3%
     - 48.3%
   * - placed cells (taps and fill left out)
     - 21,063
     - 20,101
   * - setup slack at SS, function mode
     - +8.7 ps
     - +28.4 ps
   * - hold slack at FF
     - -3.1 ps (11 endpoints)
     - -22.6 ps (44 endpoints)
   * - clock latency at SS, skew
     - 350 ps, 197 ps
     - 334 ps, 256 ps
   * - port register spread at SS (limit 47 ps)
     - 139 ps
     - 121 ps
   * - router and DRC violations
     - 0 and 0
     - 0 and 0
   * - static IR drop (limit 1%)
     - 0.55%
     - 0.54%
   * - power at TT (workload)
     - 22.5 mW
     - 15.3 mW

Clock tree
----------

The first tree gave the lanes' held operands 490 ps of latency at SS against
160 ps for the ungated flops::

   515.77 source latency g_lane[0].u_lane.held_im[14]$_DFF_P_/CLK ^
  -158.29 target latency part_im[2]$_DFF_P_/CLK ^

Synthesis had put a clock gate of its own behind each lane's wrapper gate, so
those flops sat two subtrees deep. Synthesis now gates only groups of 80
flops or more, which leaves no gate behind a wrapper's gate, and the spread
fell to 210 ps. The SRAMs first got a macro tree of their own, which clocked
them 120 ps after the registers that write them at FF (hold -123 ps at
``wd_in``). With ``-no_insertion_delay`` they join the register tree.

Hold repair with setup violations allowed put delay cells on flop outputs
that also feed the lanes' operand muxes, and setup fell from +12 to -157 ps
(TNS -40 ns). Without that option the slice ends the tree stage at +11.6 ps
setup and +8.7 ps hold (504 hold buffers), the search at +10.2 and +8.6
(3,025, mostly at the SRAM inputs).

Scan
----

``scripts/scan_shift.sh`` on both final netlists: every chain traced and
shifted end to end, slice 8 x 269 flops (all inverting), search 7 x 544 and
one of 539. The chains run from ``scan_in[j]`` to ``scan_out[j]`` with no
second driver on the ports since placement removes the RTL's ties.

What is open
------------

* Hold at FF: the input ports of the slice's write register (-3.1 ps) and
  the search's SRAM inputs (-22.6 ps). The flow's own estimate after routing
  did not see them. An ECO stage that repairs hold on extracted wires was
  tried on a copy of the routed slice: 100 hold buffers and 1,474 nets to
  route again, but its incremental global route had not ended after 30
  minutes and was stopped. It is not part of the flow yet.
* Clock spread at the port registers (139 and 121 ps against 47 ps) and
  clock pin slew at TT (199.7 and 79.2 ps against 60 ps). The tree builder
  balances gated and free branches only coarsely.
* Slew on the search's flag column (2.44 ns): the kept flag buffer drives all
  256 flops, and repair skips a net that a tie holds constant. The column
  needs a buffer tree of its own behind the kept buffer.
* Gate-level simulation of the search: the top's bench runs the slices as
  RTL, and the slice's turnaround assertion fires at time 0 from random
  starts, before the first reset reaches the slice. Arming the check at the
  first reset fixes it, but changes the slice's netlist text, so it waits
  for the next slice build.

Pictures
--------

``route_r1/final_bre_slice.png`` and ``route_r1/final_bre_search.png`` show
the routed partitions without supply nets (``flow/finish.tcl``).
