# Pignut-PCE

Pignut-PCE is the primitive culling and index compaction engine of a console
GPU front end. It reads the index list of an indexed draw, culls back-facing,
zero-area, degenerate and off-frustum triangles in four cull lanes, and writes
the survivors' indices, compacted and in API order, with an indirect-draw
argument record, through a 512-bit AXI4 write master. It is built in ASAP7 for
1.06 GHz as two levels: the top `pce_top`, a spine of logic with four
placements of the hardened lane `pce_lane`.

<img src="runs/pce_top_routed.png" alt="pce_top routed, four lanes beside the spine and the staging strip north" width="240">

Both levels give SIGNOFF PASS in the clean sign-off run, `make -j 2 signoff
NUM_CORES=8` from a fresh clone with an empty `build/` at commit 52acff2.
One own check failed there, with one clock-tree pin at 60.9 ps against 60.
After an ECO change for it (4a56458), the same make, run again in that
build from the top's ECO stage, passed with every own check. A third make
from another empty `build/` at 4a56458 then passed in one run, with
byte-identical databases (see [runs/clean_signoff.rst](runs/clean_signoff.rst)). Flat timing with
extracted parasitics across both levels meets every target at both corners
in both modes, which is the specification's completion condition. One item
of the closure stays open: the spine's shares of two of the lane's port
budgets are overrun, although every flat path through those pins meets
timing. `signoff run --release` passes on both levels, but release 1.0
is not signed off because of that item (see Open items). The RTL
is frozen (see the implementation plan, section "RTL freeze"), with three
changes for timing since, each named in its run record.

## Targets

