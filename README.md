# Salema-BRE

Salema-BRE is the uplink beam-refinement engine of a 64-port massive-MIMO radio
unit. It takes sounding-reference channel snapshots, finds the two strongest of
32 coarse beams and measures a 4 x 4 grid of quarter-beams around each. The
block is a 6:1 strip in ASAP7 at 1.06 GHz with three levels: four antenna-group
slices (`bre_slice`), one beam-search partition (`bre_search`) and the top
(`bre_top`), with 20 single-port SRAMs in all.

![Routed top](runs/release_r5/final_bre_top.png)

*The routed top of run `release_r5`, commit `7729d3a` (west end on the left: snapshot input,
AXI4-Lite registers and beat bank 0; then slices 0 and 1, the search, and
the mirrored slices 2 and 3; picture by `flow/finish.tcl`, reduced).*

## Status

Session 17 ran `make signoff` from a clean checkout of commit `7729d3a`
on a new machine (run `release_r5`, see `runs/release_r5.rst`). It carries
the fixes for `release_r4`'s misses: every level takes the one-corner hold
stage with its clock step, the touchup runs a second pass on its routed
extraction, and the hold repair lets the smallest delay cell cover a real
miss where setup allows twice its listed delay and 5 ps. Figures below are
from that run.

Signed off in `release_r5`:

- `SIGNOFF PASS bre_slice: 28 passed` (setup +18.4 ps, hold +13.5 ps),
- `SIGNOFF PASS bre_search: 27 passed` (setup +42.3 ps, hold +4.8 ps; run
  with `--record`, so record is not applicable in it),
- `SIGNOFF PASS bre_slice-revb: 29 passed`, `SIGNOFF PASS bre_search-revb:
  29 passed`,
- `SIGNOFF PASS bre_top: 29 passed` (setup +8.6 ps, hold +6.7 ps, port
  register spread 28.8 ps, DRC and LVS clean, IR drop 1.37%), on the
  partitions above; levels and record passed.

The run was not left alone: the partitions' first sign-off runs failed only
on pending rows under which nothing failed any more, so those rows were
taken out of the clone's `signoff/pending` (the committed list now holds no
sign-off row) and both base partitions were signed off again by hand with
the recipe's command; revision B's partitions and the base top were signed
off by the recipe. Turnaround, four-state, scan shift of both revisions and
flat timing of both revisions were run by hand in the clone and pass.
Revision B's top was built (19:06 to 20:03, on the revision-B partitions)
and its sign-off (recipe, from 20:23, `-j 8`) was still running when this
session landed: every item it had finished by then passed, slack (30 of 30)
clocks (13 of 13), LVS and mutants among them (as read at 20:46), and DRC,
levels and record had not finished. Its verdict is not recorded.

Release 1.0 is not declared.

Figures that touch the SRAM rest on its typical-only view and are
estimates.

RTL was frozen at commit `caa1a64`; commit `f43d916` changed the top after
the freeze for the reasons that run `route_r3` gave (beat relays, one
register per AXI4-Lite response, a packed `recent_q`; see the
specification, RTL freeze). Commit `faa74cd`, after `release_r5`'s commit,
changed two RTL comments and no logic.

Targets against the measured results of run `release_r5` (commit `7729d3a`):

