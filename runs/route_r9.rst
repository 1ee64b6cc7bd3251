Run route_r9: the top signed off, revision B's top on a frozen touchup, and a clean build of both partitions
============================================================================================================

The top was rebuilt from its routed database of ``route_r8`` (the same
tree, placement and routing; ``make final LEVEL=bre_top THREADS=8
PARTITION_THREADS=4 -o top_views``) on the signed-off partitions of
``route_r6``. Its stages from the hold clock step on ran the flow of commit
``dd4e62e``: the hold stage's fixes of ``bd0849c`` (SDC read after the SPEF,
the clock gates' falling arc unconditioned) and ``92c0c04`` (the clock step
measures mid arrivals, and runs once more after the touchup, adding only)
had their first full build. Revision B's search and top were rebuilt on it
(``make revb_final LEVEL=bre_top THREADS=8 PARTITION_THREADS=4``) with the
flow of commit ``aeaff78`` and the touchup's input passed by its recipe
(part of ``3070b83``), and
both partitions were built once more from a clean folder to see whether a
clean checkout reproduces them. Session 11.

Base top
--------

.. list-table::
   :header-rows: 1

   * - stage
     - ``route_r8``
     - ``route_r9``
   * - ECO stage hold cells
     - 2,439 (3 rounds), 27 nets split for slew
     - 2,053 (3 rounds: 2,015, 38 and 0 endpoints under 15 ps), 27 nets
       split for slew
   * - touchup
     - 163 cells sized, 9 buffers
     - 64 cells sized, 10 buffers, 50 cells moved by legalization; six slew
       rounds (57 input pins over 304 ps at the start, 13 at the last);
       setup rounds with 30 and 14 endpoints under 10 ps
   * - hold stage, clock pass after the touchup
     - (not run)
     - 0 step buffers added; port registers -15.5 to +25.5 ps from the
       mean of 754.7 ps (slow corner, mid arrivals)
   * - hold stage, repair
     - 648 endpoints, 646 cells
     - 327 endpoints in function and 384 in shift under 10 ps at the fast
       corner; 397 delay cells, 0 left; 780 nets routed, 0 violations

The log of the first clock pass (before the ECO stage) was written over by
the second pass's; the second pass now writes ``hold_clock_final.log``.

Sign-off, ``signoff run signoff/bre_top.toml -j 3 --record``:

::

    SIGNOFF PASS bre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``route_r8``
     - ``route_r9``
   * - setup slack, SS function
     - +23.2 ps
     - +10.7 ps
   * - hold slack, worst (FF shift)
     - -35.4 ps (15 endpoints)
     - +6.0 ps
   * - hold slack, FF function
     - -23.5 ps (1 endpoint)
     - +10.0 ps
   * - clocks
     - 2 port registers 55.9 ps before the mean at SS
     - 13 of 13 items pass
   * - electrical
     - every item passes
     - every item passes
   * - IR drop, power
     - 1.39% VDD, 127.2 mW
     - 1.38% VDD (9.7 mV), 127.3 mW (108.6 mW in the partitions)
   * - DRC, LVS, routing
     - clean
     - clean (0 router violations, 0 DRC violations)

Setup lost 12.5 ps against ``route_r8``: the hold stage's delay cells and
the clock pass's placement of the snapshot registers sit on the snapshot
input paths (the touchup had left 14 endpoints there between 6.6 and
10.0 ps).

Own checks on this top
~~~~~~~~~~~~~~~~~~~~~~