Measured figures come from the second make of the clean sign-off run
(commit 4a56458 from the top's ECO stage on, 52acff2 before it). Routed
figures are signoff's, on extracted parasitics, unless the row names the
project's own scripts. The run table is [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.06 GHz (0.943 ns) at SS, 5% OCV, 30 ps setup uncertainty | lane +55.1 ps; top +6.0 ps | [clean sign-off run](runs/clean_signoff.rst), 52acff2 / 4a56458 |
| Hold | met at SS and FF, 8 ps uncertainty | lane +33.9 / +9.3 ps (SS / FF); top +22.9 / +7.8 ps | as above |
| Throughput | at least 3.9 triangles a cycle, 16-bit sustained draw | 4.00 | testbench run `workload`, in both sign-off runs and in CI |
| Latency to staging | at most 17 cycles | 17 worst (16 at peak rate, 15 to 16 with 1 in 20 survivors, 15 single; 17 in back-to-back short draws) | `tests/latency/run.sh` in `make own_checks`, clean sign-off run, and in CI |
| Lane size | about 21,000 cells (size check allows 63,000) | 20,687 synthesised (20,374 logic), 23,993 placed | clean sign-off run |
| Top size | 14,000 cells, corrected to 47,000 at RTL freeze (size check allows 94,000) | 50,446 synthesised (47,694 logic); 63,214 cells after routing | clean sign-off run, with the correction in the implementation plan, section "Cell counts" |
| Lane outline | die 8,830 to 8,840 um2 (goal), about 3:2 at 52% starting utilization | die 76.95 x 114.84 um (8,837 um2), core aspect 1.505 | clean sign-off run |
| Top outline | spine between two stacks of lanes, staging strip north | die 233.23 x 356.13 um (83,059 um2) | clean sign-off run |
| Clock tree | insertion at most 600 ps, skew 100 ps, tap spread 15 ps | flat over both levels: insertion 393.5 to 447.6 / 238.4 to 270.5 ps (SS / FF), skew 54.1 / 32.2 ps, tap spread 11.4 / 7.9 ps | clean sign-off run, `scripts/clock_check.tcl` |
| Clock slew | 60 ps at clock pins (signoff, TT); the SDC's 60 ps on every clock-tree pin at SS (own) | both levels pass both; worst clock pin 44.3 ps at TT (signoff), worst tree pin 57.9 ps at SS (own) | as above |
| H-tree | trunk and H-tree on M7 and the reserved M6 tracks | 0 of 231 shapes off M6 and M7 away from a pin | `scripts/htree_layers.tcl`, clean sign-off run, [clock nets](runs/pce_top_clock_nets.png) |
| SLVT share | at most 35% of cells | lane 0.00%; top 4.65% | `scripts/cell_shares.tcl`, clean sign-off run |
| Hold buffers | under 10% of cell area | lane 3.32%; top 4.59% | `scripts/cell_shares.tcl`, clean sign-off run |
| Static IR drop | 0.5% lane, 2.5% top, 3% in all | lane 0.409% VDD, 0.390% VSS; top 1.22% VDD, 1.10% VSS; sum 1.63 / 1.49% | clean sign-off run |
| Flat timing | setup and hold met across both levels | `func` setup +6.0 / +197.5 ps, hold +21.5 / +7.8 ps (SS / FF); `shift` hold +32.7 / +9.3 ps | `scripts/flat_timing.tcl`, clean sign-off run |
| Lane port budgets | top 566 ps, results 700 ps, lane the rest, in `func` (the lane's SDC) | flat slack through every group positive; the spine side overruns the results by 35.9 ps at SS and the scan inputs by 58.0 ps; hold shares of the spine side down to -13.3 ps: **open** (table in the integration notes, section "Port budgets of the lane") | `make port_budgets`, clean sign-off run |
| Power | no limit, macros planned at 2.5 and 6 mW (estimates) | lane 61.6 mW, top with four lanes 301.3 mW, at TT on the workload (estimates) | clean sign-off run |
| Scan | every chain shifts | lane 4 chains (6,010 bits); top 20 chains (97,837 bits) pass | `tests/scan/run.sh`, clean sign-off run |
| Reset | no control output unknown after reset | passes, 823 cycles | `tests/reset/run.sh` in `make own_checks`, clean sign-off run, and in CI |
| Floorplan | the lane's outline, pins, macros and bands | 15,909 checks, 0 failed | `scripts/check_floorplan.tcl` in `make own_checks`, clean sign-off run, and in CI |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | clean sign-off run, and CI |
| Mutants | 85% of 30, 70% of 20 in control | top 28 of 30 and 20 of 20; lane 29 of 30 and 19 of 20; survivors argued unobservable, not caught | [mutants](runs/mutants.rst); clean sign-off run |
| Sign-off | SIGNOFF PASS at both levels | lane: PASS (29 checks); top: PASS (29 checks, drc on 173 of 864 windows); `lock` passes in the working copy | [clean sign-off run](runs/clean_signoff.rst) |

## Closed and open

Closed: the whole sign-off run of each level (SIGNOFF PASS) from one `make
signoff`, the function checks at both levels (design, bench, coverage,
mutants), throughput, latency, reset, the outlines and sizes, cell shares,
the clock tree across both levels (insertion, skew, tap spread, slew at
every tree pin), the H-tree's layers, scan shift, the floorplan, the
abstract placed twice, and flat timing in both modes at both corners. Open:
the lane's port budget shares and the other items below.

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
    make own_checks                    # floorplan, cell shares, flat timing, clock tree, H-tree, scan, reset, latency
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
in `build/signoff_LEVEL.log` and the own checks in `build/own_checks.log`.
From an empty `build/` it took 3 hours at 8 threads (clean sign-off run).
Give `make` the same `NUM_CORES` as the build it continues: the stage
stamps hold the thread count, so another count rebuilds from synthesis.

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
clean clone with an empty HOME, `.ci/run` took 13.8 minutes with 8 cores at
commit 1f88b27, beside a detailed route of the top (11.1 minutes at 7281330
with the machine to itself). The mutant draws and their survivors
are in [runs/mutants.rst](runs/mutants.rst).

## Open items

- The lane's port budgets are overrun on the spine side, the results by
  35.9 ps at SS in `func` (through the result FIFOs' entry gates, whose
  enables wait on the empty-FIFO bypass) and the scan inputs by 58.0 ps
  (their spine side holds the top `scan_in` port's own 377 ps as well),
  while the flat slack through both is positive (+35.1 and +22.8 ps). In
  the third closure run the results' overrun was 5.0 ps, when the spine was
  clocked about 20 ps after the lanes' flops. This keeps release 1.0 from
  being signed off.
- The tap spread grew to 11.4 ps at SS (limit 15) in the clean sign-off
  run, from 0.4 ps at the tree stage: lanes 0 and 1 are clocked 11 ps
  after lanes 2 and 3. The rebuilt guides of the two H-tree branches are
  the likely cause; it has not been read further.
- The trunk and H-tree carry no spacing rule and run beside signal wires at
  minimum spacing; crosstalk has not been analysed.
- The ECO stage's repair-and-reroute branch has run once, on the lane in a
  scratch copy with a raised hold uncertainty, and not at the top. The
  top's global-route script is a copy of the common one with the top's
  margins and clock layers (to be merged when the lane is next rebuilt).
- The lane's drc check reads 36 of its 96 windows and the top's 173 of 864;
  that the register-file bars are clean everywhere rests on the top's drc
  and on one deck run.
- Surviving mutants argued unobservable, not caught: top 5 and 22, lane 20
  and 106 (runs/mutants.rst).
- The top's Liberty views carry no supply pins, and its abstract declares no
  symmetry, so each copy in the GPU is placed in R0.
- Release 1.0 has not been marked. `signoff run --release` passes on both
  levels on the clean sign-off run's databases (30 checks each, with
  `lock`), but the port-budget item above is open.
