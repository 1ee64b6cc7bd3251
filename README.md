# Salema-BRE

Salema-BRE is the uplink beam-refinement engine of a 64-port massive-MIMO radio
unit. It takes sounding-reference channel snapshots, finds the two strongest of
32 coarse beams and measures a 4 x 4 grid of quarter-beams around each. The
block is a 6:1 strip in ASAP7 at 1.06 GHz with three levels: four antenna-group
slices (`bre_slice`), one beam-search partition (`bre_search`) and the top
(`bre_top`), with 20 single-port SRAMs in all.

![Routed top](runs/release_r2/final_bre_top.png)

*The routed top of run `release_r2`, commit `f538fb6` (west end on the left: snapshot input,
AXI4-Lite registers and beat bank 0; then slices 0 and 1, the search, and
the mirrored slices 2 and 3; picture by `flow/finish.tcl`, reduced).*

## Status

Session 14 ran one `make signoff` from a clean checkout of commit
`f538fb6` on a new machine (run `release_r2`, see `runs/release_r2.rst`),
the first build on the views that carry the derates and the input
transition. Every partition of both revisions is signed off: `SIGNOFF PASS
bre_slice: 28 passed`, `SIGNOFF PASS bre_search: 28 passed`, `SIGNOFF PASS
bre_slice-revb: 29 passed`, `SIGNOFF PASS bre_search-revb: 29 passed`. The
base top passed every item but one: `SIGNOFF FAIL bre_top (not signed off):
28 passed; failed: electrical`, where the only failing item is the pending
row of `release_r1`'s slew pin, which had nothing left under it (no pin is
over the limit now; the row is removed since). Setup +22.2 ps, hold
+6.1 ps, IR 1.38%, power 127.3 mW. Flat timing of that top with its
partitions passes in both modes (setup +16.8 ps, hold +6.1 ps), where
`release_r1` missed by 30.1 and 4.8 ps, and so does revision B's (setup
+16.6 ps, hold +8.1 ps, against -78.2 ps in `release_r1`); turnaround,
four-state and scan shift pass. Revision B's top had, by 20:10, failed
only its frozen and electrical items, each on a pending row with nothing
under it (both removed), with slack, clocks, equivalence, gate-level
simulation, routing, IR, mutants and LVS passed by 20:20; its DRC, levels
and record and `make targets` were still running when this was written, so
neither top is signed off by this run. Revision B's scan shift passes. With the rows gone, the
next clean run is expected to sign both tops off; that is not yet shown.

