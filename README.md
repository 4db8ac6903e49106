# Pignut-PCE

Pignut-PCE is the primitive culling and index compaction engine of a console
GPU front end. It reads the index list of an indexed draw, culls back-facing,
zero-area, degenerate and off-frustum triangles in four cull lanes, and writes
the survivors' indices, compacted and in API order, with an indirect-draw
argument record, through a 512-bit AXI4 write master. It is built in ASAP7 for
1.06 GHz as two levels: the top `pce_top`, a spine of logic with four
placements of the hardened lane `pce_lane`.

<img src="runs/pce_top_small.png" alt="pce_top routed, four lanes beside the spine and the staging strip north" width="240">

The design is **not signed off**. The lane signs off (SIGNOFF PASS, lane
closure run at commit 4a456a6). The top is routed to GDS and misses setup by
12.5 ps, slew at 6 pins and static IR drop, and its ECO stage was not run on
the layout (top closure run at commit fffcf9d). Release 1.0 has not been
made. The misses are listed under Open items and in `signoff/pending`. The
RTL is frozen (see the implementation plan, section "RTL freeze"), with two
changes for timing since, each named in its run record.

## Targets

Measured figures come from the lane's run at commit 4a456a6 and the top's
at commit fffcf9d, each with its record under `runs/` (see
[runs/runs.rst](runs/runs.rst)). Routed figures are signoff's, on extracted
parasitics, unless the row names the project's own scripts.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.06 GHz (0.943 ns) at SS, 5% OCV, 30 ps setup uncertainty | lane +55.1 ps; top -12.5 ps, 16 endpoints: **missed** | [lane closure](runs/lane_closure.rst), 4a456a6; [top closure](runs/top_closure.rst), fffcf9d |
| Hold | met at SS and FF, 8 ps uncertainty | lane +33.9 / +9.3 ps (SS / FF); top +9.7 / +0.1 ps | as above |
| Throughput | at least 3.9 triangles a cycle, 16-bit sustained draw | 4.00 | testbench run `workload`, in the sign-off runs of 4a456a6 (lane) and fffcf9d (top), and in CI |
| Latency to staging | at most 17 cycles | 17 worst (16 at peak rate, 15 to 16 with 1 in 20 survivors, 15 single; 17 in back-to-back short draws) | `tests/latency/run.sh` in `make own_checks` on fffcf9d, and in CI |
| Lane size | about 21,000 cells (size check allows 63,000) | 20,687 synthesised (20,374 logic), 23,993 placed | [lane closure](runs/lane_closure.rst), 4a456a6 |
| Top size | 14,000 cells, corrected to 47,000 at RTL freeze (size check allows 94,000) | 47,433 logic cells with the two timing changes; size check passes; 61,469 cells after routing | [top closure](runs/top_closure.rst), fffcf9d, with the correction in the implementation plan, section "Cell counts" |
| Lane outline | die 8,830 to 8,840 um2 (goal), about 3:2 at 52% starting utilization | die 76.95 x 114.84 um (8,837 um2), core aspect 1.505 | [lane closure](runs/lane_closure.rst), 4a456a6 |
| Top outline | spine between two stacks of lanes, staging strip north | die 233.23 x 356.13 um (83,058 um2) | [top closure](runs/top_closure.rst), fffcf9d |
| Clock tree | insertion at most 600 ps, skew 100 ps, tap spread 15 ps | flat over both levels: insertion at most 495 / 302 ps (SS / FF), skew 55.6 / 34.5 ps, tap spread 8.8 / 7.4 ps | [top closure](runs/top_closure.rst), `scripts/clock_check.tcl` |
| Clock slew | 60 ps at clock pins (signoff, TT); the SDC's 60 ps on every clock-tree pin at SS (own) | both levels pass both; worst tree pin 53.8 ps at SS | as above |
| H-tree | trunk and H-tree on M7 and the reserved M6 tracks | 20 of 257 shapes on M5 (west branch over an M7 strap pair, middle of the trunk): **missed** | `scripts/htree_layers.tcl` on fffcf9d, [clock nets](runs/pce_top_clock_nets.png) |
| SLVT share | at most 35% of cells | lane 0.00%; top 3.47% | `scripts/cell_shares.tcl`, fffcf9d |
| Hold buffers | under 10% of cell area | lane 3.32%; top 3.35% | `scripts/cell_shares.tcl`, fffcf9d |
| Static IR drop | 0.5% lane, 2.5% top, 3% in all | lane 0.409% VDD, 0.390% VSS; top 4.30% VDD, 4.45% VSS, sum 4.71 / 4.84%: **missed** | sign-off runs, 4a456a6 and fffcf9d |
| Flat timing | setup and hold met across both levels | setup -27.8 ps at SS in `func` (top `scan_in[11]` into lane 1), lanes to spine -9.4 ps; hold -0.9 / -0.2 ps at SS / FF on `vtx_data[114]`; mode `shift` passes: **missed** | `scripts/flat_timing.tcl`, fffcf9d |
| Lane port budgets | top 566 ps, results 700 ps, lane the rest, in `func` (the lane's SDC) | the spine side overruns the results by 79.8 ps at SS and the scan inputs by 46.2 ps; hold shares of the spine side down to -8.9 ps while every flat hold slack is positive: **missed** (table in the integration notes, section "Port budgets of the lane") | `make port_budgets`, fffcf9d |
| Power | no limit, macros planned at 2.5 and 6 mW (estimates) | lane 61.5 mW, top with four lanes 301.3 mW, at TT on the workload (estimates) | sign-off runs, 4a456a6 and fffcf9d |
| Scan | every chain shifts | lane 4 chains (6,010 bits); top 20 chains (97,837 bits) pass | `tests/scan/run.sh`, fffcf9d |
| Reset | no control output unknown after reset | passes, 823 cycles | `tests/reset/run.sh` in `make own_checks` on fffcf9d, and in CI |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off runs of 4a456a6 and fffcf9d, and CI |
| Mutants | 85% of 30, 70% of 20 in control | top 28 of 30 and 20 of 20; lane 29 of 30 and 19 of 20; survivors argued unobservable, not caught | [mutants](runs/mutants.rst); sign-off runs of 4a456a6 and fffcf9d |
| Sign-off | SIGNOFF PASS at both levels | lane: PASS (29 checks); top: FAIL in the whole run, 23 checks pass, with grid, drc and clocks failing only on stale pending rows; with those removed, a run of the six timing and layout groups leaves slack, electrical and ir open and nothing else failing | sign-off runs |

## Closed and open

Closed: the lane's whole sign-off run (SIGNOFF PASS), the function checks at
both levels (design, bench, coverage, mutants), throughput, latency, reset,
the outlines and sizes, hold buffers, the clock tree across both levels
(insertion, skew, tap spread, slew at every tree pin), and at the top the
grid, hold, clock, structure and DRC-rule classes that failed before. Open:
the items below, each also in `signoff/pending` where signoff or an own
check judges it.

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
clean clone with an empty HOME, `.ci/run` took 11.1 minutes with 8 cores at
commit 7281330 (the top's function checks 4.1 of them), and 15.5 minutes
with 4 cores at fffcf9d. The mutant draws and their survivors
are in [runs/mutants.rst](runs/mutants.rst).

## Open items

- The top misses setup by 12.5 ps at SS (16 endpoints, in the distributor)
  and slew at 6 placement-buffer outputs (0.350 ns against 0.32). The ECO
  stage, whose reroute takes as long as the detailed route, was not run on
  this layout, and the GDS was made from the routed database copied as its
  output, so it is not what `make` alone rebuilds.
- The top's static IR drop is 4.30% on VDD and 4.45% on VSS against 2.5%,
  worst inside a lane; the cause has not been read.
- Flat timing misses setup by 27.8 ps (top `scan_in[11]` to lane 1's first
  scan flop in mode `func`) and 9.4 ps (lanes' `res_token` to the result
  FIFOs' entry gates), and hold by 0.9 ps at SS and 0.2 ps at FF on
  `vtx_data[114]`.
- The lane's port budgets are overrun on the spine side: the results by
  79.8 ps at SS (through the result FIFOs' entry gates) and the scan inputs
  by 46.2 ps.
- The H-tree's west branch and the middle of its trunk are routed on M5:
  the branch stands on a pair of M7 supply straps.
- The lane's drc check reads 36 of its 96 windows; that the register-file
  bars are clean everywhere rests on the top's drc and on one deck run.
- Surviving mutants argued unobservable, not caught: top 5 and 22, lane 20
  and 106 (runs/mutants.rst).
- The top's Liberty views carry no supply pins, and its abstract declares no
  symmetry, so each copy in the GPU is placed in R0.
- `make signoff` has not been run end to end from a clean checkout, and
  release 1.0 has not been made.
