# Pignut-PCE

Pignut-PCE is the primitive culling and index compaction engine of a console
GPU front end. It reads the index list of an indexed draw, culls back-facing,
zero-area, degenerate and off-frustum triangles in four cull lanes, and writes
the survivors' indices, compacted and in API order, with an indirect-draw
argument record, through a 512-bit AXI4 write master. It is built in ASAP7 for
1.06 GHz as two levels: the top `pce_top`, a spine of logic with four
placements of the hardened lane `pce_lane`.

<img src="runs/pce_top_small.png" alt="pce_top routed, four lanes beside the spine and the staging strip north" width="240">

The design is **not signed off**. Both levels are routed to GDS and have had
a whole sign-off run. The misses are listed under Open items and in
`signoff/pending`. The RTL is frozen (see the implementation plan, section
"RTL freeze").

## Targets

Measured figures come from the lane's run at commit b937ebd and the top's
at commit d752516 unless the last column names another, each with its
record under `runs/` (see [runs/runs.rst](runs/runs.rst)). Routed figures
are signoff's, on extracted parasitics, unless the row names the project's
own scripts.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.06 GHz (0.943 ns) at SS, 5% OCV, 30 ps setup uncertainty | lane +58.3 ps; top -31.4 ps, 202 endpoints: **missed** | [lane rebuilt](runs/lane_rebuilt.rst), b937ebd; [top routed](runs/top_routed.rst), d752516 |
| Hold | met at SS and FF, 8 ps uncertainty | lane +26.6 / +8.7 ps (SS / FF); top +16.9 / -1.3 ps, one `vtx_data` input at FF: **missed** | as above |
| Throughput | at least 3.9 triangles a cycle, 16-bit sustained draw | 4.00 | testbench run `workload`, in both sign-off runs and in CI |
| Latency to staging | at most 17 cycles | 17 worst (16 at peak rate, 15 to 16 with 1 in 20 survivors, 15 single; 17 in back-to-back short draws) | `tests/latency/run.sh`, in CI |
| Lane size | about 21,000 cells (size check allows 63,000) | 20,687 synthesised (20,374 logic), 26,575 placed | [lane rebuilt](runs/lane_rebuilt.rst), b937ebd |
| Top size | 14,000 cells, corrected to 47,000 at RTL freeze (size check allows 141,000) | 49,863 synthesised, 47,008 logic; that run judged it against the former setting of 28,000, and the size check has not been run against 94,000 since | [top routed](runs/top_routed.rst), d752516, with the correction in the implementation plan, section "Cell counts" |
| Lane outline | about 3:2 at 52% starting utilization | die 76.95 x 114.84 um (8,837 um2), core aspect 1.505, 64.0% final | [lane rebuilt](runs/lane_rebuilt.rst), b937ebd |
| Top outline | spine between two stacks of lanes, staging strip north | die 233.23 x 356.13 um (83,058 um2) | [top routed](runs/top_routed.rst), d752516 |
| Clock tree | insertion at most 600 ps, skew 100 ps, tap spread 15 ps | flat over both levels: insertion at most 468 / 297 ps (SS / FF), skew 95.8 / 60.9 ps, tap spread 7.5 / 6.0 ps | [top routed](runs/top_routed.rst), d752516, `scripts/clock_check.tcl` |
| Clock slew | 60 ps at clock pins (signoff, TT); the SDC's 60 ps on every clock-tree pin at SS (own) | lane passes both; top: 9 of 11,977 register clock pins over at TT (63.0 ps), and 87 tree pins over at SS (97.5 ps): **missed** | as above |
| SLVT share | at most 35% of cells | lane 0.03%; top 3.16% | `scripts/cell_shares.tcl` |
| Hold buffers | under 10% of cell area | lane 9.93%; top 9.31% | `scripts/cell_shares.tcl` |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.509% on VSS: **over**; top not measured (the clock tree's own buffers had unconnected supply pins) | sign-off runs, b937ebd and d752516 |
| Flat timing | setup and hold met across both levels | hold met in both modes at SS and FF; setup -31.4 ps at SS in `func`, -22.3 ps on lane-to-spine paths: **missed** | `scripts/flat_timing.tcl` |
| Lane port budgets | spine 566 ps, lane 347 ps in `func` (the lane's SDC) | worst share of each side at SS and FF: @FIGURE:port_budget_worst@ | `make port_budgets` |
| Power | no limit, macros planned at 2.5 and 6 mW (estimates) | lane 61.5 mW, top with four lanes 301.1 mW, at TT on the workload (estimates) | sign-off runs, b937ebd and d752516 |
| Scan | every chain shifts | lane 4 chains pass; top 20 chains pass | `tests/scan/run.sh` |
| Reset | no control output unknown after reset | passes, 823 cycles | `tests/reset/run.sh`, in CI |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | in CI |
| Sign-off | SIGNOFF PASS at both levels | lane: OPEN, ir alone open (27 checks pass); top: FAIL, 20 checks pass, 7 fail (structure, grid, ir, drc, slack, clocks, electrical), size and levels open | sign-off runs |

## Closed and open

Closed: the function checks at both levels (design, bench, coverage, mutants),
throughput, latency, reset, scan shift, the lane's outline and size, cell
shares, clock insertion,
skew and tap spread, flat hold, and every check of the lane's sign-off run
but ir. Open: the items below, each also in `signoff/pending`.

## Estimates

These figures rest on typical-only macro models or on abstracts, and are
estimates: every timing path through a register file or a staging RAM
(their only view is typical, timed with a 10% derate), power and IR drop at
both levels, and at the top every figure of signoff's own timing, which reads
the lanes' Liberty views. Flat timing (`scripts/flat_timing.tcl`) reads both
levels' netlists and parasitics, but still the macros' typical views.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `pce_pkg.sv` holds the sizing parameters |
| `macros/` | behavioural models of `fakeregfile_64x64` and `fakeram7_64x256` with their LEF pin names |
| `tb/` | self-checking testbench of `pce_top`, written from the interface specification |
| `tests/cases/` | the reference model's cases, written by `gen_cases.py` |
| `tests/latency/` | the latency check, a directed simulation that watches the staging writes |
| `tests/scan/` | scan-shift simulation of a level's final netlist |
| `tests/reset/` | four-state reset simulation of the RTL |
| `model/` | reference model (Python) |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one a stage; `flow/pce_top/cts.tcl` builds the top's trunk and H-tree |
| `scripts/` | the project's own checks: floorplan, cell shares, flat timing, port budgets, clock tree; the top's bump points |
| `signoff/` | sign-off configurations, the specification's locked limits, pending items, the top's bumps (generated) |
| `views/pce_lane/` | the lane's LEF and Liberty views, generated by `make lane_views` from its routed build |
| `doc/` | interface specification, implementation plan, integration notes, design review |
| `runs/` | run table, run records, layout pictures and the recorded sign-off figures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 and GNU make, with OpenROAD-flow-scripts' asap7 platform in
`$FLOW_HOME`. The flow uses the platform's files where they lie.

## Use

    make DESIGN=pce_lane final views   # lane: synthesis to GDS, hand-off views
    make DESIGN=pce_top final views    # top on the lane's views, to GDS
    make own_checks                    # cell shares, flat timing, clock tree, scan, reset, latency
    make port_budgets                  # the lane's port budgets against flat timing
    make lane_views                    # refresh the committed views of the lane
    make signoff                       # both levels to GDS, signoff on each, own checks

The hand-off views of a level are written into `build/LEVEL/`:
`LEVEL.lef`, `LEVEL_{slow,typical,fast}.lib` (each written in a session of
its own, without the port driver or derates), `14_final.v`, `LEVEL.spef`,
`LEVEL.sdc` and `LEVEL_final.gds`. The lane's abstract leaves the reserved
M6 bands free. The top's carries its supply pins on the M8 and M9 straps
and its bump points as bump ports, for use as a hard macro. The
integration notes (`doc/integration.rst`) describe them. `make lane_views`
copies the lane's LEF and Liberty views into `views/pce_lane/`, which CI
reads, and the lane's whole sign-off run holds the copies equal to the
views built from its routed layout. Run it after every rebuild of the lane.

Each stage writes `build/LEVEL/N_stage.odb` and is redone only when its
inputs' content changes. `NUM_CORES` (default 6) sets the threads, and
results repeat at a fixed count. The runs here used 8. `make signoff`
succeeds only on SIGNOFF PASS at both levels and clean own checks, so it
fails today. It has not been run end to end from a clean checkout. Its steps
were run one by one as the records say.

## Test

The test command, which CI runs:

    make ci

It runs the model's unit tests, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the latency check, the
four-state reset simulation, the lane through global and detailed placement
with the floorplan check, and `signoff run --early` on the lane's globally
placed database and on the top's synthesised netlist. The top's early check
reads the lane's committed views (`-D lane_views=views/pce_lane`), so CI
routes nothing. Each step's time is written to `build/ci/steps.txt`. On a
clean clone with an empty HOME it took 15.5 minutes with 4 cores at commit
fffcf9d (the top's mutants 6.7 of them), and 22.3 minutes with 2 cores
before the latency cases were added. The mutant draws and their survivors
are in [runs/mutants.rst](runs/mutants.rst).

## Open items

- The lane's static IR drop on VSS is 0.509% against 0.5%.
- The top misses setup by 31.4 ps at SS (202 endpoints) and hold by 1.3 ps at
  FF on one input path; an ECO stage on the routed database is still to be
  written.
- The top's spine tree has branch nets of up to 26 leaf buffers: 9 register
  clock pins read 63 ps at TT (limit 60), and 87 tree pins exceed the SDC's
  60 ps at SS.
- The top's trunk and H-tree buffers have their supply pins on no net, so
  the top's grid check fails and its IR drop is not measured. The tree
  script is fixed; the layout predates the fix.
- 309 DRC markers (M4.W.3) lie at a lane register file, where the new M5
  straps meet its M4 bars.
- The routed scan-enable tree leaves 10 to 41 pins over the Liberty slew
  limit. The tree is now built by script, which this layout predates.
- The trunk and H-tree are routed on M4 and M5, not on M7 and M6.
- The top's size check has not been run against the corrected setting of
  94,000 cells.
- The top's Liberty views carry no supply pins, and its abstract declares no
  symmetry, so each copy in the GPU is placed in R0.
- `make signoff` has not been run end to end from a clean checkout.
