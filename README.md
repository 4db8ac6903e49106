# Pignut-PCE

Pignut-PCE is the primitive culling and index compaction engine of a console
GPU front end. It reads the index list of an indexed draw, culls back-facing,
zero-area, degenerate and off-frustum triangles in four cull lanes, and writes
the survivors' indices, compacted and in API order, with an indirect-draw
argument record, through a 512-bit AXI4 write master. It is built in ASAP7 for
1.06 GHz as two levels: the top `pce_top`, a spine of logic with four
placements of the hardened lane `pce_lane`.

<img src="runs/pce_top_routed.png" alt="pce_top routed, four lanes beside the spine and the staging strip north" width="240">

The design is **not signed off**, though both levels now give SIGNOFF
PASS. The lane signs off at commit 41d7de5 on its layout of the lane closure
run. The top, rebuilt from synthesis in its third closure run (commits
6946eef and 369763a), signs off with all 30 checks. Two of the project's own
checks still fail on that layout: flat timing misses hold at FF by 2.5 ps on
an input port's path, and one 0.128 um piece of the clock trunk runs on M5.
`make signoff` has not been run from a clean checkout, and release 1.0 has
not been made. The misses are listed under Open items and in
`signoff/pending`. The RTL is frozen (see the implementation plan, section
"RTL freeze"), with three changes for timing since, each named in its run
record.

## Targets

