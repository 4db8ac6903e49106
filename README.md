# Pignut-PCE

Pignut-PCE is the primitive culling and index compaction engine of a console
GPU front end. It reads the index list of an indexed draw, culls back-facing,
zero-area, degenerate and off-frustum triangles in four cull lanes, and writes
the survivors' indices, compacted and in API order, with an indirect-draw
argument record, through a 512-bit AXI4 write master. It is built in ASAP7 for
1.06 GHz as two levels: the top `pce_top`, a spine of logic with four
placements of the hardened lane `pce_lane`.

<img src="runs/pce_top_routed.png" alt="pce_top routed, four lanes beside the spine and the staging strip north" width="240">

The design as it stands was built by one `make -j 2 signoff NUM_CORES=8`
from an empty `build/`, started at daf1217 and moved to bb42986 while it
ran (3 h 27 min), with SIGNOFF PASS at both levels and every own check
passing (see [runs/fifth_build.rst](runs/fifth_build.rst)). The commits
after daf1217 change no netlist. The lane's assertions, and the reset
counts that arm them, are simulation code that synthesis does not read,
and both levels' synthesised netlists are byte-identical to daf1217's. At
eaeac25 `make -j 2 signoff NUM_CORES=8` ran again on the fifth build's
databases, redoing only synthesis, to the same netlists: SIGNOFF PASS at
both levels, lock included, and every own check passing, and
`signoff run --release` at a5cd98d gave SIGNOFF PASS at both levels (see
[runs/assertion_arming.rst](runs/assertion_arming.rst)). The crosstalk
bound stays open (see Open items) and is not a gate.

Release 1.1 is marked at 34da15d. Its fourth build gave SIGNOFF PASS at
both levels, also with the release bars, but failed the H-tree layers on
one M5 jog (see
[runs/release_1_1_fourth_build.rst](runs/release_1_1_fourth_build.rst)),
which the tree guides' driver column on a tie (017407a) cured. Release 1.0
(ab24067) is not signed off (see
[runs/release_signoff.rst](runs/release_signoff.rst)).

