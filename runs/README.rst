Runs
====

Each row is one run of the flow. Up to ``place_r1`` timing is at SS (0.63 V,
100 C) after placement, with estimated wires, ideal clocks, scan flops, clock
gates, 5% derates and the SDC's uncertainty, before any ``repair_timing``,
and hold is the worst hold slack at SS. From ``route_r1`` on, routed figures
are the sign-off command's (extracted, propagated clocks, setup at SS, hold
at FF). Overflow is the total of global routing with a layer adjustment of
0.3 unless the record says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - ``trial_place``
     - ``bre_slice`` (3 lanes)
     - placed
     - -246
     - -48.7
     - 38
     - 0
     - not run
     - 9,519
     - `trial_place.rst`
   * - ``trial_place``
     - ``bre_search``
     - placed
     - -73
     - -1.05
     - 38
     - 0
     - not run
     - 8,597
     - `trial_place.rst`
   * - ``exp_l2``
     - ``bre_slice``
     - placed
     - -191
     - -23.1
     - 32
     - 0
     - not run
     - 8,448
     - `abc_script.rst`
   * - ``exp_keep``
     - ``bre_slice``
     - placed
     - -81
     - -2.90
     - 30
     - 0
     - not run
     - 8,391
     - `abc_script.rst`
   * - ``exp_spd``
     - ``bre_slice``
     - placed
     - -84
     - -4.38
     - 37
     - 0
     - not run
     - 8,761
     - `abc_script.rst`
   * - ``exp_a``
     - ``bre_slice``
     - placed
     - -41
     - -0.63
     - 33
     - 0
     - not run
     - 8,348
     - `lane_register.rst`
   * - ``place_top0``
     - ``bre_top``
     - placed
     - -725
     - -24.2
     - 46
     - not run
     - not run
     - 93,730
     - `place_top0.rst`
   * - ``place_r1``
     - ``bre_slice``
     - placed
     - -34
     - -0.25
     - 33
     - 0
     - not run
     - 8,336
     - `place_r1.rst`
   * - ``place_r1``
     - ``bre_search``
     - placed
     - 0
     - 0
     - 38
     - 0
     - not run
     - 8,589
     - `place_r1.rst`
   * - ``place_r1``
     - ``bre_top``
     - placed
     - -42
     - -0.05
     - 44
     - 223,185 (scan tie left out)
     - not run
     - 93,724
     - `place_r1.rst`
   * - ``route_r1``
     - ``bre_slice``
     - routed, GDS, views
     - +8.7
     - 0
     - -3.1 (FF)
     - 0
     - 0
     - 8,524
     - `route_r1.rst`
   * - ``route_r1``
     - ``bre_search``
     - routed, GDS, views
     - +28.4
     - 0
     - -22.6 (FF)
     - 0
     - 0
     - 9,107
     - `route_r1.rst`
   * - ``place_r2``
     - ``bre_top`` (placed partition views)
     - placed, probe route
     - -468
     - -53.7
     - 23
     - 141,983 (27,387 at 0.1 on M6 and M7)
     - not run
     - see record
     - `place_r2.rst`
   * - ``route_r1``
     - ``bre_top``
     - clock tree; global route not finished
     - -46.6 (after the tree)
     - -0.11
     - -1.9 (both corners)
     - not finished
     - not run
     - see record
     - `place_r2.rst`
   * - ``route_r2``
     - ``bre_slice``
     - routed, ECO, GDS, views
     - +8.5
     - 0
     - -19.2 (TT)
     - 0
     - 0
     - 8,594
     - `route_r2.rst`
   * - ``route_r2``
     - ``bre_search``
     - routed, ECO, GDS, views
     - -5.7
     - -0.006
     - -4.5 (FF)
     - 0
     - 0
     - 9,258
     - `route_r2.rst`
   * - ``route_r2`` (trial)
     - ``bre_top`` (earlier partition views)
     - detailed route, no ECO
     - -96.6 (global routes)
     - not read
     - +10.1 (global routes)
     - 0
     - 0 router violations
     - see record
     - `route_r2.rst`
   * - ``route_r3``
     - ``bre_slice``
     - routed, ECO, GDS, views
     - +15.2
     - 0
     - +14.6
     - 0
     - 0
     - 8,602
     - `route_r3.rst`
   * - ``route_r3``
     - ``bre_search``
     - routed, ECO, GDS, views
     - +32.9
     - 0
     - -4.5
     - 0
     - 0
     - 9,277
     - `route_r3.rst`
   * - ``route_r3``
     - ``bre_top``
     - routed, ECO, GDS, views
     - -759.1
     - -1.967 (9 endpoints)
     - -101.1 (shift)
     - 0
     - 0
     - see record
     - `route_r3.rst`
   * - ``route_r4``
     - ``bre_slice``
     - routed, ECO, GDS, views; SIGNOFF PASS
     - +16.8
     - 0
     - +14.6
     - 0
     - 0
     - 8,656
     - `route_r4.rst`
   * - ``route_r4``
     - ``bre_search``
     - routed, ECO, GDS, views
     - +30.3
     - 0
     - +14.0
     - 0
     - 0
     - 9,330
     - `route_r4.rst`
   * - ``route_r5``
     - ``bre_slice``
     - routed, ECO, GDS, views (rebuild of ``route_r4``'s flow)
     - -0.3
     - -0.0003 (1 endpoint)
     - +14.5
     - 0
     - 0
     - 8,699
     - `route_r5.rst`
   * - ``route_r5``
     - ``bre_search``
     - port registers balanced apart (worktree build)
     - -8.8
     - -0.0088 (1 endpoint)
     - +9.1
     - 0
     - 0
     - 9,309
     - `route_r5.rst`
   * - ``route_r5``
     - ``bre_top``
     - trunk balanced at both corners; routed, ECO, GDS, views
     - -210.0
     - -0.507 (36 endpoints)
     - -51.7 (shift, FF)
     - 0
     - see record
     - see record
     - `route_r5.rst`
   * - ``route_r6``
     - ``bre_slice``
     - clean rebuild; routed, ECO, touchup, GDS, views with wires; SIGNOFF PASS
     - +16.8
     - 0
     - +14.6
     - 0
     - 0
     - 8,656
     - `route_r6.rst`
   * - ``route_r6``
     - ``bre_search``
     - clean rebuild; routed, ECO, touchup, GDS, views with wires; SIGNOFF PASS
     - +20.3
     - 0
     - +11.0
     - 0
     - 0
     - 9,309
     - `route_r6.rst`
   * - ``route_r6``
     - ``bre_top``
     - partition pins moved up the trunk; global routing after repair congested in the west region (GRT-0116)
     - -203.1 (global routes, before repair)
     - not reached
     - not reached
     - 0, then 1,483 congested cells after repair
     - not reached
     - not reached
     - `route_r6.rst`
   * - ``route_r7``
     - ``bre_top``
     - regions dropped after placement, snapshot registers lifted to the mean; routed, ECO, hold stage, touchup, GDS, views
     - -12.2
     - -0.022 (3 endpoints)
     - -35.2 (shift, FF)
     - 0
     - 0 (224 of 1,120 windows)
     - 96,066
     - `route_r7.rst`
   * - ``route_r8``
     - ``bre_top``
     - from ``route_r7``'s routing: hold clock step before the ECO stage, touchup, hold repair after it; GDS, views
     - +23.2
     - 0
     - -35.4 (shift, FF; 16 endpoints in both modes)
     - 0
     - 0 (224 of 1,120 windows)
     - 96,095
     - `route_r8.rst`
   * - ``route_r8``
     - ``bre_top`` revision B
     - touchup, hold repair and finish on ``route_r8``'s top with the partitions' revision-B views (83 cells)
     - +23.0
     - 0
     - -35.6 (shift, FF)
     - 0
     - 0 (224 of 1,120 windows)
     - 96,100
     - `route_r8.rst`
   * - ``route_r9``
     - ``bre_top``
     - from ``route_r8``'s routing with the fixed hold stage (SDC after SPEF, clock gate arc, mid arrivals, second clock pass); signed off, ``SIGNOFF PASS``
     - +10.7
     - 0
     - +6.0 (shift, FF)
     - 0
     - 0 (224 of 1,120 windows)
     - 96,080
     - `route_r9.rst`
   * - ``route_r9``
     - ``bre_top`` revision B
     - start, frozen touchup (1 sized in place, 8 buffers), hold repair and finish on ``route_r9``'s top with the partitions' revision-B views (15 cells); ``SIGNOFF FAIL``, electrical (1 pin at 387 ps) and levels
     - +4.9
     - 0
     - +10.0 (FF)
     - 0
     - 0 (224 of 1,120 windows)
     - 96,081
     - `route_r9.rst`
   * - ``views_r9``
     - ``bre_top``
     - ``route_r9``'s sign-off database re-timed on partition views written the new way (no build; OpenSTA, function mode)
     - +10.7
     - 0
     - -4.3 (FF, 126 endpoints)
     - 0
     - not run
     - 96,080
     - `views_r9.rst`
   * - ``views_r9``
     - ``bre_top`` revision B
     - as above, on revision B's views
     - -107.2
     - -0.15
     - -4.3 (FF, 126 endpoints)
     - 0
     - not run
     - 96,081
     - `views_r9.rst`
   * - ``release_r1``
     - ``bre_slice``
     - clean ``make signoff`` of ``9a12f01``; ``SIGNOFF PASS``
     - +16.8
     - 0
     - +14.6
     - 0
     - 0
     - 8,656
     - `release_r1.rst`
   * - ``release_r1``
     - ``bre_search``
     - as above; ``SIGNOFF FAIL``, record only (setup +39.5 ps against +20.3 ps recorded)
     - +39.5
     - 0
     - +7.6
     - 0
     - 0
     - 9,308
     - `release_r1.rst`
   * - ``release_r1``
     - ``bre_slice`` revision B
     - as above; ``SIGNOFF PASS``
     - +16.6
     - 0
     - +14.6
     - 0
     - 0
     - 8,668
     - `release_r1.rst`
   * - ``release_r1``
     - ``bre_search`` revision B
     - as above; ``SIGNOFF PASS``
     - +28.4
     - 0
     - +7.5
     - 0
     - 0
     - 9,333
     - `release_r1.rst`
   * - ``release_r1``
     - ``bre_top``
     - built from scratch on the partitions above; ``SIGNOFF FAIL``, electrical (1 pin at 389 ps) and levels
     - +27.1
     - 0
     - +8.0
     - 0
     - 0 (224 of 1,120 windows)
     - 96,083
     - `release_r1.rst`
   * - ``release_r1``
     - ``bre_top`` revision B
     - ``SIGNOFF FAIL``, frozen (a clock-tree buffer sized in place), electrical (its pending row had nothing left) and record
     - +27.1
     - 0
     - +10.0
     - 0
     - 0 (224 of 1,120 windows)
     - 96,084
     - `release_r1.rst`
   * - ``gates_r1``
     - ``bre_search``
     - tree stage on ``release_r2``'s placement, late clock gates moved up (trial A): latest register 504.8 ps against 541.9 ps (global routes, SS); built through views: insertion 350.2 ps against 391.7 ps, but hold -14.5 ps at input port registers and 4 pins at 332 ps slew; not kept
     - +2.0 (flow's final report)
     - 0
     - -14.5 (flow's final report)
     - not read
     - not run
     - as ``release_r2``
     - `gates_r1.rst`
   * - ``gates_r1``
     - ``bre_search``
     - as above, each move checked on placement estimates (trial B, not kept): latest register 524.9 ps
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not built
     - `gates_r1.rst`
   * - ``gates_r1``
     - ``bre_slice``
     - trial A's tree stage: register mean 404.6 ps against 443.6 ps, spread unchanged
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not built
     - `gates_r1.rst`
   * - ``release_r2``
     - ``bre_slice``
     - clean ``make signoff`` of ``f538fb6``; ``SIGNOFF PASS``
     - +16.8
     - 0
     - +14.6
     - 0
     - 0
     - 8,656
     - `release_r2.rst`
   * - ``release_r2``
     - ``bre_search``
     - ``SIGNOFF PASS``
     - +25.5
     - 0
     - +10.5
     - 0
     - 0
     - 9,309
     - `release_r2.rst`
   * - ``release_r2``
     - ``bre_slice`` revision B
     - ``SIGNOFF PASS``
     - +16.6
     - 0
     - +14.6
     - 0
     - 0
     - 8,668
     - `release_r2.rst`
   * - ``release_r2``
     - ``bre_search`` revision B
     - ``SIGNOFF PASS``
     - +22.3
     - 0
     - +10.9
     - 0
     - 0
     - 9,334
     - `release_r2.rst`
   * - ``release_r2``
     - ``bre_top``
     - built from scratch on the partitions above; ``SIGNOFF FAIL``, electrical only (its pending row had nothing left: no pin over the slew limit); flat timing passes (+16.8 ps, +6.1 ps)
     - +22.2
     - 0
     - +6.1
     - 0
     - 0 (224 of 1,120 windows)
     - 97,031
     - `release_r2.rst`

   * - ``release_r3``
     - ``bre_slice``
     - clean ``make signoff`` of ``e982409``; ``SIGNOFF PASS``
     - +22.2
     - 0
     - +14.5
     - 0
     - 0
     - 8,699
     - `release_r3.rst`
   * - ``release_r3``
     - ``bre_search``
     - ``SIGNOFF FAIL`` on its record item alone (setup 0.2 ps outside the recorded bound); run again with ``--record``: ``SIGNOFF PASS``
     - +20.4
     - 0
     - +10.2
     - 0
     - 0
     - 9,309
     - `release_r3.rst`
   * - ``release_r3``
     - ``bre_slice`` revision B
     - ``SIGNOFF PASS``
     - +21.0
     - 0
     - +14.5
     - 0
     - 0
     - 8,711
     - `release_r3.rst`
   * - ``release_r3``
     - ``bre_search`` revision B
     - ``SIGNOFF PASS``
     - +20.3
     - 0
     - +10.2
     - 0
     - 0
     - 9,334
     - `release_r3.rst`
   * - ``release_r3``
     - ``bre_top``
     - built from scratch on the partitions above; ``SIGNOFF FAIL`` on slack, clocks and record: the output stage's clock gate came 80 ps early (port register spread 79.8 ps); flat timing fails on the same path
     - -18.4
     - -0.018
     - +7.9
     - 0
     - 0 (224 of 1,120 windows)
     - 96,908
     - `release_r3.rst`
   * - ``release_r3``
     - ``bre_top`` revision B
     - ECO script on the top above; ``SIGNOFF FAIL`` on slack, clocks and record as the base, and the search's margin input at -0.3 ps; frozen passes
     - -18.4
     - -0.019
     - +10.1
     - 0
     - 0 (224 of 1,120 windows)
     - 96,908
     - `release_r3.rst`
   * - ``release_r4``
     - ``bre_slice``
     - ``make signoff`` of ``c39e6c8`` (the recipe stopped by us after the top's layout, the rest by hand); ``SIGNOFF FAIL`` on slack: the touchup's slew buffer judged on placement estimates
     - -1.1
     - -0.001
     - +14.0
     - 0
     - 0
     - 8,694
     - `release_r4.rst`
   * - ``release_r4``
     - ``bre_search``
     - ``SIGNOFF FAIL`` on slack (hold -16.5 ps on the scan inputs, read +14.4 ps by the flow), clocks (port register spread 48.6 ps) and record
     - +42.3
     - 0
     - -16.5
     - 0
     - 0
     - 9,312
     - `release_r4.rst`
   * - ``release_r4``
     - ``bre_slice`` revision B
     - ``SIGNOFF PASS``
     - +11.8
     - 0
     - +14.4
     - 0
     - 0
     - 8,706
     - `release_r4.rst`
   * - ``release_r4``
     - ``bre_search`` revision B
     - ``SIGNOFF FAIL`` on slack, clocks and record, as the base
     - +19.8
     - 0
     - -17.1
     - 0
     - 0
     - 9,337
     - `release_r4.rst`
   * - ``release_r4``
     - ``bre_top``
     - built on the partitions above; setup and clocks met (the output stage's gate delayed on the routed extraction); ``SIGNOFF FAIL`` on levels (the partitions), open on hold (-2.9 ps at six snapshot inputs), and clocks and record on stale pending rows alone
     - +4.9
     - 0
     - -2.9
     - 0
     - 0 (sign-off's windows)
     - 96,091
     - `release_r4.rst`
   * - ``release_r5``
     - ``bre_slice``
     - ``make signoff`` of ``7729d3a`` on a new machine; every level takes the hold stage, the touchup a second pass on its routed extraction; ``SIGNOFF PASS`` (on the second run, after the pending rows under which nothing failed were removed)
     - +18.4
     - 0
     - +13.5
     - 0
     - 0
     - 8,683
     - `release_r5.rst`
   * - ``release_r5``
     - ``bre_search``
     - ``SIGNOFF PASS`` (second run, with ``--record``): the hold stage's 119 delay cells on the scan inputs' paths, port register spread 27.9 ps
     - +42.3
     - 0
     - +4.8
     - 0
     - 0
     - 9,321
     - `release_r5.rst`
   * - ``release_r5``
     - ``bre_slice`` revision B
     - ``SIGNOFF PASS``
     - +17.3
     - 0
     - +10.8
     - 0
     - 0
     - 8,696
     - `release_r5.rst`
   * - ``release_r5``
     - ``bre_search`` revision B
     - ``SIGNOFF PASS``
     - +31.9
     - 0
     - +10.7
     - 0
     - 0
     - 9,349
     - `release_r5.rst`
   * - ``release_r5``
     - ``bre_top``
     - built on the partitions above; the hold repair left no endpoint (394 delay cells); ``SIGNOFF PASS``, levels and record passed
     - +8.6
     - 0
     - +6.7
     - 0
     - 0 (sign-off's windows)
     - 96,115
     - `release_r5.rst`
   * - ``release_r5``
     - ``bre_top`` revision B
     - ECO script on the top above; built; its sign-off was unfinished when the session landed (slack and clocks passed)
     - +8.6 (flat)
     -
     - +10.1 (flat)
     -
     -
     -
     - `release_r5.rst`

Partition areas include their four SRAMs (5,618 um2), and the top's includes
its five partitions as blocks (91,408 um2; in ``release_r3`` the sign-off
command's macro area is 92,271 um2, the five partitions' die areas).

Function runs
-------------

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - ``signoff run --only lock,design,bench,mutants``, every level, in CI
     - nine bench runs on the RTL, the slice's port bench (four runs), 50 drawn mutants at each level
     - every item passes; ``bench_snapshot_cycles`` 529; slice mutants 24 of 30 before the port bench, passing after it
   * - ``make turnaround``
     - workload at every repeater setting
     - turnaround 13 to 15 cycles, period 527 to 529 cycles, every record equal to the model's

Mutant survivors after the record and reset tests (``+test=records`` and
``+test=reset_beats`` of the bench, which killed the search's header-bit and
``bank_busy`` survivors). None was removed by changing the design, and each
was tried with a directed test:

- Slice: ``write_pending`` inverted (quarters 0 and 3) or its clear value
  inverted (quarter 1). The holding register writes its beat at most one
  cycle late and then writes the same beat to the same address again. Reads
  of one SRAM are at least four cycles apart, so no read sees the late
  write. Tried: the ring test, in which start reads meet beat writes in
  every phase.
- Slice: the refill condition ``issue_valid && issue_zoom`` stuck at 1. The
  refill flag is set only while a zoom phase issues, so the branch is never
  reached with the condition false. The lane clock gate's enable with
  ``active_select`` inverted: lane activity comes in runs of 16 cycles, so a
  neighbouring term holds the gate open. Tried: the workload, ring and
  record tests.
- Slice: ``peak1_v[1]`` stuck at 1. The slice restores that bit as a
  constant 1, so no input can show it. ``capture`` inverted and ``read[3]``
  stuck at 0 show only through the top's bench, and the slice level's port
  bench catches its own draws of these.
- Search: ``refined`` stuck at 1 in the word assembly. Every lane of a word
  is rewritten by the snapshot's own refined powers before the word is
  written. Tried: the record test, with power writes during record reads.
- Search: ``read_match`` stuck at 1. The header slot changes only by one at
  a record start, the next start follows at least four reads later, and
  slots are handed out in order from 0 after every core reset. Tried: the
  record test, with records held and released against new headers.
- Top: bits 17 and 25 of the counters, which need 2^17 records or 2^25
  snapshots.
- Top: the first reset stage of ``u_reset_east`` stuck at 1. While the
  result port is closed, the output stage loads from the search, which is
  in reset, and is empty two cycles later. Tried: a core reset while a
  result beat waits at the port.
- Top: ``wr_valid`` of the first beat relay stuck at 1. The pair's bank
  sends the relay's last beat again every cycle, and the slice writes the
  same beat to the same slot. Tried: the full bench.
- Top: the reset of the snapshot input's ``beat_valid`` held off (not drawn
  in the last run). The beat relay and the bus bank take the same reset
  stage, so a stray beat in the first reset cycle is dropped there. Tried:
  core resets after each beat of a snapshot and up to two cycles later.
- Revision B, search: ``coarse_last`` stuck at 1 as the enable of
  ``peak_margin`` (drawn in ``route_r9``'s run of revision B's top). The
  benches changed ``cfg_peak_margin`` only between snapshots, so a margin
  register that loads every cycle held the same value through the
  compare. The test ``revision`` now writes the other margin while the
  compare runs, and the mutant is caught: ``signoff run
  signoff/revb/bre_top.toml --only mutants`` gives mutant 109 "caught" by
  ``test=revision,seed=21`` (control 18 of 20, from 17), with ``BENCH FAIL
  record 43 beat 0`` (flag 0 where the margin held at the last coarse power
  gives 1). The same mutation made by hand in a copy of revision B's RTL
  fails the run at the same record.

An earlier note here supposed that the sign-off command's Verilator build
ran without ``--assert``. It does not: route_r8's gate-level runs of revision
B's top stopped on the peak rule's immediate assertion (see route_r8.rst),
so the RTL's assertions do fire there. After a failure the bench also prints
its pass line, which the command does not count as a pass.

Own checks seen to fail
-----------------------

Each check that the project wrote was run once on a bad input and failed:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - flow: unconstrained endpoints
     - SDC without output delays; later the real case of ``place_top0``
     - 55 and 28 unconstrained endpoints reported, exit 1
   * - flow: names that match nothing
     - ``get_ports part_bogus``, and a typo inside a guarded lookup
     - caught by the log scan, and the SDC stops with an error
   * - flow: illegal macro
     - SRAM rotated R90 and moved out of the core
     - both faults reported, exit 1
   * - flow: unconnected supply
     - one cell's VDD pin disconnected
     - reported, exit 1
   * - ``scripts/check_floorplan.tcl``
     - placed slice with one SRAM rotated R90
     - 355 failures, exit 1
   * - ``scripts/check_flag_path.py``
     - search netlist with one flag column flop renamed
     - "255 flag column flops, 256 expected", exit 1
   * - ``scripts/turnaround.sh``
     - turnaround limit set to 14
     - "turnaround: 15 cycles exceeds 14", exit 1
   * - reference model tests
     - four deliberately wrong models
     - 2 to 38 failures each
   * - unit tests of the search and the top
     - eight planted RTL faults each
     - every fault caught
   * - ``scripts/fourstate.sh``
     - copy of the RTL with the reset of ``drain_valid`` (slice) and
       ``record_count`` (search) removed
     - "part_valid unknown 1 clk edges after the reset pin rose" and
       "res_valid unknown 3 clk edges after", exit 1. On the real RTL it
       found ``res_last`` unknown for two cycles, which was fixed
   * - ``scripts/scan_shift.sh``
     - copies of the placed slice netlist with one SI pin moved (to its own
       D net, to another chain, past one flop) and one clock gate's SE moved
     - each failed in the trace and in simulation, exit 1. On the real
       netlists it found every partition ``scan_out`` driven twice, by the
       chain and by the RTL's tie, which the stitching now removes
   * - ``tests/bench/bre_top_test_mode_tb.sv``
     - copy of the RTL without the reset synchronizers' test bypass
     - "snap_ready is open after an edge with the core reset pin low"
   * - ``scripts/targets.py``, strip aspect
     - the routed top of ``route_r3`` (759.024 x 138.240 um)
     - "5.49:1", FAIL
   * - ``scripts/check_floorplan.tcl``, strip outline
     - the strip file of ``route_r3`` (height 133.92 um, width 759.024 um)
       against the new slice
     - "die height 127.440 um is not the strip's 133.92 um" and "strip
       5.49:1 is outside 5.9 to 6.1", exit 1
   * - ``scripts/targets.py``, IR load of partitions
     - ``route_r3``'s reports with the slice's power set to 20 mW
     - "109.76 mW against 96.65 mW", FAIL
   * - ``flow/strip.py``
     - both utilizations set to 5%
     - "strip: 18.32:1 is outside 5.9 to 6.1", exit 1
   * - unit bench beat-depth monitor (``tests/top``)
     - banks 2 and 3 fed around their relay; one settle stage cut from the
       sequencer
     - "slice 2: beat took 1 cycles to its bank" and "slice 3: start of
       slot 0 3 cycles after its last beat", FAIL
   * - revision-B bench
     - the peak rule with ``<=``, adjacency without h distance 7, round half
       up, the base RTL on revision-B data
     - ``BENCH FAIL`` in every case
   * - ``scripts/targets.py``, revision-B ECO cells
     - a copy of the search's revision-B sign-off report with
       ``cells_added`` set to 301; a report without the frozen check
     - the search's row FAILs; "the frozen check did not run"
   * - ``flow/touchup.tcl``, frozen placement (FLW-56)
     - a copy of the stage whose fit test passes every size, run frozen on
       route_r8's revision-B start database (session 11)
     - "3 cells of the frozen placement moved by legalization", exit 2
   * - ``flow/views.tcl``, checks against the model's scalars
     - a copy of the stage that keeps the derates for the comparison, on
       the search's sign-off database at FF (session 12)
     - "hold_rising of rise data at cmd_valid measures 97.8 ps underated
       against the model's 83.39117 ps", exit 1
   * - ``scripts/flat_timing.tcl``, reference register
     - a folder without the top's sign-off constraints; copies of them
       with every ``-reference_pin`` removed (session 12)
     - "FAIL, 4 inputs missing", exit 1; "the top's func SS sign-off names
       no single reference register for axil_clk" in every session, exit 1
