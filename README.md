# Pignut-PCE

Pignut-PCE is the primitive culling and index compaction engine of a console
GPU front end. It reads the index list of an indexed draw, culls back-facing,
zero-area, degenerate and off-frustum triangles in four cull lanes, and writes
the survivors' indices, compacted and in API order, with an indirect-draw
argument record, through a 512-bit AXI4 write master. It is built in ASAP7 for
1.06 GHz as two levels: the top `pce_top`, a spine of logic with four
placements of the hardened lane `pce_lane`.

<img src="runs/pce_top_routed.png" alt="pce_top routed, four lanes beside the spine and the staging strip north" width="240">

Release 1.0 is marked at commit ab24067 and is **not signed off**.
Its layout comes from the release sign-off run, one `make -j 2 signoff
NUM_CORES=8` from a fresh clone with an empty `build/` (flow at 1bd93fb; see
[runs/release_signoff.rst](runs/release_signoff.rst)). On its databases
`signoff run --release` gives SIGNOFF PASS at both levels, and flat timing
with extracted parasitics across both levels meets every target at both
corners in both modes, which is the specification's completion condition.
Two shares of the lane's port budgets are short, the lane's side of the
results by 7.2 ps and the spine's hold share of the index inputs in
`shift` by 0.3 ps, and they keep the release from being signed off (see
Open items). The RTL is frozen (see the implementation plan, section "RTL
freeze"), with three changes for timing since, each named in its run
record.

## Targets

Measured figures come from the release sign-off run (flow at 1bd93fb).
Routed figures are signoff's, on extracted parasitics, unless the row names
the project's own scripts. The run table is [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.06 GHz (0.943 ns) at SS, 5% OCV, 30 ps setup uncertainty | lane +20.2 ps; top +4.3 ps | [release sign-off run](runs/release_signoff.rst) |
| Hold | met at SS and FF, 8 ps uncertainty | lane +32.0 / +10.0 ps (SS / FF); top +27.4 / +8.7 ps | as above |
| Throughput | at least 3.9 triangles a cycle, 16-bit sustained draw | 4.00 | testbench run `workload`, in both sign-off runs and in CI |
| Latency to staging | at most 17 cycles | 17 worst (16 at peak rate, 15 to 16 with 1 in 20 survivors, 15 single; 17 in back-to-back short draws) | `tests/latency/run.sh` in `make own_checks`, release sign-off run, and in CI |
| Lane size | about 21,000 cells (size check allows 63,000) | 20,687 synthesised (20,374 logic), 24,011 placed | release sign-off run |
| Top size | 14,000 cells, corrected to 47,000 at RTL freeze (size check allows 94,000) | 50,446 synthesised (47,694 logic); 63,556 cells after routing | release sign-off run, with the correction in the implementation plan, section "Cell counts" |
| Lane outline | die 8,830 to 8,840 um2 (goal), about 3:2 at 52% starting utilization | die 76.95 x 114.84 um (8,837 um2), core aspect 1.505 | release sign-off run |
| Top outline | spine between two stacks of lanes, staging strip north | die 233.23 x 356.13 um (83,059 um2) | release sign-off run |
| Clock tree | insertion at most 600 ps, skew 100 ps, tap spread 15 ps | flat over both levels: insertion 466.7 to 538.8 / 278.5 to 324.4 ps (SS / FF), skew 72.0 / 45.9 ps, tap spread 0.5 / 2.4 ps | release sign-off run, `scripts/clock_check.tcl` |
| Clock slew | 60 ps at clock pins (signoff, TT); the SDC's 60 ps on every clock-tree pin at SS (own) | both levels pass both; worst clock pin 50.3 ps at TT (signoff), worst tree pin 55.0 ps at SS (own) | as above |
| H-tree | trunk and H-tree on M7 and the reserved M6 tracks | 0 of 291 shapes off M6 and M7 away from a pin; double spacing on both | `scripts/htree_layers.tcl`, release sign-off run, [clock nets](runs/pce_top_clock_nets.png) |
| SLVT share | at most 35% of cells | lane 0.00%; top 5.42% | `scripts/cell_shares.tcl`, release sign-off run |
| Hold buffers | under 10% of cell area | lane 3.34%; top 4.90% | `scripts/cell_shares.tcl`, release sign-off run |
| Static IR drop | 0.5% lane, 2.5% top, 3% in all | lane 0.444% VDD, 0.390% VSS; top 1.22% VDD, 1.10% VSS; sum 1.67 / 1.49% | release sign-off run |
| Flat timing | setup and hold met across both levels | `func` setup +6.5 / +188.7 ps, hold +24.5 / +8.7 ps (SS / FF); `shift` hold +25.2 / +12.3 ps | `scripts/flat_timing.tcl`, release sign-off run |
| Lane port budgets | spine 566 ps, results 740 ps, scan outputs 600 ps, lane the rest, in `func`; outputs hold 16 ps (the lane's SDC) | flat slack through every group positive; every share positive but two: the lane's share of the results -7.2 ps at SS in `func`, the spine's hold share of the index inputs -0.3 ps at FF in `shift`: **open** (table in the integration notes, section "Port budgets of the lane") | `make port_budgets`, release sign-off run |
| Power | no limit, macros planned at 2.5 and 6 mW (estimates) | lane 61.5 mW, top with four lanes 301.5 mW, at TT on the workload (estimates) | release sign-off run |
| Scan | every chain shifts | lane 4 chains (6,010 bits); top 20 chains (97,837 bits) pass | `tests/scan/run.sh`, release sign-off run |
| Reset | no control output unknown after reset | passes, 823 cycles | `tests/reset/run.sh` in `make own_checks`, release sign-off run, and in CI |
| Floorplan | the lane's outline, pins, macros and bands | 15,909 checks, 0 failed | `scripts/check_floorplan.tcl` in `make own_checks`, release sign-off run, and in CI |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | release sign-off run, and CI |
| Mutants | 85% of 30, 70% of 20 in control | top 28 of 30 and 20 of 20; lane 29 of 30 and 19 of 20; survivors argued unobservable, not caught | [mutants](runs/mutants.rst); release sign-off run |
| Sign-off | SIGNOFF PASS at both levels | with the release bars, from the working copy on the run's databases: lane PASS (30 checks); top PASS (30 checks, drc on 173 of 864 windows) | [release sign-off run](runs/release_signoff.rst) |

## Closed and open

Closed: the whole sign-off run of each level with the release bars (SIGNOFF
PASS) on the release sign-off run's databases, the function checks at both levels (design, bench, coverage,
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
    make port_budgets port_budget_table  # the lane's port budgets against flat timing, and their table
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
From an empty `build/` it took 3 hours at 8 threads in the clean sign-off
run, and 4.5 hours in the release sign-off run, with other runs beside it.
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
clean clone with an empty HOME, `.ci/run` took 13.9 minutes with 8 cores at
commit f888b32, beside the top's record run (13.8 minutes at 1f88b27). The mutant draws and their survivors
are in [runs/mutants.rst](runs/mutants.rst).

## Open items

- Two shares of the lane's port budgets are short in the release sign-off
  run. The lane's share of the results is -7.2 ps at SS in `func` (lane
  2), while the spine's keeps +15.9 ps and the flat slack is +31.5 ps, so
  a split of about 730 and 183 ps would hold both. The lane's own sign-off
  reads the same outputs at +20.2 ps against 740 ps, and the difference
  between the two readings (about 27 ps) has not been traced. The spine's
  hold share of the index inputs is -0.3 ps at FF in `shift`. This keeps
  release 1.0 from being signed off. In the clean sign-off run the spine's
  side overran the results by 35.9 ps and the scan inputs by 58.0 ps.
- The spine's own clock tree came out worse in the release sign-off run
  than before: the tree builder's latest flop was 89 ps later, the trim
  step added 61 `BUFx2` (five in series ahead of one second-level buffer),
  and insertion rose to 538.8 ps at SS (limit 600), skew to 72.0 ps. Why
  the builder's tree is later has not been read.
- The trunk and H-tree carry double spacing but no shield. Crosstalk was
  bounded on the clean sign-off run's layout only, by scaling the clock
  nets' coupling by 0 and 2 where switching windows overlap: the scripted
  tree was safe for delay, and the spine's own tree could take the worst
  setup path to -12.1 ps at SS (runs/clock_crosstalk.rst). No
  signal-integrity tool is installed.
- The ECO stage's repair-and-reroute branch has run once, on the lane in a
  scratch copy with a raised hold uncertainty, and not at the top. The
  top's global-route script is a copy of the common one with the top's
  margins, clock layers and spacing rule.
- The lane's drc check reads 36 of its 96 windows and the top's 173 of 864;
  that the register-file bars are clean everywhere rests on the top's drc
  and on one deck run.
- Surviving mutants argued unobservable, not caught: top 5 and 22, lane 20
  and 106 (runs/mutants.rst).
- The top's Liberty views carry no supply pins, and its abstract declares no
  symmetry, so each copy in the GPU is placed in R0.
