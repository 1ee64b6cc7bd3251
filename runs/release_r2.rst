Run release_r2: one make signoff from a clean checkout of f538fb6
==================================================================

``make signoff`` was started on a fresh clone of commit ``f538fb6`` with an
empty ``build/`` (a folder of its own under ``/var/cache``), at 14:45 in
session 14, on a new machine. It is the first build with the views that
carry the derates and the input transition (``872cfaa``, ``views_r9``),
the touchup's clock-net guard (``faab461``) and the ECO stage's buffers on
partition outputs (``40d88f6``). Run ``gates_r1`` used 4 threads beside it
for part of the time (the search's jobs and the top's first stages), so the
times below are longer than ``release_r1``'s.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - job
     - ended
     - result
   * - synthesis of both partitions, strip
     - 14:45
     - slice 141.696 x 127.44 um, as in ``release_r1``
   * - ``bre_slice`` layout and views
     - 15:45
     - built
   * - ``bre_search`` layout and views
     - 16:22
     - built
   * - sign-off of both base partitions
     - 17:15
     - ``SIGNOFF PASS bre_slice: 28 passed``; ``SIGNOFF PASS bre_search:
       28 passed``
   * - revision B of both partitions, built and signed off
     - 18:38
     - ``SIGNOFF PASS bre_slice-revb: 29 passed``; ``SIGNOFF PASS
       bre_search-revb: 29 passed``
   * - ``bre_top`` layout
     - 18:39
     - built
   * - sign-off of ``bre_top`` (beside revision B's top)
     - 19:59
     - ``SIGNOFF FAIL bre_top (not signed off): 28 passed; failed:
       electrical``: the pending row ``bre_top:electrical`` had nothing
       left under it
   * - revision B's top, built
     - 19:27
     - built; its sign-off (8 jobs) started at 19:59
   * - ``make flat_timing`` (run by hand on this build at 20:00, ahead of
       the target's own checks)
     - 20:02
     - PASS, setup +16.8 ps, hold +6.1 ps
   * - turnaround, four-state and scan shift (run by hand on this build
       from 18:46)
     - 18:50
     - pass
   * - ``make flat_timing_revb`` and ``make scan_shift_revb`` (by hand)
     - 20:09 and about 20:20
     - both pass

Partitions
----------

.. list-table::
   :header-rows: 1

   * - level
     - setup, SS (ps)
     - hold (ps)
     - power (mW)
     - port register spread (ps)
     - against ``release_r1``
   * - ``bre_slice``
     - +16.8
     - +14.6
     - 23.0
     - 30.8
     - every figure the same
   * - ``bre_search``
     - +25.5
     - +10.5
     - 16.6
     - 37.0
     - setup +39.5 ps and hold +7.6 ps there; within the record's bounds
   * - ``bre_slice-revb``
     - +16.6
     - +14.6
     - 23.0
     - 30.9
     - the same
   * - ``bre_search-revb``
     - +22.3
     - +10.9
     - 16.6
     - 36.8
     - setup +28.4 ps and hold +7.5 ps there

The search's database differs from ``release_r1``'s again (the build does
not repeat at 4 threads; see ``route_r6``), and its figures stay within the
bounds of the ones recorded from ``release_r1``. Cells counted by the
frozen check of revision B against the base: slice 128 added and 23
removed, search 236 added, 7 removed and 3 resized (limit 300).

Top
---

The top was built from scratch on these partitions at 8 threads. Its
sign-off passed every item but one: the pending row ``bre_top:electrical``
(``release_r1``'s pin at 389 ps) had nothing failing under it, and a row
with nothing under it fails its check. No pin is over the slew limit: the
ECO stage's buffers on partition outputs (``40d88f6``) took the nets that
``release_r1`` left between 258 and 389 ps. The row is removed.

.. list-table::
   :header-rows: 1

   * - item
     - ``release_r2``
     - ``release_r1``
   * - setup, SS
     - +22.2 ps
     - +27.1 ps
   * - hold
     - +6.1 ps (shift, FF)
     - +8.0 ps
   * - slew over 320 ps
     - none
     - 1 pin, ``search_part[3][5]/D`` at 389 ps
   * - port register clock spread (function, SS)
     - 36.8 ps (limit 47.15 ps)
     - 35.3 ps
   * - static IR, VDD
     - 1.38%
     - 1.39%
   * - power
     - 127.3 mW (108.6 mW of it in the partitions)
     - 127.2 mW
   * - DRC, LVS, equivalence, levels, record
     - pass (``route_r9``'s recorded figures)
     - levels failed on the search's record

This top is timed on views that carry the derates and the input
transition. Flat timing of its sign-off databases (``make flat_timing``)
passes in both modes at both corners: setup +16.8 ps at SS into
``u_slice2``, hold +6.1 ps at FF in shift mode. ``release_r1``'s misses, the
search's margin input (-30.1 ps) and the beat bus into the slices at FF
(-4.8 ps), pass here; this top's repair stages timed them on the new
views. Excerpt: ``release_r2/flat_timing.txt``.

The flow's own final report of the top (``final_timing.rpt``, both corners
in one session) reads setup -132.6 ps at ``u_axil_regs.bvalid_q/SI`` and
hold -239.8 ps at FF on ``s_axil_rdata[21]/SI`` from ``records_held[5]``;
a session of the fast corner alone reads the same hold path at +13.4 ps and
the sign-off command's own runs pass both. The report with both corners is
not a sign-off figure; why it differs was not found in this session.

Revision B's top and the own checks
-----------------------------------

Revision B's top sign-off and the target's own checks (scan shift of
revision B, flat timing of revision B, targets) were still running when
this record was first written (20:06). By 20:10 revision B's sign-off had
reported 22 of its checks: slack, corners, clocks, equivalence, gate-level
simulation, power and the rest passed, and two failed on pending rows
alone. ``electrical`` failed on the base's row ``bre_top:electrical``
(nothing under it; removed, as above), and ``frozen`` on
``bre_top-revb:frozen``: nothing fails under it, so the touchup's
clock-net guard (``faab461``) keeps the clock tree as the base left it, and
the row is removed. By 20:20 routing, IR, mutants and LVS had passed as
well; DRC, levels and record had not reported when this record was last
written, so the verdict of revision B's top is not known here.

``make scan_shift_revb``, run by hand from 20:09, passes at all three
levels of revision B.

``make flat_timing_revb``, run by hand at 20:08 on the sign-off folder of
revision B's top (its netlist and extraction were written by then),
passes in both modes at both corners: setup +16.6 ps at SS into
``u_slice3``, hold +8.1 ps at FF. ``release_r1``'s miss at the search's
margin input (-78.2 ps; -111.4 ps in ``route_r9``) is gone: this is the
first revision-B top built on the new views, and its stages repaired what
they showed. The row ``flat_timing_revb`` is removed. Excerpt:
``release_r2/flat_timing_revb.txt``. ``make targets`` needs revision B's
finished report and had not run.
