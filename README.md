# Salema-BRE

Salema-BRE is the uplink beam-refinement engine of a 64-port massive-MIMO radio
unit. It takes sounding-reference channel snapshots, finds the two strongest of
32 coarse beams and measures a 4 x 4 grid of quarter-beams around each. The
block is a 6:1 strip in ASAP7 at 1.06 GHz with three levels: four antenna-group
slices (`bre_slice`), one beam-search partition (`bre_search`) and the top
(`bre_top`), with 20 single-port SRAMs in all.

![Routed top](runs/release_r4/final_bre_top.png)

*The routed top of run `release_r4`, commit `c39e6c8` (west end on the left: snapshot input,
AXI4-Lite registers and beat bank 0; then slices 0 and 1, the search, and
the mirrored slices 2 and 3; picture by `flow/finish.tcl`, reduced).*

## Status

Session 16 ran `make signoff` from a clean checkout of commit `c39e6c8`
(run `release_r4`, see `runs/release_r4.rst`), which carries the fixes for
`release_r3`'s top: output registers counted as port registers (the list
had held none), a clock gate whose port registers all come early delayed
by step buffers on the routed extraction, the partitions' clock pins
aligned until they settle, and a repeatable tree stage (the tree builder
on one thread, OpenROAD under `setarch -R`, no mirroring pass). The
target's recipe was stopped by our own mistake after the partitions and
the base top's layout were built; the top's sign-off, revision B's top and
the own checks were then run by hand with the recipe's commands (the run
record says how).