- ``make scan_shift``: PASS at all three levels (8 chains each).
- ``make flat_timing``: FAIL in 2 of 4 sessions. Setup passes (+11.5 ps
  at SS into ``u_search/peak_margin[1]``). Hold: -0.2 ps at FF in function
  into ``u_slice1/g_quarter[3].u_quarter.held_data[63]`` (the beat bus from
  the top's relay flops; two endpoints under 0), and -1.3 ps at FF in shift
  at ``u_axil_regs.rresp_error_q/D`` from ``s_axil_araddr[4]``, whose input
  delay counts from a clock arrival of 449.9 ps in the flat session, where
  the partitions' registers join the choice of the reference register; the
  top's own sign-off reads +6.0 ps on its worst hold path. Was -29.0 and
  -42.7 ps.
- ``make targets``: 26 of 28 rows pass, and 27 once revision B's runs had
  ended. The slice 3 clock pin is now
  +42.3 ps from the top's mean (limit 47.2 ps; was +49.8), the top's port
  register row passes (35.0 ps). Open: the spread over the partition clock
  pins (106.8 ps; the row compares pin arrivals, which must differ by the
  views' 63 ps of insertion for the registers to line up, so it cannot pass
  while the per-partition rows do), and the revision-B ECO row of the
  search, which was read while that level's sign-off ran and is read again
  below.

Revision B
----------

The peak rule patch's compare assertion waited for no reset. In the top's
gate-level runs the search's reset comes from the top's synchronizer, whose
flops start at random values, and the assertion fired at 0 or 1 ns in
every run of ``route_r8``. It now waits for the first reset, as the base's
assertions do (commit ``ab379ff``); ``signoff run --only gatesim`` on
``route_r8``'s revision-B top then passed all 24 runs. The search's
netlist did not change.

The touchup now keeps the base's placement in revision B (commit
``dd4e62e``): a cell is sized only where its next size fits in its place,
and the stage stops with FLW-56 if legalization moves a base cell (seen to
fail on a copy whose fit test passes every size: "3 cells of the frozen
placement moved by legalization"). The revision-B touchups:

- slice: the same database as before (its finish stage found its input
  unchanged);
- search: ``place1622`` is no longer moved, so it left the ``[frozen]``
  ``except`` list of the search's revision-B configuration, which failed
  on the stale entry until then;
- top: 1 cell sized, 8 buffers, 0 cells moved; 14 cells added and 1 moved
  or resized against the base (limit 100; ``route_r8``: 80).

Sign-off, each with ``--record``:

::

    SIGNOFF PASS bre_search-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL bre_top-revb (not signed off): 28 passed; failed: electrical, levels; not applicable: antenna, rebuilt, faults, record

The search's first run failed only ``frozen``, on the stale ``except``
entry ``place1622``; with it removed the run passed (setup +20.2 ps, hold
+10.9 ps; 245 cells added, 7 removed, 3 resized in place). The slice's
database did not change, and its run of ``route_r8`` stands.

Revision B's top: setup +4.9 ps, hold +10.0 ps, frozen placement, gate-level
runs (all 24), clocks, DRC, LVS and equivalence pass; IR 1.38%, power
127.4 mW; 14 cells added and 1 resized in place against the base. Two
checks fail:

- ``electrical``: ``search_part[3][48]/D`` at 387 ps (limit 320 ps), the
  top register that ``u_slice3``'s part output drives directly. The touchup
  read it under 304 ps before its routing and at 387 ps in its report after
  it. The net was not among its 18 changed nets: the detailed router
  rerouted it while routing the touchup's buffers around ``u_slice3``, and
  no later stage repairs slew. Left open (``bre_top-revb:electrical``).
- ``levels``: the slice's revision-B report was older than the peak rule
  patch's new ``bre_search_peaks.sv`` in ``build/revb/rtl``, which the
  command counts as a change. The slice's run was repeated after this run
  (``SIGNOFF PASS bre_slice-revb: 29 passed``), and ``signoff run --only
  levels`` on revision B's top then passed.

``signoff run --only gatesim`` had passed before the rebuild; in the full
run the gate-level item passed on the rebuilt top too. The mutants item
passed, with a new survivor in revision B's RTL: ``coarse_last`` stuck at 1
as the enable of the search's ``peak_margin`` register. The benches change
the margin only between snapshots, so a margin that is loaded every cycle
reads the same; no test that changes the margin during the compare exists
yet.

Clean build of the partitions
-----------------------------

Both partitions were built from empty folders with this session's flow
(``make final LEVEL=... THREADS=4 BUILD_DIR=<scratch> -o build/strip.tcl``)
and signed off with copies of their configurations pointing at the scratch
databases (``--out`` of their own, not recorded):

- Synthesis, scan and floorplan gave the same files as ``route_r6``. The
  slice's placement differed in one mirrored cell (``DPL-0020``: 4,263
  against 4,264 instances; same script, inputs and thread count), and both
  partitions' databases differed from the tree stage on.
- Slice: ``SIGNOFF PASS bre_slice: 29 passed`` (setup +22.2 ps, hold
  +14.5 ps).
- Search: its touchup stopped on ``DRT-1231`` (no access point on
  ``u_header.gen_row[188].header_peak1[3]/SE``), the cause the ECO stage's
  routing had already met in the slice. The touchup now hands that case to
  ``eco/eco_route.tcl`` in a new session (commit ``aeaff78``), which routed
  it. Sign-off then failed the slew limit on 8 pins (331 ps against
  320 ps, loads of the buffer ``place1678``). The touchup had sized it from
  ``BUFx2`` to ``BUFx3``; with the new master the net's signature changed,
  it was routed again on the new global route's guides, and its 40 um wire
  came out with more resistance: the far loads read 324 ps before the
  size-up and 331 ps after it, though the buffer's own output slew fell
  from 250 to 174 ps. A net whose cells were only sized now keeps its old
  guides (commit ``3070b83``). The same clean search, touched up again with
  that change: ``electrical``, ``slack`` and ``routing`` pass (setup
  +40.7 ps, hold +8.7 ps), and a full run passed 28 checks and failed only
  ``record``, which had no row for the scratch configuration's name.

A clean checkout therefore gives partitions that pass every check but
differ from the recorded ones (the search's setup slack +40.7 ps against
+20.3 ps, outside the record check's 2%); the top's build on them has not
been run.

None of the signed-off databases of this run was built with the kept
guides of sized nets (``3070b83``), which changes the routing of every
touchup that sizes a cell; the stages of all levels are re-keyed by it, and
a build of that commit will differ from these databases.

Own checks on revision B
~~~~~~~~~~~~~~~~~~~~~~~~

- ``make scan_shift_revb``: PASS at all three levels.
- ``make flat_timing_revb``: FAIL in 3 of 4 sessions. Setup -111.4 ps at SS
  in function into ``u_search/peak_margin[1]`` and ``[0]`` from the top's
  AXI4-Lite register ``peak_margin[1]``: behind the touchup's ``BUFx4`` on
  42 fF of wire, the search's hold repair left a delay cell of 277 ps (on a
  148 ps input slew) and one of 110 ps ahead of the revision's new enable
  gate. The top's sign-off, on the search's revision-B view, passes setup
  (+4.9 ps). Hold -0.2 ps at FF on the beat bus into ``u_slice1``, as in
  the base.
