Run release_r5: one make signoff from a clean checkout of 7729d3a
==================================================================

``make signoff`` was started on a fresh clone of commit ``7729d3a`` with an
empty ``build/`` (a folder of its own under ``/var/cache``), at 14:53 in
session 17, on a machine that had been replaced since session 16 (nothing
of ``release_r4``'s build was on it). ``7729d3a`` carries the flow fixes
that ``release_r4`` asked for:

- the hold stage (port register clock step on the routed extraction, hold
  read at FF in one-corner sessions per mode, delay-cell repair) for every
  level, where the top alone had it (``02b388d``);
- the touchup's second pass of slew and setup rounds on the routed
  extraction (``0142a88``);
- the hold repair's fallback: a real miss that the smallest delay cell
  covers takes that cell alone where setup allows twice its listed delay
  and 5 ps (``0142a88`` asked 10 ps; ``7729d3a`` lowered it to 5 ps after a
  repair trial on ``release_r4``'s top had left ``skid_data_q[499]`` at
  -0.6 ps with 39.8 ps of setup).

No scratch trial ran beside it. The CI of ``faa74cd`` (documents only)
ran at 4 threads from 14:57 to 15:12.

Changes to the clone during the run
-----------------------------------

Only ``signoff/pending`` was changed, and only between sign-off runs:

- at 17:25, after both base partitions' sign-off runs, the rows
  ``bre_slice:slack``, ``bre_search:slack``, ``bre_search:clocks``,
  ``bre_search:record`` and ``bre_top:levels`` were taken out, since
  nothing failed under the partitions' rows any more (each run failed
  only with "nothing fails under the pending row ...: remove the row"),
  and the top's row was narrowed to ``bre_top:slack:hold/*/FF``;
- at 18:37, once the top's hold repair had left no endpoint (383 listed,
  394 delay cells, 0 left), the top's row was taken out as well.

Both base partitions were then signed off again by hand with the recipe's
command, the search with ``--record`` since its setup and hold slacks had
moved by more than 2% of the period (``runs/signoff.csv`` from that run is
committed). Revision B's partitions and the top were signed off by the
recipe itself, on the changed list.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - job
     - ended
     - result
   * - synthesis of both partitions, strip
     - 14:53
     - slice 17,076 cells, search 14,542 (synthesis)
   * - ``bre_slice`` layout and views
     - 16:04
     - built
   * - ``bre_search`` layout and views
     - 16:40
     - built
   * - sign-off of both base partitions (recipe)
     - 17:03 and 17:25
     - ``SIGNOFF FAIL bre_slice (not signed off): 27 passed; failed:
       slack``; ``SIGNOFF FAIL bre_search (not signed off): 25 passed;
       failed: slack, clocks; open: record``: slack and clocks failed only
       on their pending rows, under which nothing failed
   * - sign-off of both base partitions again (by hand, the list changed)
     - 17:47 and 18:08
     - ``SIGNOFF PASS bre_slice: 28 passed``; ``SIGNOFF PASS bre_search: 27
       passed`` (with ``--record``, so record is not applicable)
   * - revision B of both partitions, built and signed off (recipe)
     - 18:37 and 18:57
     - ``SIGNOFF PASS bre_slice-revb: 29 passed``; ``SIGNOFF PASS
       bre_search-revb: 29 passed``
   * - ``bre_top`` layout and views
     - 19:05
     - built
   * - turnaround, four-state, scan shift of the base (by hand)
     - 19:11
     - all pass (turnaround 15 cycles, period 529)
   * - flat timing of the base (by hand, on the top's sign-off folder once
       its layout and parasitics were written)
     - 19:20
     - pass
   * - sign-off of ``bre_top`` (recipe, from 19:06)
     - 20:23 (DRC 4,500 s)
     - ``SIGNOFF PASS bre_top: 29 passed``
   * - revision B's top, built and signed off (recipe)
     - built 20:03; sign-off from 20:23, unfinished at landing
     - slack 30 of 30, clocks 13 of 13, LVS, mutants and every other item
       finished by 20:46 passed; DRC, levels and record had not finished,
       and the verdict is not recorded

Partitions
----------

.. list-table::
   :header-rows: 1

   * - level
     - setup, SS (ps)
     - hold (ps)
     - power (mW)
     - port register spread, SS (ps)
     - static IR drop (VDD)
   * - ``bre_slice``
     - +18.4
     - +13.5
     - 23.0
     - 37.9
     - 0.41%
   * - ``bre_search``
     - +42.3
     - +4.8
     - 16.6
     - 27.9
     - 0.41%
   * - ``bre_slice-revb``
     - +17.3
     - +10.8
     - 23.0
     - 37.8
     - 0.41%
   * - ``bre_search-revb``
     - +31.9
     - +10.7
     - 16.6
     - 28.0
     - 0.42%

