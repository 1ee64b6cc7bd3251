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

Figures are from commit `5b1c757`, which adds run `route_r2` (its flow, before the
ECO fix that follows it; see `runs/route_r2.rst`), and from runs `route_r1`,
`route_r2` and `place_r2` in `runs/`. The partitions' figures are
the sign-off command's on the routed layouts. No level is signed off: the
partitions end SIGNOFF OPEN with their misses on `signoff/pending`, and the
top has been routed only in a trial on the previous partition views. Figures
that touch the SRAM rest on its typical-only view and are estimates.

RTL is frozen at commit `caa1a64` (see the specification, RTL freeze).

| target | specification | measured | run |
|---|---|---|---|
| core clock 943 ps at SS | setup slack >= 0 | slice +8.5 ps, search -5.7 ps (1 endpoint); top -96.6 ps on global routes in a trial | `route_r2` |
| hold, every corner | slack >= 0 | slice -19.2 ps (1 scan-in pin), search -4.5 ps (2 endpoints at one input) | `route_r2` |
| snapshot period | at most 530 cycles | 529 cycles | bench `test=workload` |
| coarse-to-zoom turnaround | at most 18 cycles | 15 (13 to 15 over the repeater settings) | `make turnaround` |
| partition die | | slice 134.784 x 133.920 um (18,050 um2), search 150.336 x 133.920 um (20,133 um2) | `route_r2` |
| utilization | slice 48%, search 44% at floorplan | 50.8%, 49.1% after routing | `route_r2` |
| channels between partitions | at most 10 um | 9.936 um | `place_r2` |
| strip outline | 6:1 | 759.024 x 138.240 um (104,927 um2, 5.5:1) in the top's floorplan | `route_r2` trial |
| routing | no violations | 0 router and 0 DRC violations in both partitions; top: no global overflow and 0 router violations in a trial | `route_r2` |
| SLVT share | at most 28% per level | slice 1.0%, search 0.5% (run `route_r1`); top not measured | `make targets` |
| static IR drop | 1% in a partition, 2% at the top | slice 1.36% (VSS, open), search 0.66%; top not run | `route_r2` |
| clock spread at port registers | 5% of the period (47 ps) | slice 29.5 ps, search 43.7 ps | `route_r2` |
| clock pin slew at TT | at most 60 ps | slice 56.9 ps, search 28.9 ps | `route_r2` |
| power (workload, TT) | | slice 23.3 mW, search 16.6 mW | `route_r2` |
| coverage | 90% of lines and branches | 100% and 100% at every level | CI |
| scan chains | 8 per level, each shifting end to end | slice 8 x 269, search 7 x 544 + 539, all pass (run `route_r1`); top not built | `make scan_shift` |

Closed:

- Specification, interface, review table (R1 to R12), bit-exact reference
  model and its test cases; RTL freeze.
- Full-size RTL of all three levels, with a unit test of each level.
- Top-level testbench, a port-level slice bench and a test-mode bench:
  `signoff run --only lock,design,bench,mutants,coverage` passes at every
  level, in CI.
- Flow stages from synthesis to GDS and timing views of each corner, one
  script each with content-keyed checkpoints, with an ECO stage on the
  extracted wires: both partitions routed clean.
- The top's global routing: the router halved M6 over the partitions because
  their abstracts obstruct M5; with the top's own M5 obstruction it has no
  overflow (`runs/route_r2.rst`).
- Clock trees balanced after the tree builder: the partitions' port
  registers and clock pin slew pass sign-off's clock check (port registers within 29.5 and 43.7 ps of their mean, clock pin slew 56.9 and 28.9 ps at TT, run `route_r2`).
- Own checks, each seen to fail once: four-state simulation (in CI), scan
  shift simulation, flat timing, targets, turnaround, flag path and the
  floorplan check.

Open:

- The top: routed in a trial on the previous partition views (run
  `route_r2`), not yet built through its ECO, GDS and views, so no top
  sign-off, IR sum, flat timing or full-chain scan shift yet.
- Partition misses on `signoff/pending`.
- The ECO stage as committed finds hold misses in ps and on the fast corner;
  the partitions of `route_r2` were built before that fix and their ECO added
  at most one hold cell.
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