The last signed-off top is run `route_r9`'s: `SIGNOFF PASS bre_top: 29
passed`, recorded with `--record` in commit `49635d7` (setup +10.7 ps,
hold +6.0 ps, IR 1.38%, power 127.3 mW).

Run `gates_r1` (`runs/gates_r1.rst`) tried to take the search's late clock
gates one level up its tree, so that the top, which aligns each partition's
latest register, clocks the search's other registers less early: built,
it shortened the search's insertion delay by 41.5 ps but left its input
port registers 14.5 ps short of hold, and was taken out again.

Figures that touch the SRAM rest on its typical-only view and are
estimates.

RTL was frozen at commit `caa1a64`; commit `f43d916` changed the top after
the freeze for the reasons that run `route_r3` gave (beat relays, one
register per AXI4-Lite response, a packed `recent_q`; see the
specification, RTL freeze).

Targets against the measured results of run `release_r2` (commit `f538fb6`):

| target | specification | measured | run |
|---|---|---|---|
| core clock 943 ps at SS | setup slack >= 0 | slice +16.8 ps, search +25.5 ps, top +22.2 ps | `release_r2` |
| hold, every corner | slack >= 0 | slice +14.6 ps, search +10.5 ps, top +6.1 ps (FF, shift) | `release_r2` |
| snapshot period | at most 530 cycles | 529 cycles | bench `test=workload` |
| coarse-to-zoom turnaround | at most 18 cycles | 15 | `make turnaround` |
| partition die | slice 18,250 um2, search 20,350 um2 | 18,058 um2 and 20,040 um2 | `release_r2` |
| strip outline | 6:1 (5.9 to 6.1), 105,600 um2 | 799.632 x 131.760 um (105,360 um2, 6.07:1) | `release_r2` |
| routing, DRC, LVS | no violations | clean at all three levels (the top's DRC on 224 of 1,120 windows, as the sign-off command draws them) | `release_r2` |
| electrical | slew 320 ps, capacitance, fanout | no pin over a limit at any level; the top's item failed only on its stale pending row (removed since) | `release_r2` |
| static IR drop | 1% in a partition, 2% at the top | all three levels pass (slice 0.41%, search 0.43%, top 1.38% VDD) | `release_r2` |
| clock spread at port registers | 5% of the period (47.15 ps) | slice 30.8 ps, search 37.0 ps, top 36.8 ps (SS) | `release_r2` |
| power (workload, TT) | | slice 23.0 mW, search 16.6 mW, top 127.3 mW (108.6 mW of it in the partitions) | `release_r2` |
| scan chains | 8 per level, each shifting end to end | all pass on the base of every level | `release_r2`, `make scan_shift` |
| flat timing | setup and hold >= 0 across the hierarchy | pass in both revisions: base setup +16.8 ps, hold +6.1 ps; revision B setup +16.6 ps, hold +8.1 ps | `release_r2` |
| ECO cells (revision B) | 300 per partition, 100 at the top | slice 128 added and 23 removed, search 236 added, 7 removed and 3 resized (sign-off command's frozen check); top: see `runs/release_r2.rst` | `release_r2` |
| revision B sign-off | SIGNOFF PASS | slice and search pass (setup +16.6 and +22.3 ps, hold +14.6 and +10.9 ps); top: see `runs/release_r2.rst` | `release_r2` |

Closed:

- Specification, interface, review table (R1 to R14, with the beat relays
  read by a reviewer who had no part in them), bit-exact reference model and
  its cases.
- Full-size RTL of all three levels with unit tests; the top bench,
  port-level slice bench and test-mode bench pass `signoff run --only
  lock,design,bench,mutants,coverage` at every level in CI.
- Flow stages from synthesis to GDS and timing views, one script each with
  content-keyed checkpoints. The strip's height is derived from the
  partitions' areas at every build.
- `bre_slice` and `bre_search` signed off on a clean rebuild (`route_r6`),
  with timing views that carry their wires. The search's port registers are
  balanced on global routes, and a touchup stage closes the last setup and
  slew misses, routing only the nets it changes (its detailed router can
  still move a neighbour).
- Revision B of both partitions signed off (`SIGNOFF PASS bre_slice-revb`
  and `bre_search-revb`, `route_r6`, recorded).
- `bre_top` signed off (`SIGNOFF PASS bre_top: 29 passed`, `route_r9`,
  recorded): the top's tree, routing, hold clock step, ECO, touchup, hold
  repair and finish stages run through to GDS and views.
- Revision B of both partitions as ECO scripts on the routed databases
  (`make revb_final`), and of the top (`make revb_final LEVEL=bre_top`,
  15 cells added or moved against the base, limit 100), each signed off
  with `--record` (`route_r9`); the touchup keeps the base's placement in
  revision B.
- Both ECOs as RTL patches in `eco/` with the model's options and
  revision-B cases: design, bench and mutants pass at every level on
  revision B; the peak rule is a bit-serial compare (+142 cells, +7 flops in
  synthesis, limit 300).
- `make handoff` for every view of both revisions at all three levels,
  built on `route_r8`'s databases, and again for both revisions of the top
  and the search in `route_r9` (`build/handoff`, not committed);
  integration notes (`doc/integration.rst`).
- Timing views that carry the derates and the input transition (tables
  over 10 to 320 ps, written and checked against the model by
  `flow/views.tcl`, `views_r9`), and flat timing that counts the top's
  port delays from the register the top's own sign-off chose.
- A clean `make signoff` (`release_r1`) rebuilt both partitions of both
  revisions and signed them off (the search's record figure aside);
  `release_r2` signed off all four partitions outright, and itsOpen (figures on `signoff/pending`):

- `bre_top`: not signed off in a clean run. `release_r2`'s only failing
  item was the pending row of `release_r1`'s slew pin, which nothing failed
  under any more (removed since); the next clean run should show the
  verdict.
- `bre_top-revb`: not signed off in a clean run. In `release_r2` the
  frozen item (a clock-tree buffer sized in `release_r1`, fixed by
  `faab461`) and the electrical item failed only on pending rows with
  nothing under them (both removed), and slack passed; its last checks
  were still running when this was written. On the new views its margin input
  (`cfg_peak_margin[1]`) read -107.2 ps of setup on `route_r9`'s database
  (`views_r9`); built on them in `release_r2`, it passes, flat as well.
  The tree stage aligns each partition on its latest
  register, while the port budgets count from the registers' mean, so the
  search's registers come early (108 ps in `release_r1`); aligning on the
  mean is the fix in view and wants a build of its own. Moving the search's
  late clock gates up the tree instead (`gates_r1`, session 14) shortened
  its insertion delay by 41.5 ps but, built, left its input port registers
  14.5 ps short of hold; it was taken out again.
- One `make targets` row of 28: the spread over the partition clock pins
  (91.5 ps in `release_r1`, 106.8 ps in `route_r9`; a row that cannot pass
  while the per-partition rows, which add the views' insertion delay, do).
- The flow's own final report of the top, with both corners in one session,
  reads hold -239.8 ps at FF on scan inputs where a fast-corner session and
  the sign-off command read them positive (`release_r2`); cause not found.
- The top's own timing view has no checks on the AXI4-Lite inputs (the
  model writes none for registers on the divided clock); those ports are
  timed from the SDC.
- Mutant survivors listed in `runs/README.rst` (the revision-B
  `coarse_last` survivor is now caught).
- One `make signoff` of both revisions from a clean checkout that passes,
  and release 1.0.

vision-B
  `coarse_last` survivor is now caught).
- One `make signoff` of both revisions from a clean checkout that passes,
  and release 1.0.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model |
| `tests/` | generated test cases with their generator, unit tests of each level, the turnaround script's bench and cell models |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the make rules |
| `designs/`, `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, constraints, floorplan and review table |
| `runs/` | table of runs, run records, pictures and report excerpts |