| target | specification | measured | run |
|---|---|---|---|
| core clock 943 ps at SS | setup slack >= 0 | slice +18.4 ps, search +42.3 ps, top +8.6 ps | `release_r5` |
| hold, every corner | slack >= 0 | slice +13.5 ps, search +4.8 ps, top +6.7 ps (shift, FF) | `release_r5` |
| snapshot period | at most 530 cycles | 529 cycles | bench `test=workload` |
| coarse-to-zoom turnaround | at most 18 cycles | 15 | `make turnaround` on `release_r5` |
| partition die | slice 18,250 um2, search 20,350 um2 | 18,058 um2 and 20,040 um2 | `release_r5` |
| strip outline | 6:1 (5.9 to 6.1), 105,600 um2 | 799.632 x 131.760 um (105,360 um2, 6.07:1) | `release_r5` |
| routing, DRC, LVS | no violations | clean at every level (sign-off draws the top's windows) | `release_r5` |
| electrical | slew 320 ps, capacitance, fanout | no pin over a limit at any level | `release_r5` |
| static IR drop | 1% in a partition, 2% at the top | slice 0.41%, search 0.41%, top 1.37% (VDD) | `release_r5` |
| clock spread at port registers | 5% of the period (47.15 ps) | slice 37.9 ps, search 27.9 ps, top 28.8 ps (SS) | `release_r5` |
| power (workload, TT) | | slice 23.0 mW, search 16.6 mW, top 127.2 mW | `release_r5` |
| scan chains | 8 per level, each shifting end to end | base and revision B: all pass at every level | `make scan_shift` on `release_r5` |
| flat timing | setup and hold >= 0 across the hierarchy | base: setup +8.6 ps, hold +6.7 ps; revision B: setup +8.6 ps, hold +10.1 ps | `release_r5` |
| ECO cells (revision B) | 300 per partition, 100 at the top | slice 128 added, 23 removed; search 294 added, 7 removed, 2 resized; top not read (its sign-off report did not exist yet) | `make targets` |
| revision B sign-off | SIGNOFF PASS | slice and search pass; top built, its sign-off unfinished at landing (slack 30 of 30 and clocks 13 of 13 passed) | `release_r5` |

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
- Both partitions of both revisions signed off in `make signoff`
  (`release_r2`, `release_r3` and `release_r5`), with timing views that carry their
  wires, the derates and the input transition. Revision B of each partition
  is an ECO script on the base's routed database (`make revb_final`;
  slice 127 cells added, 23 removed and 1 resized, search 236 added, 7
  removed and 2 resized in `release_r3`, limit 300).
- `bre_top` signed off in `route_r9` and in `release_r5` (`SIGNOFF PASS
  bre_top: 29 passed`, recorded), on partitions signed off in the same
  run in `release_r5`, and revision B's top as an ECO script on it
  (`make revb_final LEVEL=bre_top`, 15 cells added or moved, limit 100).
- Both ECOs as RTL patches in `eco/` with the model's options and
  revision-B cases: design, bench and mutants pass at every level on
  revision B; the peak rule is a bit-serial compare (+142 cells, +7 flops in
  synthesis, limit 300).
- `make handoff` wrote every view of both revisions at all three levels
  from `release_r3`'s databases in 3 minutes (`build/handoff`, not
  committed); integration notes (`doc/integration.rst`).
- `make targets` holds the partitions' registers (clock pin plus view
  insertion) to the port register bound, against the top's mean and against
  each other, and records the pin spread (`e982409`). The former row held
  the clock pins themselves within 47.15 ps, which the clock plan rules out
  (the top's tree balances against each view's insertion delay, and the
  slice's and the search's differ by about 90 ps); it was replaced, not
  met.
- The top's tree (`c39e6c8`, `release_r4`): output registers now count as
  port registers, the output stage's clock gate is delayed on the routed
  extraction (setup -18.4 to +4.9 ps, port register spread 79.8 ps to
  within the limit), and the partitions' clock pins settle within +0.1 to
  +9.2 ps of the top's mean at the tree stage.
- Repeatable tree stage (`c39e6c8`): the slice's placement and tree stage,
  run again from `release_r4`'s inputs, gave byte-identical databases, as
  did four runs of the tree stage from one placement.
- The hold stage at every level (`02b388d`) and the touchup's second pass
  (`0142a88`): `release_r4`'s partition misses (slice setup -1.1 ps, search
  hold -16.5 ps and port register spread 48.6 ps) and the top's hold miss
  (-2.9 ps) are met in `release_r5`.
- Own checks on `release_r5`: turnaround, four-state, scan shift of both
  revisions and flat timing of the base pass.

Open (figures on `signoff/pending`):

- Revision B's top: no verdict. Its sign-off was still running when the
  session landed (slack and clocks had passed); `make targets` could not
  read its ECO cell count (28 of 29 rows pass).
- Revision B's search ECO adds 294 cells against a limit of 300 (234 in
  `release_r4`); the search's hold margin at sign-off is +4.8 ps.
- The flow's repair stages and its own final report load both corners in
  one session, where the divided `axil_clk` takes the slow corner's delays
  at the fast corner too (the report's -241.2 ps of hold on
  `s_axil_rdata` scan inputs reads +9.0 ps or better with the fast corner
  alone). Sign-off is not affected; the flow's hold repair of `axil_clk`
  paths is.
- The top's own timing view has no checks on the AXI4-Lite inputs (the
  model writes none for registers on the divided clock); those ports are
  timed from the SDC.
- Mutant survivors listed in `runs/README.rst`.
- Release 1.0.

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
