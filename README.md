# Pignut-PCE

Pignut-PCE is the primitive culling and index compaction engine of a console
GPU front end. It reads the index list of an indexed draw, culls back-facing,
zero-area, degenerate and off-frustum triangles in four cull lanes, and writes
the survivors' indices, compacted and in API order, with an indirect-draw
argument record, through a 512-bit AXI4 write master. It is built in ASAP7 for
1.06 GHz as two levels: the top `pce_top`, a spine of logic with four
placements of the hardened lane `pce_lane`.

<img src="runs/pce_top_routed.png" alt="pce_top routed, four lanes beside the spine and the staging strip north" width="240">

Release 1.0, marked at commit ab24067, is still the current release, and it
is **not signed off** (see [runs/release_signoff.rst](runs/release_signoff.rst)):
signoff passes at both levels on its layout, but two shares of the lane's
port budgets are short. The release 1.1 sign-off run, one `make -j 2 signoff
NUM_CORES=8` from a fresh clone of 74ecab3 with an empty `build/`, took in
the lane's port budgets with the top clock's spread, a spine tree without
chains of balancing buffers and one global-route script for both levels
(see [runs/release_1_1_signoff.rst](runs/release_1_1_signoff.rst)). It did
not sign off, so release 1.1 is not marked. The lane gives SIGNOFF PASS with
the release bars. The top fails signoff's electrical check, because one
84-load net of the spine was routed as a chain and reaches 413 ps of slew
at FF against 320 ps. The spine's share of the results' budget is 19.6 ps short,
and flat timing reads one functionally false scan input path at -4.3 ps
(see Open items). The RTL is frozen (see the implementation plan, section
"RTL freeze"), with three changes for timing since, each named in its run
record.

## Targets

