# Pignut-PCE

Pignut-PCE is the primitive culling and index compaction engine of a console
GPU front end. It reads the index list of an indexed draw, culls back-facing,
zero-area, degenerate and off-frustum triangles in four cull lanes, and writes
the survivors' indices, compacted and in API order, with an indirect-draw
argument record, through a 512-bit AXI4 write master. It is built in ASAP7 for
1.06 GHz as two levels: the top `pce_top`, a spine of logic with four
placements of the hardened lane `pce_lane`.

<img src="runs/pce_top_small.png" alt="pce_top placed" width="240">

The design is **not signed off**. The lane is routed to GDS and passes the
sign-off checks that were run on it; the top is placed. The top's clock tree,
routing and GDS, and the whole sign-off runs of both levels, are still to come.

## Targets

Measured figures come from the runs named in the last column (see
[runs/runs.rst](runs/runs.rst)). Routed figures are signoff's, on extracted
parasitics; placed figures use placement parasitics and ideal clocks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.06 GHz (0.943 ns) at SS, 5% OCV, 30 ps setup uncertainty | lane routed +54.7 ps; top placed -9.4 ps | lane routed, c4a0d96; first placement, e72a2eb |
| Hold | met at SS and FF, 8 ps uncertainty | lane routed +14.7 / +5.5 ps (SS / FF); top placed +23.5 / -14.5 ps, before hold repair | lane routed, c4a0d96; first placement, e72a2eb |
| Throughput | at least 3.9 triangles a cycle, 16-bit sustained draw | 4.00 | testbench run `workload` in CI, commit e72a2eb and later |
| Latency to staging | at most 17 cycles | 17 worst (peak rate, 1 in 20 survivors, single triangle) | `tests/latency/run.sh` in CI, commit e72a2eb and later |
| Lane size | about 21,000 cells | 20,693 synthesised, 22,002 placed (queue depth 12) | queue depth (af0d234), first placement (e72a2eb) |
| Top size | about 14,000 cells (size check allows 42,000 logic cells) | 49,867 synthesised, 47,008 logic: **over** | [spine resized](runs/spine_size.rst) |
| Lane outline | about 3:2 at 52% starting utilization | die 76.95 x 114.84 um, core 0.520 | first placement, e72a2eb |
| Clock tree | insertion at most 600 ps, skew 100 ps, tap spread 15 ps | lane alone: latency 213 ps at SS, skew 20.6 ps; top tree and taps not built | lane routed, c4a0d96 |
| SLVT share | at most 35% of cells | lane 0%, top 1.2% (placement) | first placement, e72a2eb |
| Hold buffers | under 10% of cell area | lane 9.1%; top not repaired yet | lane routed, c4a0d96 |
| Static IR drop | 0.5% lane, 2.5% top | not measured | none |
| Sign-off | SIGNOFF PASS at both levels | lane: 13 checks pass, antenna N/A, the rest not run; top: lock, design, bench, mutants and early checks | lane routed, c4a0d96; CI |

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `pce_pkg.sv` holds the sizing parameters |
| `macros/` | behavioural models of `fakeregfile_64x64` and `fakeram7_64x256` with their LEF pin names |
| `tb/` | self-checking testbench of `pce_top`, written from the interface specification |
| `tests/cases/` | the reference model's cases, written by `gen_cases.py` |
| `tests/latency/` | the latency check, a directed simulation that watches the staging writes |
| `model/` | reference model (Python) |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `scripts/` | the floorplan check |
| `signoff/` | sign-off configurations, the specification's locked limits, pending items |
| `doc/` | interface specification, implementation plan, design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, KLayout, Python 3
and GNU make, with OpenROAD-flow-scripts' asap7 platform in `$FLOW_HOME`. The
flow uses the platform's files where they lie.

## Use

    make DESIGN=pce_lane report     # lane: synthesis to placement and timing
    make DESIGN=pce_lane final      # lane: scan, clock tree, routing, fill, GDS
    make DESIGN=pce_top report      # top, on the lane's views
    make check                      # hold the placed lane to its floorplan
    tests/latency/run.sh            # latency check

Each stage writes `build/LEVEL/N_stage.odb` and is redone only when its
inputs' content changes. `NUM_CORES` (default 6) sets the threads.

## Test

The test command, which CI runs:

    make ci

It runs the model's unit tests, `signoff run --only lock,design,bench,mutants`
on both levels, the latency check, the lane through detailed placement with
the floorplan check, and `signoff run --early` on the placed lane and on the
top's synthesised netlist. On a clean clone with 8 cores it takes 11 to 14
minutes. The mutant draws and their survivors are in
[runs/mutants.rst](runs/mutants.rst).

## Open items

- The top's own logic is 47,008 cells (49,867 in all) against a plan of 14,000,
  over the 42,000 that the size check allows (`signoff/pending`).
- The top has no clock tree (H-tree), hold repair, routing or GDS yet, and the
  lane's hand-off views are still written from its placed database. No flat
  timing and no whole sign-off run at either level yet.
- The routed lane's hold slack at FF is 5.5 ps, on a scan link, and its hold
  buffers take 9.1% of cell area against the 10% limit (see
  [runs/lane_routed.rst](runs/lane_routed.rst)).
- Coverage, gate-level simulation and the project's own scripts for the clock
  tree, SLVT share, hold buffers and four-state reset simulation are not run
  yet.
