# Salema-BRE

Salema-BRE is the uplink beam-refinement engine of a 64-port massive-MIMO radio
unit. It takes sounding-reference channel snapshots, finds the two strongest of
32 coarse beams and measures a 4 x 4 grid of quarter-beams around each. The
block is a 6:1 strip in ASAP7 at 1.06 GHz with three levels: four antenna-group
slices (`bre_slice`), one beam-search partition (`bre_search`) and the top
(`bre_top`), with 20 single-port SRAMs in all.

![Top-level placement](runs/place_r2/place_bre_top.png)

*Top-level trial placement, run `place_r2`: a beat bank beside each slice's
beat pins, the top's other cells in the west region, the channels and the
east region, and the five partitions as blocks (picture by
`flow/report_placed.tcl`).*

## Status

Figures are from commit `a9f2b67` (flow) and the runs `route_r1` and
`place_r2` in `runs/`. The partitions' figures are the sign-off command's on
the routed layouts. No level is signed off: both partitions end SIGNOFF OPEN
with every miss on `signoff/pending`, and the top has not been routed.
Figures that touch the SRAM rest on its typical-only view and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock 943 ps at SS | setup slack >= 0 | slice +8.7 ps, search +28.4 ps; top -46.6 ps after the tree, not routed | `route_r1` |
| hold at FF | slack >= 0 | slice -3.1 ps (11 endpoints), search -22.6 ps (44) | `route_r1` |
| snapshot period | at most 530 cycles | 529 cycles | bench `test=workload` |
| coarse-to-zoom turnaround | at most 18 cycles | 15 (13 to 15 over the repeater settings) | `make turnaround` |
| partition die | | slice 134.784 x 133.920 um, search 150.336 x 133.920 um | `route_r1` |
| utilization | slice 48%, search 44% at floorplan | 50.3%, 48.3% after routing | `route_r1` |
| channels between partitions | at most 10 um | 9.936 um | `place_r2` |
| strip outline | 6:1 | about 760 x 138 um from the routed partitions (5.5:1) | `place_r2` |
| routing | no violations | 0 router and 0 DRC violations in both partitions; top global route overflows | `route_r1`, `place_r2` |
| SLVT share | at most 28% per level | slice 1.0%, search 0.5%; top not measured | `make targets` |
| static IR drop | 1% in a partition, 2% at the top | slice 0.55%, search 0.54%; top not run | `route_r1` |
| clock spread at port registers | 5% of the period (47 ps) | slice 139 ps, search 121 ps | `route_r1` |
| power (workload, TT) | | slice 22.5 mW, search 15.3 mW | `route_r1` |
| coverage | 90% of lines and branches | 100% and 100% at every level | CI |
| scan chains | 8 per level, each shifting end to end | slice 8 x 269, search 7 x 544 + 539, all pass; top not built | `make scan_shift` |

Closed:

- Specification, interface, review table (R1 to R12), bit-exact reference
  model and its test cases.
- Full-size RTL of all three levels, with a unit test of each level; the top
  has a beat bank beside each slice and regional copies of the core reset.
- Top-level testbench, a port-level slice bench and a test-mode bench:
  `signoff run --only lock,design,bench,mutants,coverage` passes at every
  level, in CI.
- Flow stages from synthesis to GDS and timing views of each corner, one
  script each with content-keyed checkpoints: both partitions routed clean.
- Sign-off of both partitions run in full: 25 and 24 checks pass, the rest
  is open on the pending list.
- Own checks, each seen to fail once: four-state simulation (in CI), scan
  shift simulation, flat timing, targets, turnaround, flag path and the
  floorplan check.

Open:

- The top: global routing still overflows (`runs/place_r2.rst`); no detailed
  route, GDS, IR run or sign-off run yet, so flat timing, the scan shift of
  the full chains and the IR sum are not measured.
- Partition misses on `signoff/pending`: hold at FF, clock spread at the port
  registers and clock pin slew, the search's flag column slew, and the
  search's gate-level runs, which fail on the slice RTL's assertion at time 0.
- No ECO stage yet for the last hold misses; RTL freeze not declared.
- Both ECOs (peak rule and rounding).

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
make final LEVEL=bre_slice THREADS=6 # one level to GDS and timing views (bre_slice, bre_search, bre_top)
make signoff THREADS=6               # every level to GDS, the sign-off command, then the own checks
make own_checks                      # turnaround, four-state, scan shift, flat timing and targets
```

`build/` holds every checkpoint. Stages rerun when the content of their
inputs changes. `THREADS` (default 4) is part of each stage's key, because
runs repeat exactly only at a fixed thread count. Runs `place_r1` used
`THREADS=8`, `route_r1` and `place_r2` `THREADS=6`.