Measured figures come from the release 1.1 sign-off run (flow at 74ecab3).
Routed figures are signoff's, on extracted parasitics, unless the row names
the project's own scripts. The run table is [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.06 GHz (0.943 ns) at SS, 5% OCV, 30 ps setup uncertainty | lane +17.6 ps; top +4.6 ps | [release 1.1 sign-off run](runs/release_1_1_signoff.rst) |
| Hold | met at SS and FF, 8 ps uncertainty | lane +31.7 / +10.0 ps (SS / FF); top +20.2 / +5.2 ps | as above |
| Throughput | at least 3.9 triangles a cycle, 16-bit sustained draw | 4.00 | testbench run `workload`, in both sign-off runs and in CI |
| Latency to staging | at most 17 cycles | 17 worst (16 at peak rate, 15 to 16 with 1 in 20 survivors, 15 single; 17 in back-to-back short draws) | `tests/latency/run.sh` in `make own_checks`, release 1.1 sign-off run, and in CI |
| Lane size | about 21,000 cells (size check allows 63,000) | 20,687 synthesised (20,374 logic), 24,108 placed | release 1.1 sign-off run |
| Top size | 14,000 cells, corrected to 47,000 at RTL freeze (size check allows 94,000) | 50,446 synthesised (47,694 logic); 63,234 cells after routing | release 1.1 sign-off run, with the correction in the implementation plan, section "Cell counts" |
| Lane outline | die 8,830 to 8,840 um2 (goal), about 3:2 at 52% starting utilization | die 76.95 x 114.84 um (8,837 um2), core aspect 1.505 | release 1.1 sign-off run |
| Top outline | spine between two stacks of lanes, staging strip north | die 233.23 x 356.13 um (83,059 um2) | release 1.1 sign-off run |
| Clock tree | insertion at most 600 ps, skew 100 ps, tap spread 15 ps | flat over both levels: insertion 384.2 to 439.6 / 233.7 to 270.7 ps (SS / FF), skew 55.3 / 37.0 ps, tap spread 2.7 / 1.8 ps | release 1.1 sign-off run, `scripts/clock_check.tcl` |
| Clock slew | 60 ps at clock pins (signoff, TT); the SDC's 60 ps on every clock-tree pin at SS (own) | both levels pass both; worst clock pin 42.8 ps at TT (signoff), worst tree pin 52.5 ps at SS (own) | as above |
| H-tree | trunk and H-tree on M7 and the reserved M6 tracks | 0 of 254 shapes off M6 and M7 away from a pin; double spacing on both | `scripts/htree_layers.tcl`, release 1.1 sign-off run, [clock nets](runs/pce_top_clock_nets.png) |
| SLVT share | at most 35% of cells | lane 0.00%; top 5.54% | `scripts/cell_shares.tcl`, release 1.1 sign-off run |
| Hold buffers | under 10% of cell area | lane 3.68%; top 4.64% | `scripts/cell_shares.tcl`, release 1.1 sign-off run |
| Static IR drop | 0.5% lane, 2.5% top, 3% in all | lane 0.429% VDD, 0.390% VSS; top 1.22% VDD, 1.10% VSS; sum 1.65 / 1.49% | release 1.1 sign-off run |
| Flat timing | setup and hold met across both levels | `func` setup -4.3 / +215.6 ps, hold +20.7 / +5.5 ps (SS / FF); `shift` hold +31.9 / +9.3 ps; the -4.3 ps is `scan_in[17]` to a lane's SI pin, false in `func` in the lane's SDC but not the top's: **open** | `scripts/flat_timing.tcl`, release 1.1 sign-off run |
| Lane port budgets | spine 566 ps, results 729 ps, scan outputs 600 ps, lane the rest, in `func`; outputs hold 16 ps; outputs and inputs' hold carry the top clock's spread of 35 / 21 ps (the lane's SDC) | every share positive but one: the spine's share of the results -19.6 ps at SS in `func` (lane's share +28.9, flat +17.9): **open** (table in the integration notes, section "Port budgets of the lane") | `make port_budgets`, release 1.1 sign-off run |
| Power | no limit, macros planned at 2.5 and 6 mW (estimates) | lane 61.5 mW, top with four lanes 301.3 mW, at TT on the workload (estimates) | release 1.1 sign-off run |
| Scan | every chain shifts | lane 4 chains (6,010 bits); top 20 chains (97,837 bits) pass | `tests/scan/run.sh`, release 1.1 sign-off run |
| Reset | no control output unknown after reset | passes, 823 cycles | `tests/reset/run.sh` in `make own_checks`, release 1.1 sign-off run, and in CI |
| Floorplan | the lane's outline, pins, macros and bands | 15,909 checks, 0 failed | `scripts/check_floorplan.tcl` in `make own_checks`, release 1.1 sign-off run, and in CI |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | release 1.1 sign-off run, and CI |
| Mutants | 85% of 30, 70% of 20 in control | top 28 of 30 and 20 of 20; lane 29 of 30 and 19 of 20; survivors argued unobservable, not caught | [mutants](runs/mutants.rst); release 1.1 sign-off run |
| Sign-off | SIGNOFF PASS at both levels | lane PASS with the release bars (30 checks, from the working copy on the run's databases); top FAIL on one check, slew on one net (43 pins over 320 ps at FF, 412.6 ps worst), 28 checks passed, drc on 173 of 864 windows: **open** | [release 1.1 sign-off run](runs/release_1_1_signoff.rst) |

## Closed and open

Closed: the lane's whole sign-off run with the release bars (SIGNOFF PASS)
on the release 1.1 sign-off run's databases, the function checks at both
levels (design, bench, coverage, mutants), throughput, latency, reset, the
outlines and sizes, cell shares, the clock tree across both levels
(insertion, skew, tap spread, slew at every tree pin), the H-tree's layers,
scan shift, the floorplan, the abstract placed twice, flat hold in both
modes and flat setup in `shift`. Open: the top's slew on one net, the
spine's share of the results, one flat setup path in `func` and the other
items below.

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
    make own_checks                    # floorplan, cell shares, flat timing, clock tree, H-tree, scan, reset, latency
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
and about 5.2 hours in the release 1.1 sign-off run, whose ECO stage
routed the whole top again (70 minutes).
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
clean clone with an empty HOME, `.ci/run` took 13.3 minutes with 8 cores at
commit 74ecab3, beside the release 1.1 sign-off run. The mutant draws and their survivors
are in [runs/mutants.rst](runs/mutants.rst).

## Open items

- **Slew at the top** (release 1.1 sign-off run). `net11560`, a placement
  buffer's net with 84 loads in a box of 28 x 21 um at the south edge of
  the staging strip, was routed as a chain on the lower layers: up to
  5.0 kOhm from the driver, 413 ps of slew at FF against 320 ps (43 pins
  over at FF, 30 at SS, in both modes). The
  global-route estimate showed nothing, and the ECO stage's reroute branch
  repaired on wire-load models (EST-0027), so it kept the net. The fix is a
  split of the loads of every net that the routed parasitics show over the
  limit, ahead of the reroute; it has not been run through a reroute at the
  top. One attempt so far.
- **Port budgets.** The lane's side now agrees with flat timing. The split
  of the results (729 / 184 ps) came from the release 1.0 layout, and in the
  release 1.1 sign-off run the spine's share is -19.6 ps at SS in `func`
  (lane 2), while the lane's keeps +28.9 ps and the flat slack is +17.9 ps.
  The new spine tree holds back fewer clock gates, and the result FIFOs'
  gate enables lost the time that the old trim buffers had given them. Every
  other share is positive at both corners in both modes, the spine's hold
  share of the index inputs included (+26.4 ps at FF in `shift`). Attempts:
  the clean sign-off run, the release 1.0 run and the release 1.1 run, each
  with a different split or model.
- **Flat setup of a scan input in `func`.** Flat timing reads `scan_in[17]`
  to the SI pin of a lane 3 flop at -4.3 ps at SS. The lane's SDC makes that
  setup false in `func`, since a scan flop captures SI only while `scan_en`
  is high, but the top's SDC does not, so flat timing and the crosstalk
  bound time it. Every other flat path meets setup (+4.6 ps worst).
- **Crosstalk bound** (`make clock_crosstalk`, release 1.1 layout): setup
  -6.9 ps at SS on a distributor path, hold +6.5 / +0.0 ps at SS / FF, tap
  spread 3.2 / 1.9 ps. It scales the clock nets' coupling by 0 and 2 where
  switching windows overlap. No signal-integrity tool is installed, and
  the trunk and H-tree have double spacing but no shield.
- **ECO reroute branch.** It ran at the top in the release 1.1 sign-off run
  (0 DRC violations after 58 min of detailed route), and in a scratch trial
  on the release 1.0 layout with a raised hold uncertainty, where its hold
  repair spent the buffer cap on the margin and one hold buffer broke setup
  (runs/top_eco_reroute.rst). The changes found there are not in the flow.
- The tap spread rose from 0.4 ps at the tree stage to 2.7 ps at SS after
  routing in the release 1.1 sign-off run (limit 15 ps). Its cause has not
  been traced.
- The lane's drc check reads 36 of its 96 windows and the top's 173 of 864;
  that the register-file bars are clean everywhere rests on the top's drc
  and on one deck run.
- Surviving mutants argued unobservable, not caught: top 5 and 22, lane 20
  and 106 (runs/mutants.rst).
- The top's Liberty views carry no supply pins, and its abstract declares no
  symmetry, so each copy in the GPU is placed in R0.