## Use

The project needs these tools on PATH: Yosys with
`read_slang`, OpenROAD (with `sta`), Verilator, Icarus Verilog, KLayout,
Python 3 with pytest, and the `signoff` command, which is the project's
sign-off. Only a `SIGNOFF PASS` from it counts
as signed off.

```
make ci                              # the test command (.ci/run calls it)
make final LEVEL=bre_slice THREADS=4 # one level to GDS and timing views (bre_slice, bre_search, bre_top)
make final LEVEL=bre_top THREADS=8 PARTITION_THREADS=4  # the top, on partitions built at 4 threads
make signoff                         # both revisions of every level to GDS, the sign-off command, then the own checks, side by side (logs in build/logs)
make own_checks                      # turnaround, four-state, scan shift, flat timing and targets
make handoff                         # views of every built level and revision under build/handoff
make revb_rtl                        # revision B's RTL and benches: rtl/ with the ECO patches, under build/revb
make revb_final LEVEL=bre_search     # revision B of a level on the base's routed database (base built first)
```

Two makes of revision B side by side both rewrite `build/revb/rtl`: run
`make revb_rtl` first, or build the levels one after another.

`build/` holds every checkpoint. Stages rerun when the content of their
inputs changes. `THREADS` (default 4) is part of each stage's key, because
runs repeat exactly only at a fixed thread count. Runs `place_r1` used
`THREADS=8`, `route_r1`, `place_r2` and `route_r2` `THREADS=6`, and
`route_r3` to `route_r9` `THREADS=4` for the partitions and 8 for the top.
In `route_r6` a rebuilt partition tree stage did not reproduce its first
database at the same thread count (see `runs/route_r6.rst`).