Release 1.1's first sign-off run, from a fresh clone of 74ecab3, failed
signoff at the top on one net's slew (see
[runs/release_1_1_signoff.rst](runs/release_1_1_signoff.rst)); its second
build continued that run's build at cae9916 and took in a fanout limit in
the top's placement repair, the results' port budgets derived from the
first run's flat figures, and the lane's func-only false path on `scan_in`
in the top's constraints (see
[runs/release_1_1_second_build.rst](runs/release_1_1_second_build.rst)).
The third build added the H-tree branch buffers' common row
([runs/release_1_1_third_build.rst](runs/release_1_1_third_build.rst)),
and the fourth the root stack clear of the bar and a latency match that
never leaves the lanes early. The fifth took in the flavour swaps after the
top's global-route repair (87ea3fe) and the tree guides' tie rule.
The RTL is frozen (see the implementation plan, section "RTL
freeze"), with three changes for timing since, each named in its run
record, and the lane's assertions, which change no netlist.

## Targets

Measured figures come from the fifth build (a make from an empty `build/`
at daf1217, moved to bb42986 while it ran, with byte-identical netlists).
Routed figures are signoff's, on extracted parasitics, unless the row names
the project's own scripts. The run table is [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.06 GHz (0.943 ns) at SS, 5% OCV, 30 ps setup uncertainty | lane +1.8 ps; top +1.3 ps | [fifth build](runs/fifth_build.rst) |
| Hold | met at SS and FF, 8 ps uncertainty | lane +29.2 / +6.6 ps (SS / FF); top +25.3 / +4.2 ps | as above |
| Throughput | at least 3.9 triangles a cycle, 16-bit sustained draw | 4.00 | testbench run `workload`, in both sign-off runs and in CI |
| Latency to staging | at most 17 cycles | 17 worst (16 at peak rate, 15 to 16 with 1 in 20 survivors, 15 single; 17 in back-to-back short draws) | `tests/latency/run.sh` in `make own_checks`, fifth build, and in CI |
| Lane size | about 21,000 cells (size check allows 63,000) | 20,687 synthesised (20,374 logic), 24,152 placed | fifth build |
| Top size | 14,000 cells, corrected to 47,000 at RTL freeze (size check allows 94,000) | 50,446 synthesised (47,694 logic); 63,857 cells after routing | fifth build, with the correction in the implementation plan, section "Cell counts" |
| Lane outline | die 8,830 to 8,840 um2 (goal), about 3:2 at 52% starting utilization | die 76.95 x 114.84 um (8,837 um2), core aspect 1.505 | fifth build |
| Top outline | spine between two stacks of lanes, staging strip north | die 233.23 x 356.13 um (83,059 um2) | fifth build |
| Clock tree | insertion at most 600 ps, skew 100 ps, tap spread 15 ps | flat over both levels: insertion 403.4 to 451.8 / 245.5 to 275.6 ps (SS / FF), skew 48.4 / 30.1 ps, tap spread 3.8 / 2.5 ps | fifth build, `scripts/clock_check.tcl` |
| Clock slew | 60 ps at clock pins (signoff, TT); the SDC's 60 ps on every clock-tree pin at SS (own) | both levels pass both; worst clock pin 44.7 ps at TT (signoff), worst tree pin 52.6 ps at SS (own) | as above |
| H-tree | trunk and H-tree on M7 and the reserved M6 tracks | 254 shapes, none off M6 and M7 away from a pin; the bar on one M6 track; double spacing on both | `scripts/htree_layers.tcl`, fifth build, [clock nets](runs/pce_top_clock_nets.png) |
| SLVT share | at most 35% of cells | lane 0.23%; top 7.11% | `scripts/cell_shares.tcl`, fifth build |
| Hold buffers | under 10% of cell area | lane 3.75%; top 4.56% | `scripts/cell_shares.tcl`, fifth build |
| Static IR drop | 0.5% lane, 2.5% top, 3% in all | lane 0.452% VDD, 0.390% VSS; top 1.22% VDD, 1.10% VSS; sum 1.67 / 1.49% | fifth build |
| Flat timing | setup and hold met across both levels | `func` setup +0.9 / +187.9 ps, hold +25.3 / +4.2 ps (SS / FF); `shift` hold +33.1 / +4.2 ps | `scripts/flat_timing.tcl`, fifth build |
| Lane port budgets | spine 566 ps, results 753 ps, scan outputs 600 ps, lane the rest, in `func`; outputs hold 16 ps; outputs and inputs' hold carry the top clock's spread of 30 / 21 ps (the lane's SDC) | every share positive at both corners in both modes; results at SS in `func`: spine +44.2, lane +6.0, flat +61.7 ps (table in the integration notes, section "Port budgets of the lane") | `make port_budgets`, fifth build |
| Power | no limit, macros planned at 2.5 and 6 mW (estimates) | lane 61.6 mW, top with four lanes 301.8 mW, at TT on the workload (estimates) | fifth build |
| Scan | every chain shifts | lane 4 chains (6,010 bits); top 20 chains (97,837 bits) pass | `tests/scan/run.sh`, fifth build |
| Reset | no control output unknown after reset | passes, 823 cycles | `tests/reset/run.sh` in `make own_checks`, fifth build, and in CI |
| Floorplan | the lane's outline, pins, macros and bands | 15,909 checks, 0 failed | `scripts/check_floorplan.tcl` in `make own_checks`, fifth build, and in CI |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | fifth build, and CI |
| Mutants | 85% of 30, 70% of 20 in control | top 28 of 30 and 20 of 20; lane 29 of 30 and 19 of 20; survivors argued unobservable, not caught | [mutants](runs/mutants.rst); fifth build |
| Sign-off | SIGNOFF PASS at both levels | lane PASS and top PASS (30 checks each, lock included) in `make signoff` at eaeac25 on the fifth build's databases, and with the release bars at a5cd98d; top drc on 173 of 864 windows | [assertion arming](runs/assertion_arming.rst), [fifth build](runs/fifth_build.rst) |

## Closed and open

Closed on the fifth build, a make from an empty `build/`, signed off
again at eaeac25: both levels' whole sign-off runs (SIGNOFF PASS), the function checks at
both levels (design, bench, coverage, mutants), throughput, latency,
reset, the lane's assertions, the outlines and sizes, cell shares, the
clock tree across both levels (insertion, skew, tap spread, slew at every
tree pin), the H-tree layers, scan shift, the floorplan, the abstract
placed twice, the lane's port budgets, and flat setup and hold in both
modes. Open: the crosstalk bound and the other items below.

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
| `tests/assertions/` | the lane's queue, credit and register-file assertions, from random start at queue depths 4 to 16 and on broken rules |
| `model/` | reference model (Python) |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one a stage; `flow/pce_top/cts.tcl` builds the top's trunk and H-tree |
| `scripts/` | the project's own checks: floorplan, cell shares, flat timing, port budgets, clock tree, clock crosstalk bound; the top's bump points |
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
    make own_checks                    # floorplan, cell shares, flat timing, clock tree, H-tree, scan, reset, latency, assertions
    make port_budgets port_budget_table  # the lane's port budgets against flat timing, and their table
    make clock_crosstalk               # bound of clock-net coupling on taps, setup and hold (not in own_checks)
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
run, 4.5 hours in the release 1.0 sign-off run with other runs beside it,
about 5.2 hours in the first release 1.1 sign-off run, whose ECO stage
routed the whole top again (70 minutes), 3 h 40 min in the third
release 1.1 build and 3 h 31 min in the fourth, each with its ECO stage
on the swap branch, and 3 h 27 min in the fifth build, whose ECO stage
found nothing to repair.
Give `make` the same `NUM_CORES` as the build it continues: the stage
stamps hold the thread count, so another count rebuilds from synthesis.

## Test

The test command, which CI runs:

    make ci

It runs the model's unit tests, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the latency check, the
four-state reset simulation, the lane's assertions (`tests/assertions/run.sh`),
the lane through global and detailed placement
with the floorplan check, and `signoff run --early` on the lane's globally
placed database and on the top's synthesised netlist. The top's early check
reads the lane's committed views (`-D lane_views=views/pce_lane`), so CI
routes nothing. Each step's time is written to `build/ci/steps.txt`. On a
clean clone with an empty HOME, `.ci/run` took 14 minutes at commit
bd9f379 beside the top's detailed route, 22 minutes at e84cace at low
priority beside both levels' sign-off runs, 10.7 minutes alone at
852f1b5, 14.9 minutes at 8cc8d40 beside a detailed route of the top,
16.5 minutes at de59042 beside a top sign-off run, 12.0 minutes at
b52b0a3 alone, with the assertion test, and 14.6 minutes at b6264db
alone. The mutant draws and their survivors
are in [runs/mutants.rst](runs/mutants.rst).

## Open items

- **Crosstalk bound** (`make clock_crosstalk`, fifth build):
  setup -12.0 ps at SS on a spine path into lane 0's dispatch register
  (`tri_untested[0]`), hold +5.5 / +0.7 ps at SS / FF, tap spread 4.6 /
  2.7 ps. It scales the clock nets' coupling by 0 and 2 where
  switching windows overlap. No signal-integrity tool is installed, and the
  trunk and H-tree have double spacing but no shield.
- **Thin top margins.** The top's setup is +1.3 ps at SS and its FF hold
  +4.2 ps (+4.0 and +4.9 in the fourth release 1.1 build). The
  global-route repair ends on the `idx_ready` path, and its end moved by
  23 ps with a 2.4 um change to the root stack; the flavour swaps after it
  (87ea3fe) took the stage from -14.4 to -6.7 ps, and detailed routing
  gained the rest.
- **ECO reroute branch.** It ran at the top in the first release 1.1
  sign-off run (0 DRC violations after 58 min of detailed route), and in a
  scratch trial on the release 1.0 layout with a raised hold uncertainty,
  where its hold repair spent the buffer cap on the margin and one hold
  buffer broke setup (runs/top_eco_reroute.rst). In the first sign-off run it
  repaired slew on wire-load models (EST-0027). The changes found there are
  not in the flow.
- The lane's drc check reads 36 of its 96 windows and the top's 173 of 864;
  that the register-file bars are clean everywhere rests on the top's drc
  and on one deck run.
- The lane assertion harness proves a full queue by reading the queue's
  count, checks no keep or cull result, and forces the one pop from an
  empty queue, which the lane's ports cannot cause.
- Surviving mutants argued unobservable, not caught: top 5 and 22, lane 20
  and 106 (runs/mutants.rst).
- The top's Liberty views carry no supply pins, and its abstract declares no
  symmetry, so each copy in the GPU is placed in R0.
