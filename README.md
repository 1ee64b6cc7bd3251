# Salema-BRE

Salema-BRE is the uplink beam-refinement engine of a 64-port massive-MIMO radio
unit. It takes sounding-reference channel snapshots, finds the two strongest of
32 coarse beams and measures a 4 x 4 grid of quarter-beams around each. The
block is a 6:1 strip in ASAP7 at 1.06 GHz with three levels: four antenna-group
slices (`bre_slice`), one beam-search partition (`bre_search`) and the top
(`bre_top`), with 20 single-port SRAMs in all.

![Top-level placement](runs/place_r1/place_bre_top.png)

*Top-level placement with the five partitions as blocks, run `place_r1`
(picture made by `flow/report_placed.tcl`).*

## Status

Figures below are from commit `FIGURES_COMMIT` (runs `place_r1` and the
function runs named in `runs/README.rst`). Every timing figure is after
placement at SS (0.63 V, 100 C) with estimated wires and ideal clocks, and
rests on the SRAM's typical-only view, so it is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 943 ps at SS | slice WNS -30 ps, search met, top: see below | `place_r1` |
| snapshot period | at most 530 cycles | 529 cycles (bench) | bench `test=workload` |
| turnaround | at most 18 cycles | 15 (13 to 15 over the repeater settings) | `make turnaround` |
| rounding reserve | 400 ps setup slack into `part_*` | 639 ps | `place_r1` |
| lanes per slice | 1 to 3, set from the cell count | 2 | trial synthesis |
| slice cells | about 23,000 placed | 17,082 synthesized, 19,762 placed (taps left out) | `place_r1` |
| search cells | about 20,000 | 14,269 synthesized, 15,589 placed (taps left out) | `place_r1` |
| top cells of its own | about 11,000 | 8,187 synthesized | `place_r1` |
| utilization at floorplan | slice 48%, search 44% | 47.7%, 44.2% | `place_r1` |
| channels | at most 10 um | 9.936 um | `place_r1` |
| global-route overflow | none | 0 in both partitions | `place_r1` |
| SLVT share | at most 28% | 0% (LVT and RVT only) | `place_r1` |
| static IR drop | 3% per rail (1% partition, 2% top) | not run yet | |

Closed:

- Specification, interface, review table, bit-exact reference model and
  test cases.
- Full-size RTL of all three levels, with unit tests of each level.
- Top-level testbench: nine runs pass on the RTL in `signoff run --only
  lock,design,bench` at every level, and the mutant check passes at the top.
- Synthesis, floorplan, power grid, scan swap and placement of every level,
  driven by make with content-keyed stage reruns.

Open (see `signoff/pending` and `runs/README.rst`):

- Clock trees, routing, GDS, views for each corner, and the full sign-off
  run at every level and mode. No level is signed off.
- Top-level scan chains through the partitions (partition chains are
  stitched), IR drop, coverage, four-state simulation and flat timing.
- Four mutant survivors at the top are listed in `runs/README.rst`; they
  still need better tests.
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

The project needs the tools of the chip machine on PATH: Yosys with
`read_slang`, OpenROAD, Verilator, Python 3 with pytest, and the `signoff`
command, which is the project's sign-off. Only a `SIGNOFF PASS` from it counts
as signed off.

```
make ci                              # the test command: function checks, model tests, flow of the slice to placement, early checks
make report_placed LEVEL=bre_slice   # synthesis to placement of one level (bre_slice, bre_search, bre_top)
make turnaround                      # worst turnaround and snapshot period at every repeater setting
```

`build/` holds every checkpoint. Stages rerun when the content of their
inputs changes. `THREADS` (default 4) is part of each stage's key, because
runs repeat exactly only at a fixed thread count.
