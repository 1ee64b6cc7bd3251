# Salema-BRE

Salema-BRE is the uplink beam-refinement engine of a 64-port massive-MIMO radio
unit. It takes sounding-reference channel snapshots, finds the two strongest of
32 coarse beams and measures a 4 x 4 grid of quarter-beams around each. The
block is a 6:1 strip in ASAP7 at 1.06 GHz with three levels: four antenna-group
slices (`bre_slice`), one beam-search partition (`bre_search`) and the top
(`bre_top`), with 20 single-port SRAMs in all.

![Top-level placement](runs/place_r1/place_bre_top.png)

*Top-level placement, run `place_r1`: the top's own cells in the west
region, the four channels and the east region, between the five partitions
as blocks (picture by `flow/report_placed.tcl`).*

## Status

Figures are from commit `7883128`, run `place_r1` and the function runs
listed in `runs/README.rst`. Timing figures are after placement at SS
(0.63 V, 100 C) with estimated wires, ideal clocks and no `repair_timing`,
and rest on the SRAM's typical-only view, so they are estimates. No level is
signed off: the flow stops after placement.

| target | specification | measured | run |
|---|---|---|---|
| core clock 943 ps at SS | WNS 0 | slice -34 ps, search 0, top -42 ps (placed, within 5%) | `place_r1` |
| snapshot period | at most 530 cycles | 529 cycles | bench `test=workload` |
| coarse-to-zoom turnaround | at most 18 cycles | 15 (13 to 15 over the repeater settings) | `make turnaround` |
| rounding reserve | 400 ps setup slack into `part_*` | 622 ps | `place_r1` |
| lanes per slice | 1 to 3, from the cell count | 2 | trial synthesis |
| slice cells | about 23,000 | 16,905 synthesized, 18,872 placed | `place_r1` |
| search cells | about 20,000 | 14,135 synthesized, 15,480 placed | `place_r1` |
| top cells of its own | about 11,000 | 8,148 synthesized, 12,847 placed | `place_r1` |
| utilization at floorplan | slice 48%, search 44% | 47.7%, 44.2% | `place_r1` |
| channels between partitions | at most 10 um | 9.936 um | `place_r1` |
| strip outline | 6:1 | 812.592 x 138.240 um (5.9:1) | `place_r1` |
| global-route overflow | none | 0 in both partitions, 223,185 at the top (beat bus crosses `u_slice0` three times) | `place_r1` |
| SLVT share | at most 28% per level | 0% (LVT and RVT only) | `place_r1` |
| static IR drop | 3% per rail | not run | |

Placed cell counts leave out taps. The whole block places about 104,000
cells against the 123,000 of the requirements, because the slices came out
smaller than planned at two lanes.

Closed:

- Specification, interface, review table (R1 to R12), bit-exact reference
  model and its test cases.
- Full-size RTL of all three levels, with a unit test of each level.
- Top-level testbench (nine runs) and a port-level slice bench (four runs):
  `signoff run --only lock,design,bench,mutants` passes at every level.
- Synthesis, floorplan, power grid, scan swap and placement of every level,
  driven by make with content-keyed stage reruns, within 5% of the period.
- Own checks in CI, each seen to fail once: flow checks for unconstrained
  endpoints, unmatched names, illegal macros and open supplies, the floorplan
  check, the flag-path check (R5) and the turnaround report (R1, R3).

Open:

- The top overflows in global route, because the beat bus crosses the outer
  slices up to three times (`runs/place_r1.rst`); the
  top's scan chains are not stitched through the partitions.
- Clock trees, routing, GDS, timing views of every corner, and the full
  sign-off run at every level and mode (`signoff/pending`).
- IR drop, coverage, four-state simulation and flat timing.
- Mutant survivors listed in `runs/README.rst` still need better tests.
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
`read_slang`, OpenROAD, Verilator, Python 3 with pytest, and the `signoff`
command, which is the project's sign-off. Only a `SIGNOFF PASS` from it counts
as signed off.

```
make ci                              # the test command (.ci/run calls it), about 17 minutes
make report_placed LEVEL=bre_slice   # synthesis to placement of one level (bre_slice, bre_search, bre_top)
make turnaround                      # worst turnaround and snapshot period at every repeater setting
```

`build/` holds every checkpoint. Stages rerun when the content of their
inputs changes. `THREADS` (default 4) is part of each stage's key, because
runs repeat exactly only at a fixed thread count. Run `place_r1` used
`THREADS=8`.
