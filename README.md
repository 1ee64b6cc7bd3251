# Salema-BRE

Salema-BRE is the uplink beam-refinement engine of a 64-port massive-MIMO radio
unit. It takes sounding-reference channel snapshots, finds the two strongest of
32 coarse beams and measures a 4 x 4 grid of quarter-beams around each. The
block is a 6:1 strip in ASAP7 at 1.06 GHz with three levels: four antenna-group
slices (`bre_slice`), one beam-search partition (`bre_search`) and the top
(`bre_top`), with 20 single-port SRAMs in all.

![Routed top](runs/route_r9/final_bre_top.png)

*The routed top of run `route_r9` (west end on the left: snapshot input,
AXI4-Lite registers and beat bank 0; then slices 0 and 1, the search, and
the mirrored slices 2 and 3; picture by `flow/finish.tcl`, reduced).*

## Status

Session 12 ran one `make signoff` from a clean checkout of commit
`9a12f01` (run `release_r1`, see `runs/release_r1.rst`). Its partitions
came out signed off except for one record figure: `SIGNOFF PASS
bre_slice: 28 passed` (the database repeats `route_r6`'s byte for byte),
`SIGNOFF FAIL bre_search (not signed off): 27 passed; failed: record`
(setup +39.5 ps against the recorded +20.3 ps; the figure was recorded
from this run afterwards, commit `c274882`), `SIGNOFF PASS
bre_slice-revb: 29 passed` and `SIGNOFF PASS bre_search-revb: 29
passed`. Its base top, built from scratch, is not signed off: `SIGNOFF
FAIL bre_top (not signed off): 27 passed; failed: electrical, levels`
(setup +27.1 ps, hold +8.0 ps, IR 1.39%, power 127.2 mW; one pin at 389 ps
over the 320 ps slew limit, `search_part[3][5]/D`, as revision B's top of
`route_r9` had; levels fails on the search's report). Revision B's top:
`SIGNOFF FAIL bre_top-revb (not signed off): 27 passed; failed: frozen,
electrical, record` (setup +27.1 ps, hold +10.0 ps): the frozen touchup
sized one clock-tree buffer in place (fixed since commit `faab461`), the
pending slew row of `route_r9` found nothing failing, and the setup figure
moved from the recorded +4.9 ps. The own checks then ran: turnaround,
four-state and scan shift of both revisions pass; flat timing fails in both
revisions (setup -30.1 ps in the base and -78.2 ps in revision B into the
search's margin register, hold -4.8 ps at FF on 108 beat-bus endpoints),
where the tops' sign-off on these views passed; `make targets` passes 27 of
28 rows. The whole target took 4 h 54 min on 15 cores.

The last signed-off top is run `route_r9`'s: `SIGNOFF PASS bre_top: 29
passed`, recorded with `--record` in commit `49635d7` (setup +10.7 ps,
hold +6.0 ps, IR 1.38%, power 127.3 mW). Revision B's top of `route_r9` is
not signed off (`SIGNOFF FAIL bre_top-revb: 28 passed; failed:
electrical, levels`).

After `9a12f01` this session found that the partitions' timing views were
optimistic (run `views_r9`, `runs/views_r9.rst`): `write_timing_model`
leaves the derates out and reads each input check at one slew, so the views
read revision B's search margin input 112 ps short of flat timing and every
partition input's hold at FF 5 to 20 ps short. The views are now written
with each data input's setup and hold measured again, derated, as tables
over the input transition, and with the kit's 320 ps transition limit on
the partitions' pins (commit `872cfaa`). Re-timed on such views, `route_r9`'s
base top reads hold -4.3 ps at FF on 126 beat-bus pins into `u_slice1`
(setup unchanged, +10.7 ps) and its revision B setup -107.2 ps at the
margin input. No level has been built on them yet: the change re-keys every
stage, and `release_r1` predates it, so none of the signed-off databases
and none of `release_r1`'s tops carries it. Two more flow changes wait for
that build: the touchup never sizes a clock-tree cell (commit `faab461`,
the cause of revision B's frozen miss), and the ECO stage buffers every
partition output whose loads read over 240 ps (commit `40d88f6`, against
the base top's slew miss).
Figures that touch the SRAM rest on its typical-only view and are
estimates.

RTL was frozen at commit `caa1a64`; commit `f43d916` changed the top after
the freeze for the reasons that run `route_r3` gave (beat relays, one
register per AXI4-Lite response, a packed `recent_q`; see the
specification, RTL freeze).

| target | specification | measured | run |
|---|---|---|---|
| core clock 943 ps at SS | setup slack >= 0 | slice +16.8 ps, search +20.3 ps (`route_r6`); top +10.7 ps (`route_r9`) | `route_r6`, `route_r9` |
| hold, every corner | slack >= 0 | slice +14.6 ps, search +11.0 ps (`route_r6`); top +6.0 ps (FF, shift), -4.3 ps on the new views (`views_r9`) | `route_r6`, `route_r9` |
| snapshot period | at most 530 cycles | 529 cycles | bench `test=workload` |
| coarse-to-zoom turnaround | at most 18 cycles | 15 | `make turnaround` |
| partition die | slice 18,250 um2, search 20,350 um2 | 18,058 um2 and 20,040 um2 | `route_r6` |
| strip outline | 6:1 (5.9 to 6.1), 105,600 um2 | 799.632 x 131.760 um (105,360 um2, 6.07:1) | `route_r7` |
| routing, DRC, LVS | no violations | clean at all three levels (the top's DRC on 224 of 1,120 windows, as the sign-off command draws them) | `route_r6`, `route_r9` |
| electrical | slew 320 ps, capacitance, fanout | every item passes at all three levels | `route_r6`, `route_r9` |
| static IR drop | 1% in a partition, 2% at the top | all three levels pass (top 1.38% VDD) | `route_r6`, `route_r9` |
| clock spread at port registers | 5% of the period (47.15 ps) | slice 30.8 ps, search 35.2 ps, top 35.0 ps | `route_r6`, `route_r9` |
| power (workload, TT) | | slice 23.0 mW, search 16.6 mW, top 127.3 mW (108.6 mW of it in the partitions) | `route_r6`, `route_r9` |
| scan chains | 8 per level, each shifting end to end | all pass on `route_r9`'s top and `route_r6`'s partitions | `make scan_shift` |
| flat timing | setup and hold >= 0 across the hierarchy | `route_r9`: setup +10.7 ps, hold -0.2 ps at FF; `release_r1`: setup -30.1 ps (margin input of the search), hold -4.8 ps at FF (beat bus); open | `route_r9`, `release_r1` |
| ECO cells (revision B) | 300 per partition, 100 at the top | slice 128, search 245, top 15 added or moved (`make targets`) | `route_r8`, `route_r9` |
| revision B sign-off | SIGNOFF PASS | slice and search pass (setup +16.6 and +20.2 ps, hold +14.6 and +10.9 ps); top fails on 1 slew pin (387 ps) and the levels item (setup +4.9 ps, hold +10.0 ps) | `route_r8`, `route_r9` |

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
  revisions and signed them off (the search's record figure aside).
- Own checks, each seen to fail once (see `runs/README.rst`).

Open (figures on `signoff/pending`):

- No level has been built on this session's views (`views_r9`). On them
  the top must hold the partitions' input pins to 320 ps: a trial from
  `route_r9`'s ECO-stage database left seven of them over after the
  touchup's routing (up to 414.7 ps), and a second touchup pass, tried and
  taken out again, buffered them but its own routing left another at
  627.9 ps. The touchup's incremental routing reroutes unchanged nets
  beside its changes; no stage after it repairs slew.
- `bre_top` (`release_r1`, built from a clean checkout): one pin at 389 ps
  over the slew limit (`search_part[3][5]/D`), on a net that a `u_slice3`
  output drives and that no stage after the touchup's routing checks again.
  The ECO stage now buffers partition outputs whose loads read over 240 ps
  (39 nets on `route_r9`'s database); no build has run it yet.
- `bre_top-revb` (`release_r1`): the frozen touchup sized a clock-tree
  buffer (fixed since `faab461`, not yet built), and the setup figure needs
  recording. On the new views its margin input (`cfg_peak_margin[1]`) also
  reads -107.2 ps of setup (flat timing -111.4 ps), which the frozen top
  cannot close by sizing (-85.6 ps at best) or a repeater (15 to 32 ps
  gained). The tree stage aligns each partition on its latest register,
  while the port budgets count from the registers' mean, so the search's
  registers come 108 ps early; aligning on the mean is the fix in view and
  wants a build of its own. Moving the search's late clock gates up the
  tree instead (`gates_r1`, session 14) shortened its insertion delay by
  41.5 ps but, built, left its input port registers 14.5 ps short of hold;
  it was taken out again.
- Flat timing: `release_r1` misses setup by 30.1 ps at the search's margin
  input and hold by 4.8 ps at FF on 108 beat-bus endpoints, `route_r9` hold
  by 0.2 ps on 2. The new views read such paths as hard as flat timing or
  harder, so the next build's repairs see them.
- One `make targets` row of 28: the spread over the partition clock pins
  (91.5 ps in `release_r1`, 106.8 ps in `route_r9`; a row that cannot pass while the per-partition rows, which add
  the views' insertion delay, do).
- The top's own timing view has no checks on the AXI4-Lite inputs (the
  model writes none for registers on the divided clock); those ports are
  timed from the SDC.
- Mutant survivors listed in `runs/README.rst` (the revision-B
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