The top's two `release_r3` misses are closed at sign-off: setup +4.9 ps
(was -18.4 ps at the output stage's clock gate) and every clock item
passes (the port register spread was 79.8 ps), in both revisions. The top
still fails hold by 2.9 ps at FF on six snapshot inputs (the hold stage's
repair left them for lack of setup room) and its levels item, since the
partitions are not signed off; revision B's margin input, -0.3 ps in
`release_r3`, passes.
`SIGNOFF FAIL bre_top (not signed off): 25 passed; failed: clocks, levels,
record; open: slack`: clocks and record fail only on their pending rows
from `release_r3`, under which nothing failed any more (removed since),
levels on the partitions' runs. Revision B's top gives the same (`SIGNOFF
FAIL bre_top-revb (not signed off): 26 passed; failed: clocks, levels,
record; open: slack`, levels on the search's revision B).

Both partitions failed, on causes the run showed and the flow did not
see: the slice by 1.1 ps of setup (`SIGNOFF FAIL bre_slice (not signed
off): 27 passed; failed: slack`; the touchup's slew buffer, judged on
placement estimates), the search by 16.5 ps of hold at FF on its scan
inputs, 48.6 ps of port register spread (limit 47.15 ps) and its record
(`SIGNOFF FAIL bre_search (not signed off): 25 passed; failed: slack,
clocks, record`; its two-corner sessions read the port budgets against
another reference register than sign-off does, and its early port
registers sat on the tree builder's own leaves). Revision B's slice passed
(`SIGNOFF PASS bre_slice-revb: 29 passed`); revision B's search failed as
the base did. Commits `02b388d` and `0142a88` mend these in the flow: the
partitions now take the top's one-corner hold stage with its clock step,
and the touchup runs a second pass on its routed extraction. Rebuilt in a
scratch folder from their touchup databases (not a clean run), the search
passed every item of the sign-off command but record, whose figures moved,
and the slice gave `SIGNOFF PASS bre_slice: 28 passed` (setup +5.8 ps).

The last signed-off top is still run `route_r9`'s (`SIGNOFF PASS bre_top:
29 passed`, commit `49635d7`, recorded). Release 1.0 is not declared.

Figures that touch the SRAM rest on its typical-only view and are
estimates.

RTL was frozen at commit `caa1a64`; commit `f43d916` changed the top after
the freeze for the reasons that run `route_r3` gave (beat relays, one
register per AXI4-Lite response, a packed `recent_q`; see the
specification, RTL freeze).

Targets against the measured results of run `release_r4` (commit `c39e6c8`):

| target | specification | measured | run |
|---|---|---|---|
| core clock 943 ps at SS | setup slack >= 0 | slice -1.1 ps (open), search +42.3 ps, top +4.9 ps | `release_r4` |
| hold, every corner | slack >= 0 | slice +14.0 ps; search -16.5 ps (FF, scan inputs; open); top -2.9 ps (FF, six snapshot inputs; open) | `release_r4` |
| snapshot period | at most 530 cycles | 529 cycles | bench `test=workload` |
| coarse-to-zoom turnaround | at most 18 cycles | 15 | `make turnaround` on `release_r4` |
| partition die | slice 18,250 um2, search 20,350 um2 | 18,058 um2 and 20,040 um2 | `release_r4` |
| strip outline | 6:1 (5.9 to 6.1), 105,600 um2 | 799.632 x 131.760 um (105,360 um2, 6.07:1) | `release_r4` |
| routing, DRC, LVS | no violations | partitions clean; top LVS clean, top DRC clean (sign-off draws its windows) | `release_r4` |
| electrical | slew 320 ps, capacitance, fanout | no pin over a limit at any level | `release_r4` |
| static IR drop | 1% in a partition, 2% at the top | slice 0.41%, search 0.41%, top 1.38% (VDD) | `release_r4` |
| clock spread at port registers | 5% of the period (47.15 ps) | slice 33.2 ps, search 48.6 ps (open), top 46.2 ps (SS) | `release_r4` |
| power (workload, TT) | | slice 23.0 mW, search 16.6 mW, top 127.3 mW | `release_r4` |
| scan chains | 8 per level, each shifting end to end | base: all pass at every level; revision B: all pass | `make scan_shift` on `release_r4` |
| flat timing | setup and hold >= 0 across the hierarchy | base: setup -1.1 ps (the slice's own miss), hold -2.9 ps (the top's own misses); revision B: setup +4.8 ps, the same hold miss | `release_r4` |
| ECO cells (revision B) | 300 per partition, 100 at the top | slice 128 added, 23 removed, 2 resized; search 234 added, 7 removed, 2 resized; top 17 added | `make targets` |
| revision B sign-off | SIGNOFF PASS | slice passes (setup +11.8 ps, hold +14.4 ps); search fails slack, clocks and record as the base does; top fails levels and is open on the same hold miss as the base; its margin input passes | `release_r4` |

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
- Both partitions of both revisions signed off in a clean `make signoff`
  (`release_r2` and `release_r3`), with timing views that carry their
  wires, the derates and the input transition. Revision B of each partition
  is an ECO script on the base's routed database (`make revb_final`;
  slice 127 cells added, 23 removed and 1 resized, search 236 added, 7
  removed and 2 resized in `release_r3`, limit 300).
- `bre_top` signed off once (`SIGNOFF PASS bre_top: 29 passed`,
  `route_r9`, recorded), and revision B's top as an ECO script on it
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
- Own checks: turnaround, four-state and scan shift of the base pass on
  `release_r4`, and scan shift of revision B; flat timing
  passed in both revisions in `release_r2`.

Open (figures on `signoff/pending`):

- `bre_slice` setup -1.1 ps and `bre_search` hold -16.5 ps, port register
  spread 48.6 ps and record in `release_r4`, with revision B's search the
  same. Fixed in the flow after the run (`02b388d`, `0142a88`) and passed
  by the sign-off command on rebuilds of `release_r4`'s partitions from
  their touchup or ECO databases in a scratch folder; not yet in a clean
  run, and the top has not been built on those views.
- `bre_top` hold -2.9 ps at FF on six snapshot inputs that the hold
  stage's repair left for lack of setup room; `0142a88` lets the smallest
  cell cover a real miss, and a repair step on `release_r4`'s top in a
  scratch folder still left one of them (`skid_data_q[499]`, -0.6 ps in
  the flow's list). The top's levels item fails while the partitions do.
- Flat timing of the base fails on the same two misses (setup -1.1 ps in
  each slice instance, hold -2.9 ps at the top; revision B the hold miss alone). `make targets`
  passes 28 of 29 rows on `release_r4`: the search's port register skew
  (48.6 ps) fails. Its
  partition clock rows pass now (`u_slice3` +25.0 ps, was +56.0 ps; the
  spread over the partitions' registers 32.4 ps, was 76.2 ps).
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
