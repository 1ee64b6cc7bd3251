# Salema-BRE

Salema-BRE is the uplink beam-refinement engine of a 64-port massive-MIMO radio
unit. It takes sounding-reference channel snapshots, finds the two strongest of
32 coarse beams and measures a 4 x 4 grid of quarter-beams around each. The
block is a 6:1 strip in ASAP7 at 1.06 GHz with three levels: four antenna-group
slices (`bre_slice`), one beam-search partition (`bre_search`) and the top
(`bre_top`), with 20 single-port SRAMs in all.

![Routed top](runs/route_r8/final_bre_top.png)

*The routed top of run `route_r8` (west end on the left: snapshot input,
AXI4-Lite registers and beat bank 0; then slices 0 and 1, the search, and
the mirrored slices 2 and 3; picture by `flow/finish.tcl`).*

## Status

Partition figures are from run `route_r6` (see `runs/route_r6.rst`), a clean
rebuild on the flow of commit `d5371fb`, recorded with `--record` in commit
`7d5f8e1`: `SIGNOFF PASS bre_slice: 28 passed` and `SIGNOFF PASS
bre_search: 28 passed`. Revision B of both partitions was rebuilt on the
flow of commit `d5dce95` (same DEF, netlist and views as before) and signed
off again in run `route_r8`: `SIGNOFF PASS bre_slice-revb: 29 passed` and
`SIGNOFF PASS bre_search-revb: 29 passed`.

Top figures are from run `route_r8` (see `runs/route_r8.rst`), the top
rebuilt from its routed database of `route_r7` on those partitions with the
flow of commit `d5dce95`, with its sign-off recorded in commit `cb79509`:
`SIGNOFF FAIL bre_top (not signed off): 26 passed; failed: clocks,
electrical; open: slack`. Setup passes (+23.2 ps) and every electrical item
passes (the check failed only on its pending row, written for `route_r7`,
which is now removed). Open: hold -35.4 ps at FF in shift and -23.5 ps in
function on 16 AXI4-Lite endpoints, and 2 snapshot port registers 55.9 ps
before the mean at SS (limit 47.15 ps). The hold misses' cause was found
and fixed in the hold stage (commits `bd0849c` and `92c0c04`); a scratch
run of the fixed stage on this run's touchup passed every slack, clock and
electrical check, but that database has not had a full sign-off. The top's
revision B was built and signed off for the first time: `SIGNOFF FAIL
bre_top-revb (not signed off): 25 passed; failed: gatesim, frozen, clocks, electrical; open: slack`, with the same
slack, clocks and electrical rows as the base, 3 moved cells of the frozen
placement and a gate-level run that stops on the peak rule's assertion.
Figures that touch the SRAM rest on its typical-only view and are
estimates.

RTL was frozen at commit `caa1a64`; commit `f43d916` changed the top after
the freeze for the reasons that run `route_r3` gave (beat relays, one
register per AXI4-Lite response, a packed `recent_q`; see the
specification, RTL freeze).