Measured figures come from the lane's run at commit 4a456a6 (signed off
again at 41d7de5) and the top's third closure run, built from synthesis at
commit 6946eef and from global routing at 369763a and signed off at 6ac2a27,
each with its record under
`runs/` (see [runs/runs.rst](runs/runs.rst)). Routed figures are signoff's,
on extracted parasitics, unless the row names the project's own scripts.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.06 GHz (0.943 ns) at SS, 5% OCV, 30 ps setup uncertainty | lane +55.1 ps; top +2.1 ps | [lane closure](runs/lane_closure.rst), 4a456a6; [top third closure](runs/top_third_closure.rst), 6946eef / 369763a |
| Hold | met at SS and FF, 8 ps uncertainty | lane +33.9 / +9.3 ps (SS / FF); top +16.6 / +5.0 ps | as above |
| Throughput | at least 3.9 triangles a cycle, 16-bit sustained draw | 4.00 | testbench run `workload`, in the sign-off runs of 41d7de5 (lane) and 6ac2a27 (top), and in CI |
| Latency to staging | at most 17 cycles | 17 worst (16 at peak rate, 15 to 16 with 1 in 20 survivors, 15 single; 17 in back-to-back short draws) | `tests/latency/run.sh` in `make own_checks` on the third closure run, and in CI |
| Lane size | about 21,000 cells (size check allows 63,000) | 20,687 synthesised (20,374 logic), 23,993 placed | [lane closure](runs/lane_closure.rst), 4a456a6 |
| Top size | 14,000 cells, corrected to 47,000 at RTL freeze (size check allows 94,000) | 47,762 cells without buffers and ties, with the three timing changes; size check passes; 63,269 cells after routing | [top third closure](runs/top_third_closure.rst), 6946eef / 369763a, with the correction in the implementation plan, section "Cell counts" |
| Lane outline | die 8,830 to 8,840 um2 (goal), about 3:2 at 52% starting utilization | die 76.95 x 114.84 um (8,837 um2), core aspect 1.505 | [lane closure](runs/lane_closure.rst), 4a456a6 |
| Top outline | spine between two stacks of lanes, staging strip north | die 233.23 x 356.13 um (83,059 um2) | [top third closure](runs/top_third_closure.rst), 6946eef / 369763a |
| Clock tree | insertion at most 600 ps, skew 100 ps, tap spread 15 ps | flat over both levels: insertion 407.2 to 475.9 / 246.5 to 289.9 ps (SS / FF), skew 68.7 / 43.4 ps, tap spread 4.2 / 2.8 ps | [top third closure](runs/top_third_closure.rst), 6946eef / 369763a, `scripts/clock_check.tcl` |
| Clock slew | 60 ps at clock pins (signoff, TT); the SDC's 60 ps on every clock-tree pin at SS (own) | both levels pass both; worst clock pin 51.4 ps at TT (signoff), worst tree pin 57.2 ps at SS (own) | as above |
| H-tree | trunk and H-tree on M7 and the reserved M6 tracks | trunk and both branches on M7 and M6; 3 of 249 shapes on M5, one 0.128 um jog of the trunk: **missed** | `scripts/htree_layers.tcl` on the third closure run, [clock nets](runs/pce_top_clock_nets.png) |
| SLVT share | at most 35% of cells | lane 0.00%; top 5.50% | `scripts/cell_shares.tcl`, third closure run |
| Hold buffers | under 10% of cell area | lane 3.32%; top 4.68% | `scripts/cell_shares.tcl`, third closure run |
| Static IR drop | 0.5% lane, 2.5% top, 3% in all | lane 0.409% VDD, 0.390% VSS; top 1.22% VDD, 1.10% VSS; sum 1.63 / 1.49% | sign-off runs of 41d7de5 (lane) and 6ac2a27 (top) |
| Flat timing | setup and hold met across both levels | setup +6.2 / +196.4 ps, hold +1.2 / -2.5 ps (SS / FF) in `func`, the miss on input ports' paths: **missed**; `shift` passes | `scripts/flat_timing.tcl`, third closure run |
| Lane port budgets | top 566 ps, results 700 ps, lane the rest, in `func` (the lane's SDC) | flat slack through every group positive; the spine side overruns the results by 5.0 ps at SS and the scan inputs by 58.7 ps; hold shares of the spine side down to -19.8 ps: **missed** (table in the integration notes, section "Port budgets of the lane") | `make port_budgets`, third closure run |
| Power | no limit, macros planned at 2.5 and 6 mW (estimates) | lane 61.6 mW, top with four lanes 301.3 mW, at TT on the workload (estimates) | sign-off runs of 41d7de5 and 6ac2a27 |
| Scan | every chain shifts | lane 4 chains (6,010 bits); top 20 chains (97,837 bits) pass | `tests/scan/run.sh`, third closure run |
| Reset | no control output unknown after reset | passes, 823 cycles | `tests/reset/run.sh` in `make own_checks` on the third closure run, and in CI |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off runs of 41d7de5 and 6ac2a27, and CI |
| Mutants | 85% of 30, 70% of 20 in control | top 28 of 30 and 20 of 20; lane 29 of 30 and 19 of 20; survivors argued unobservable, not caught | [mutants](runs/mutants.rst); sign-off runs of 41d7de5 and 6ac2a27 |
| Sign-off | SIGNOFF PASS at both levels | lane: PASS (30 checks, 41d7de5); top: PASS (30 checks, 6ac2a27, drc on 173 of 864 windows) | [top third closure](runs/top_third_closure.rst) |

## Closed and open

Closed: the whole sign-off run of each level (SIGNOFF PASS), the function
checks at both levels (design, bench, coverage, mutants), throughput,
latency, reset, the outlines and sizes, cell shares, the clock tree across
both levels (insertion, skew, tap spread, slew at every tree pin), scan
shift, the abstract placed twice, and flat timing in mode `shift` and in
mode `func` at SS. Open: the items below, each also in `signoff/pending`,
and the run of `make signoff` from a clean checkout that the sign-off
needs.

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
    make -j 2 signoff NUM_CORES=8      # both levels to GDS, signoff on each, own checks

The hand-off views of a level are written into `build/LEVEL/`:
`LEVEL.lef`, `LEVEL_{slow,typical,fast}.lib` (each written in a session of
its own, without the port driver or derates), `14_final.v`, `LEVEL.spef`,
`LEVEL.sdc` and `LEVEL_shift.sdc` (modes `func` and `shift`), and
`LEVEL_final.gds`. The lane's abstract leaves the reserved M6 bands free. The top's carries its supply pins on the M8 and M9 straps
and its bump points as bump ports, for use as a hard macro. The
integration notes (`doc/integration.rst`) describe them. `make lane_views`
copies the lane's LEF and Liberty views into `views/pce_lane/`, which CI
reads, and the lane's whole sign-off run holds the copies equal to the
views built from its routed layout. Run it after every rebuild of the lane.

Each stage writes `build/LEVEL/N_stage.odb` and is redone only when its
inputs' content changes. `NUM_CORES` (default 6) sets the threads, and
results repeat at a fixed count. The runs here used 8. `make signoff`
succeeds only on SIGNOFF PASS at both levels and clean own checks. With
`-j 2` the lane's sign-off (4 threads, `LANE_SIGNOFF_JOBS`) runs beside the
top's flow, and the own checks beside the top's sign-off; the verdicts are
in `build/signoff_LEVEL.log` and the own checks in `build/own_checks.log`. It has not been run end to end from a clean checkout. Its steps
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
clean clone with an empty HOME, `.ci/run` took 14.1 minutes with 8 cores at
commit e876ebe (11.1 minutes at 7281330 with the machine to itself). The mutant draws and their survivors
are in [runs/mutants.rst](runs/mutants.rst).

## Open items

- Flat timing misses hold at FF in mode `func` by 2.5 ps from
  `vtx_data[130]`, and by 0.7 and 0.2 ps from `idx_data[11]` and
  `idx_data[12]`, where sign-off reads +5.0 ps. The port budgets are set
  from the mean clock arrival of the registers that a session sees. Flat,
  that takes in the lanes' registers, which arrive 13 ps (FF) and 26 ps (SS)
  before the spine's, while the flow repairs hold against the spine's mean
  alone. The spine sits late because the lane's insertion report, which the
  top's tree matches, counted the register files' read clocks. The report
  now counts flops only (commit 59927b5), which has been run only to the
  top's tree stage.
- One 0.128 um jog of the clock trunk (`clknet_clk_trunk_1`) runs on M5,
  3 of the tree's 249 shapes. Both branches of the H-tree now run on M7.
- The lane's port budgets are overrun on the spine side, the results by
  5.0 ps at SS (through the result FIFOs' entry gates) and the scan inputs
  by 58.7 ps, while the flat slack through both is positive.
- The ECO stage's repair-and-reroute branch, taken when hold, slew or
  capacitance fail after routing, has not run on a layout since it was
  changed, and the top's global-route script is a copy of the common one
  with the top's margins and clock layers (to be merged when the lane is
  next rebuilt).
- The lane's drc check reads 36 of its 96 windows; that the register-file
  bars are clean everywhere rests on the top's drc and on one deck run.
- Surviving mutants argued unobservable, not caught: top 5 and 22, lane 20
  and 106 (runs/mutants.rst).
- The top's Liberty views carry no supply pins, and its abstract declares no
  symmetry, so each copy in the GPU is placed in R0.
- `make signoff` has not been run end to end from a clean checkout, and
  release 1.0 has not been made.
