place_r1
========

All three levels placed from commit ``7883128`` at eight threads, with the
slice's drain chain, the per-lane operand registers, the zoom pins of 3 + 2
bits and the top's reset and transfer pipelines.

.. code-block:: text

   bre_slice placed, SS 0.63 V 100 C, placement parasitics, ideal clocks
   wns max -34.41
   tns max -245.77
   rounding stage: part_im[21]$_DFF_P_/D  852.80  230.83  621.97 (MET)

   bre_search placed, SS 0.63 V 100 C, placement parasitics, ideal clocks
   wns max 0.00

   bre_top placed, SS 0.63 V 100 C, placement parasitics, ideal clocks
   wns max -41.69
   tns max -45.12
   res_valid (output)        533.00  574.69  -41.69 (VIOLATED)
   u_slice3/rst_n            476.26  479.69   -3.43 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - level
     - WNS before (ps)
     - WNS now (ps)
     - placed instances
     - global-route overflow
   * - ``bre_slice``
     - -246 (three lanes)
     - -34
     - 20,390
     - 0
   * - ``bre_search``
     - -73
     - 0
     - 18,310
     - 0
   * - ``bre_top``
     - -725 (``place_top0``)
     - -42
     - 18,804 of its own, with 5 blocks
     - not known, see below

Every level is within 5% of the period (47 ps) at SS after placement, before
``repair_timing`` and without a clock tree. The rounding reserve holds with
622 ps. Both partitions route globally with no overflow and use 25% and 22% of
their routing resources.

The top's global route did not converge. It entered overflow repair
(GRT-0101) and had run 16 of 50 extra iterations after about 12 minutes when
we stopped it, so its congestion map and overflow figure are missing. The
route has two aggravations that the next run must remove: the top's own scan
flops still share one tie net of 3,353 pins, because the top's chains are not
stitched through the partitions yet, and the top's power straps take 45% of
M6, the only horizontal layer over the partitions, where both copies of the
512-bit beat bus run side by side west of ``u_slice0``.

To see the buses alone we routed the placed top again with
``scripts/top_route_probe.tcl`` (eight threads), which leaves the scan tie
out. It finished in about nine minutes with heavy overflow:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Total Overflow
   M2        307228   259915     84.60%           125713
   M4        287112   154973     53.98%            68772
   M6        661879   544322     82.24%            28630
   M7       1668724     6742      0.40%               63
   Total    3564797  1146130     32.15%           223185

The overflow sits at x = 0 to 150 um (west region, ``u_slice0`` and the
channel after it), and the nets named in it are mostly ``wr01_data``. Every
slice takes its beats on the west edge of its master, so ``u_bank01`` in the
channel between ``u_slice0`` and ``u_slice1`` sends the bus back west over
``u_slice0`` while the feed to ``u_bank01`` and ``u_bank23`` runs east over
it: three copies of the 512-bit bus share M6 there. The next floorplan gives
each slice a bank beside its own beat pins (west region, the two channels
that the slices' west master edges face, and the east region), so one copy
of the bus runs the strip with a tap at each bank.

The top's worst path is ``res_valid``: the east copy of the port gate is
placed away from the east edge. The partition resets of slices 2 and 3 miss
by 3 ps from ``u_bank23``.