| target | specification | measured | run |
|---|---|---|---|
| core clock 943 ps at SS | setup slack >= 0 | slice +16.8 ps, search +20.3 ps (`route_r6`); top +23.2 ps (`route_r8`) | `route_r6`, `route_r8` |
| hold, every corner | slack >= 0 | slice +14.6 ps, search +11.0 ps (`route_r6`); top -35.4 ps in shift at FF (15 endpoints) and -23.5 ps in function (1 endpoint), open | `route_r6`, `route_r8` |
| snapshot period | at most 530 cycles | 529 cycles | bench `test=workload` |
| coarse-to-zoom turnaround | at most 18 cycles | 15 | `make turnaround` |
| partition die | slice 18,250 um2, search 20,350 um2 | 18,058 um2 and 20,040 um2 | `route_r6` |
| strip outline | 6:1 (5.9 to 6.1), 105,600 um2 | 799.632 x 131.760 um (105,360 um2, 6.07:1) | `route_r7` |
| routing, DRC, LVS | no violations | clean at all three levels (the top's DRC on 224 of 1,120 windows, as the sign-off command draws them) | `route_r6`, `route_r8` |
| electrical | slew 320 ps, capacitance, fanout | every item passes at all three levels | `route_r6`, `route_r8` |
| static IR drop | 1% in a partition, 2% at the top | all three levels pass (top 1.39% VDD) | `route_r6`, `route_r8` |
| clock spread at port registers | 5% of the period (47.15 ps) | slice 30.8 ps, search 35.2 ps; top 55.9 ps at SS on 2 snapshot registers (open) | `route_r6`, `route_r8` |
| power (workload, TT) | | slice 23.0 mW, search 16.6 mW, top 127.2 mW (108.6 mW of it in the partitions) | `route_r6`, `route_r8` |
| scan chains | 8 per level, each shifting end to end | all pass on `route_r8`'s top and `route_r6`'s partitions | `make scan_shift` |
| flat timing | setup and hold >= 0 across the hierarchy | setup +16.8 ps; hold -29.0 ps at FF in function and -42.7 ps at SS in shift, at the top's AXI4-Lite endpoints (open) | `route_r8` |
| ECO cells (revision B) | 300 per partition, 100 at the top | slice 128, search 228, top 80 added or moved (`make targets`) | `route_r6`, `route_r8` |
| revision B sign-off | SIGNOFF PASS | slice and search pass (setup +16.6 and +20.1 ps, hold +14.6 and +11.0 ps); top fails (setup +23.0 ps, hold -35.6 ps, frozen placement, gate-level runs, port register spread) | `route_r8` |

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
  slew misses without rerouting unchanged nets.
- Revision B of both partitions signed off (`SIGNOFF PASS bre_slice-revb`
  and `bre_search-revb`, `route_r6`, recorded).
- The top's tree, routing, ECO, hold and touchup stages run through to
  GDS and views (`route_r8`); setup, every electrical item, DRC, LVS,
  equivalence, RTL check, IR drop, power and the function checks pass; its
  figures are recorded.
- Revision B of both partitions as ECO scripts on the routed databases
  (`make revb_final`), and of the top (`make revb_final LEVEL=bre_top`,
  83 cells against the base, limit 100), each signed off with
  `--record` (`route_r8`).
- Both ECOs as RTL patches in `eco/` with the model's options and
  revision-B cases: design, bench and mutants pass at every level on
  revision B; the peak rule is a bit-serial compare (+142 cells, +7 flops in
  synthesis, limit 300).
- `make handoff` for every view of both revisions at all three levels,
  built on `route_r8`'s databases (`build/handoff`, not committed);
  integration notes (`doc/integration.rst`).
- Own checks, each seen to fail once (see `runs/README.rst`).

Open (figures on `signoff/pending`):

- `bre_top` (`route_r8`, both revisions): hold -35.4 ps at FF in shift and
  -23.5 ps in function on 16 AXI4-Lite endpoints, and 2 snapshot port
  registers 55.9 ps before the mean at SS. The hold stage read its SDC
  ahead of its SPEF and the kit's clock gate arc with a condition that
  sign-off's libraries lack, so it did not list these endpoints; fixed in
  commit `bd0849c` and passed every slack item in a scratch run. Its clock
  step measured late arrivals against a mean of mid arrivals; it now
  measures mid arrivals and runs once more after the touchup. A scratch
  run of the stage with both fixes on `route_r8`'s touchup passed every
  timing, clock and electrical check of the sign-off command (`SIGNOFF
  PARTIAL`, 10 passed: setup +26.5 ps, hold +8.5 ps); neither fix has had a
  full build and sign-off.
- `bre_top-revb`: the touchup's legalization moved 3 cells of the frozen
  placement, and every gate-level run stops at 0 or 1 ns on the peak rule's
  assertion (likely the search's RTL running unreset behind the
  top's reset synchronizer; not yet checked in a waveform).
- The tree, routing, ECO and touchup stages' scripts changed for the top
  since `route_r6`, and they re-key the partitions' stages. The
  partitions' tree and repair do not reproduce exactly when rerun at the
  same thread count, so a clean build of this commit gives partition
  databases that have not been signed off; the top was built with
  `-o top_views` on the signed-off ones. Revision B's partitions did
  rebuild to the same layouts.
- Flat timing (the top's hold misses above) and four `make targets` rows
  (the slice 3 clock pin at +49.8 ps, the partition-pin spread row, the
  top's port register spread).
- Mutant survivors listed in `runs/README.rst` still want better tests.
- One `make signoff` of both revisions from a clean checkout, and release
  1.0.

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
make signoff THREADS=4               # both revisions of every level to GDS, the sign-off command, then the own checks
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
`route_r3` to `route_r6` `THREADS=4` for the partitions and 8 for the top.
In `route_r6` a rebuilt partition tree stage did not reproduce its first
database at the same thread count (see `runs/route_r6.rst`).