Worst paths (sign-off):

::

    bre_slice   setup/func/SS +18.4 ps  g_quarter[0].u_quarter.port[1] to g_lane[0].u_lane.sample[29]
    bre_slice   hold/func/FF  +13.5 ps  g_lane[0].u_lane.held_im[14] to part_im[2]
    bre_search  setup/func/SS +42.3 ps  sum_re0[7] to u_power.terms[15]
    bre_search  hold/func/FF   +4.8 ps  part2_im[7] to input_im[55]

The slice's touchup read 3 input pins over its 304 ps slew target on the
routed extraction, sized 3 cells and routed 9 nets again; its hold stage
listed no endpoint. The search's hold stage listed 119 endpoints (the scan
inputs' paths that ``release_r4`` failed at -16.5 ps) and put in 119 delay
cells; its port register spread fell from 48.6 to 27.9 ps.

The search's hold of +4.8 ps is the smallest margin of the run. Flat
timing at the top (below) reads the search's inputs from the top's
drivers and finds no hold miss inside it.

Top
---

Tree stage and hold stage on the routed database: the output stage's
clock gate took two step buffers (18 port register groups at -68.4 to
-52.7 ps), late local groups shed one or two step buffers each, and after
the touchup the port registers stood at -15.3 to +28.2 ps from the
registers' mean of 739.3 ps. The hold repair listed 383 endpoints and put
in 394 delay cells, leaving none.

Sign-off, ``SIGNOFF PASS bre_top: 29 passed; not applicable: lock,
frozen, antenna, rebuilt, faults``; levels passed on the partitions' second
runs, record within 2% of the recorded figures:

.. list-table::
   :header-rows: 1

   * - item
     - ``release_r4``
     - ``release_r5``
   * - setup, SS
     - +4.9 ps
     - +8.6 ps (``u_snap_in.skid_valid_q`` to ``head_data_q[498]``)
   * - hold, FF, function
     - -2.9 ps (six snapshot inputs)
     - +10.0 ps (``g_bank[1].u_bank/wr_data[252]`` to ``u_slice1/wr_data[252]``)
   * - hold, FF, shift
     - -2.7 ps
     - +6.7 ps (``s_axil_wdata[5]`` to ``u_axil_regs.w_data_q[5]``)
   * - port register spread, SS
     - 46.2 ps
     - 28.8 ps (limit 47.15 ps; ``axil_phase`` at 768.0 ps, mean 739.2 ps)
   * - clock slew, TT
     -
     - 32.4 ps (limit 60 ps)
   * - static IR drop (VDD, VSS)
     - 1.38%, 1.26%
     - 1.37%, 1.26%
   * - power (TT)
     - 127.3 mW
     - 127.2 mW

DRC (258 rules of the deck), LVS, equivalence, the RTL comparison, gate
simulation and mutants passed.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - turnaround (by hand)
     - pass: 15 cycles, snapshot period 529 cycles (all eight stage
       settings run)
   * - four-state (by hand)
     - pass at all three levels
   * - scan shift, base (by hand)
     - pass at all three levels
   * - flat timing, base (by hand, 19:17 to 19:20)
     - pass in all four sessions: setup +8.6 ps (SS,
       ``u_snap_in.head_data_q[498]``), hold +6.7 ps (shift, FF,
       ``u_axil_regs.w_data_q[5]``), +10.1 ps in function at FF
       (``runs/release_r5/flat_timing.txt``)
   * - scan shift, revision B (by hand, 20:03 to 20:07)
     - pass at all three levels
   * - ``make targets`` (by hand, 20:23)
     - FAIL, 28 of 29 rows: revision B's top ECO cells could not be read,
       since its sign-off report did not exist yet (its sign-off was
       running). Every other row passes: the partition clock rows
       (``u_slice1`` +25.4 ps from the top's mean, spread over the
       partitions' registers 36.2 ps), port register skew at all three
       levels (slice 37.9, search 27.9, top 28.8 ps), revision-B ECO cells
       of the slice (128) and the search (294 of the 300 allowed; 234 in
       ``release_r4``, the hold stage's delay cells now among them)
       (``runs/release_r5/targets.txt``)
   * - flat timing of revision B
     - pass in all four sessions: setup +8.6 ps, hold +10.1 ps
       (``runs/release_r5/flat_timing_revb.txt``)

Weaknesses seen
---------------

- The search's hold margin at sign-off is +4.8 ps (``part2_im[7]`` to
  ``input_im[55]``), within the 4 to 6 ps by which flat timing has read
  hold inside a block worse than the block alone; flat timing of this run
  reads no hold miss inside the search.
- Revision B's search ECO added 294 cells against a limit of 300.
- The partitions' first sign-off runs in this clone failed only on
  pending rows under which nothing failed; the rows were removed from
  the clone and the runs repeated, as above, and the committed list is
  the clone's.
