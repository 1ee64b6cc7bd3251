Run release_r1: one make signoff from a clean checkout of 9a12f01
==================================================================

``make signoff`` was started on a fresh clone of commit ``9a12f01`` with an
empty ``build/`` (a folder of its own under ``/var/cache``), at 08:40 in
session 12. It builds both revisions of every level side by side and signs
each off with the sign-off command. It ended at 13:34, four hours and 54
minutes after its start, with every job run. Commit ``9a12f01`` predates
this session's changes to the views, the touchup and the ECO stage
(``views_r9.rst``), so its tops are timed on views that ``views_r9`` found
optimistic.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - job
     - ended
     - result
   * - synthesis of both partitions, strip
     - 08:40
     - slice 141.696 x 127.44 um, as in ``route_r7``
   * - ``bre_slice`` layout
     - 09:18
     - built
   * - ``bre_search`` layout
     - 09:50
     - built
   * - sign-off of both base partitions
     - 10:32
     - ``SIGNOFF PASS bre_slice: 28 passed``; ``SIGNOFF FAIL bre_search
       (not signed off): 27 passed; failed: record``
   * - revision B of both partitions, built and signed off
     - 11:27
     - ``SIGNOFF PASS bre_slice-revb: 29 passed``; ``SIGNOFF PASS
       bre_search-revb: 29 passed``
   * - ``bre_top`` layout
     - 11:51
     - built; the flow's own final report shows ``search_part[3][5]/D`` at
       388.98 ps (limit 320 ps)
   * - sign-off of ``bre_top`` (beside revision B's top)
     - 12:54
     - ``SIGNOFF FAIL bre_top (not signed off): 27 passed; failed:
       electrical, levels``
   * - revision B's top, built
     - 12:54
     - built; its sign-off (8 jobs) started then
   * - sign-off of revision B's top
     - 13:24
     - ``SIGNOFF FAIL bre_top-revb (not signed off): 27 passed; failed:
       frozen, electrical, record``

Partitions
----------

.. list-table::
   :header-rows: 1

   * - level
     - setup, SS (ps)
     - hold (ps)
     - power (mW)
     - against the record
   * - ``bre_slice``
     - +16.8
     - +14.6
     - 23.0
     - every figure as recorded (the database repeats ``route_r6``'s)
   * - ``bre_search``
     - +39.5
     - +7.6
     - 16.6
     - setup outside 2% of the period of ``route_r6``'s +20.3 ps
   * - ``bre_slice-revb``
     - +16.6
     - +14.6
     - 23.0
     - within
   * - ``bre_search-revb``
     - +28.4
     - +7.5
     - 16.6
     - within

The slice's final database is byte for byte the one of ``route_r6``. The
search's differs, as the clean build of ``route_r9`` did, because commit
``3070b83`` keeps the old guides of nets whose cells the touchup only sized;
its one failing item is the record. Its setup and hold figures were then
recorded from this run (``signoff run signoff/bre_search.toml --only slack
--record``, commit ``c274882``).

Top
---

The top was built from scratch on these partitions at 8 threads (tree to
views in about two hours). Its sign-off:

.. list-table::
   :header-rows: 1

   * - item
     - ``release_r1``
     - ``route_r9`` (recorded)
   * - setup, SS
     - +27.1 ps
     - +10.7 ps
   * - hold
     - +8.0 ps
     - +6.0 ps
   * - slew over 320 ps
     - 1 pin, ``search_part[3][5]/D`` at 389 ps (both modes, SS)
     - none
   * - port register clock spread
     - 35.3 ps (limit 47.15 ps)
     - 35.0 ps
   * - static IR, VDD
     - 1.39%
     - 1.38%
   * - power
     - 127.2 mW
     - 127.3 mW
   * - DRC, LVS, equivalence, record
     - pass
     - pass
   * - levels
     - fails: the search's report says FAIL (its record figure)
     - pass

The slew miss is the one of revision B's top in ``route_r9``: a top
register that a ``u_slice3`` output drives directly, on a net that no stage
after the touchup's routing checks again. A second touchup pass that
buffers such pins on the extraction was tried in ``views_r9`` and taken out,
since its own routing pushed another pin to 627.9 ps. The miss is on
``signoff/pending`` as ``bre_top:electrical``.

On this top, 18 loads of partition outputs read over 200 ps at SS, every
one a ``search_part`` register fed by ``u_slice0`` or ``u_slice3`` (257.9 to
287.0 ps) but for the 389 ps pin and two scan inputs of bank 2. The ECO
stage repairs slew to 288 ps (its 10% margin), so these nets sit at the
edge and the routing after it spreads them. The ECO stage now puts a buffer
beside the pin of every partition output whose loads read over 240 ps
(commit ``40d88f6``). Tried on ``route_r9``'s database after its
clock step, on the new views and without the stage's repairs ahead of it,
the step buffered 39 nets and placed them; no full build has run it yet.

Revision B's top
----------------

Setup +27.1 ps, hold +10.0 ps, power 127.4 mW; the gate-level runs, levels,
DRC, LVS and equivalence pass. Three items fail:

* frozen: ``clk_local_3625969`` changed from ``BUFx4_ASAP7_75t_L`` to
  ``BUFx6f_ASAP7_75t_L`` in place. The frozen touchup sized a clock-tree
  buffer for setup, because the timer's ``is_clock`` reads 0 on the tree's
  buffers; since commit ``faab461`` the touchup takes a cell with a pin on
  a clock net as not sizable (``bre_top-revb:frozen`` on
  ``signoff/pending``).
* electrical: ``route_r9``'s pin over the slew limit is not over it in
  this build, and the pending row for it then fails the check by itself.
  The row was removed.
* record: setup +27.1 ps against the +4.9 ps recorded from ``route_r9``.

Cells counted by the sign-off command's frozen check against the base of
the same run: slice 128 added and 23 removed, search 235 added, 7 removed
and 3 resized, top 14 added and 3 resized (limits 300 and 100; ``route_r9``:
search 245 added, top 15).


Own checks
----------

``make own_checks`` ran at 13:34, four hours and 54 minutes after the start,
and the target ended with ``Error 1``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make turnaround``
     - pass: 15 cycles, period 529 cycles, every record equal to the model's
   * - ``make fourstate``
     - pass
   * - ``make scan_shift``, ``make scan_shift_revb``
     - pass at all three levels of both revisions
   * - ``make flat_timing``
     - fail: setup -30.1 ps at SS into ``u_search/peak_margin[0]`` (2
       endpoints) and hold -4.8 ps at FF on 108 beat-bus endpoints into the
       slices (``u_slice2`` worst), both modes
   * - ``make flat_timing_revb``
     - fail: setup -78.2 ps into ``u_search/peak_margin[1]``, hold -4.8 ps
       (111 endpoints)
   * - ``make targets``
     - 27 of 28 rows; the partition-pin spread, 91.5 ps

The flat misses are the ones ``views_r9`` explains: the top's sign-off on
this commit's views passed setup (+27.1 ps) and hold (+8.0 ps) where flat
timing finds the margin input 30.1 ps short even in the base and the beat
bus 4.8 ps short of hold. Excerpts: ``release_r1/flat_timing.txt``,
``release_r1/flat_timing_revb.txt`` and ``release_r1/signoff_verdicts.txt``;
the layout picture of this run's base top is
``release_r1/final_bre_top.png``.
