# Pignut-PCE

Pignut-PCE is the primitive culling and index compaction engine of a console
GPU front end. It reads the index list of an indexed draw, culls back-facing,
zero-area, degenerate and off-frustum triangles in four cull lanes, and writes
the survivors' indices, compacted and in API order, with an indirect-draw
argument record, through a 512-bit AXI4 write master. It is built in ASAP7 for
1.06 GHz as two levels: the top `pce_top`, a spine of logic with four
placements of the hardened lane `pce_lane`.

<img src="runs/pce_top_routed.png" alt="pce_top routed" width="240">

The design is **not signed off**. Both levels are routed to GDS and have had
a whole sign-off run; the misses are listed below and in `signoff/pending`.
The RTL is frozen (see the implementation plan, section "RTL freeze").

## Targets

Measured figures come from the runs named in the last column (see
[runs/runs.rst](runs/runs.rst)). Routed figures are signoff's, on extracted
parasitics, unless the row names the project's own scripts.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.06 GHz (0.943 ns) at SS, 5% OCV, 30 ps setup uncertainty | lane +58.3 ps; top -31.4 ps, 202 endpoints: **missed** | [lane rebuilt](runs/lane_rebuilt.rst); [top routed](runs/top_routed.rst) |
| Hold | met at SS and FF, 8 ps uncertainty | lane +26.6 / +8.7 ps (SS / FF); top +16.9 / -1.3 ps, one `vtx_data` input at FF: **missed** | as above |
| Throughput | at least 3.9 triangles a cycle, 16-bit sustained draw | 4.00 | testbench run `workload`, in CI and in both sign-off runs |
| Latency to staging | at most 17 cycles | 17 worst (peak rate, 1 in 20 survivors, single triangle) | `tests/latency/run.sh`, in CI |
| Lane size | about 21,000 cells (size check allows 63,000) | 20,687 synthesised, 26,575 placed | [lane rebuilt](runs/lane_rebuilt.rst) |
| Top size | about 14,000 cells (size check allows 42,000 logic cells) | 49,867 synthesised, 47,008 logic: **over** | [spine resized](runs/spine_size.rst) |
| Lane outline | about 3:2 at 52% starting utilization | die 76.95 x 114.84 um (8,837 um2), core aspect 1.505, 64.0% final | [lane rebuilt](runs/lane_rebuilt.rst) |
| Top outline | spine between two stacks of lanes, staging strip north | die 233.23 x 356.13 um (83,058 um2) | [top routed](runs/top_routed.rst) |
| Clock tree | insertion at most 600 ps, skew 100 ps, tap spread 15 ps | flat over both levels: insertion at most 468 / 297 ps (SS / FF), skew 95.8 / 60.9 ps, tap spread 7.5 / 6.0 ps | [top routed](runs/top_routed.rst), `scripts/clock_check.tcl` |
| Clock slew | 60 ps at clock pins (signoff, TT); the SDC's 60 ps on every clock-tree pin at SS (own) | lane passes both; top: 9 of 11,977 register clock pins over at TT (63.0 ps), and 87 tree pins over at SS (97.5 ps): **missed** | as above |
| SLVT share | at most 35% of cells | lane 0.03%; top 3.16% | `scripts/cell_shares.tcl` |
| Hold buffers | under 10% of cell area | lane 9.93%; top 9.31% | `scripts/cell_shares.tcl` |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.509% on VSS: **over**; top not measured (the clock tree's own buffers had unconnected supply pins) | sign-off runs |
| Flat timing | setup and hold met across both levels | hold met in both modes at SS and FF; setup -31.4 ps at SS in `func`, -22.3 ps on lane-to-spine paths: **missed** | `scripts/flat_timing.tcl` |
| Scan | every chain shifts | lane 4 chains pass; top 20 chains pass | `tests/scan/run.sh` |
| Reset | no control output unknown after reset | passes, 823 cycles | `tests/reset/run.sh`, in CI |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | in CI |
| Sign-off | SIGNOFF PASS at both levels | lane: OPEN, ir alone open (27 checks pass); top: FAIL, 20 checks pass, 7 fail (structure, grid, ir, drc, slack, clocks, electrical), size and levels open | sign-off runs |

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
| `scripts/` | the project's own checks: floorplan, cell shares, flat timing, clock tree; the top's bump points |
| `signoff/` | sign-off configurations, the specification's locked limits, pending items, the top's bumps (generated) |
| `doc/` | interface specification, implementation plan, design review |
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
    make signoff                       # both levels to GDS, signoff on each, own checks

The lane's hand-off views are `build/pce_lane/pce_lane.lef` (with the reserved
M6 bands free), `pce_lane_{slow,typical,fast}.lib` (each written in a session
of its own, without the port driver or derates), `14_final.v`,
`pce_lane.spef` and `pce_lane.sdc`; `make DESIGN=pce_top views` writes the
same set for the top. Each stage writes `build/LEVEL/N_stage.odb` and is redone
only when its inputs' content changes. `NUM_CORES` (default 6) sets the
threads, and results repeat at a fixed count; the runs here used 8.
`make signoff` succeeds only on SIGNOFF PASS at both levels and clean own
checks, so it fails today. It has not been run end to end from a clean
checkout; its steps were run one by one as the records say.

## Test

The test command, which CI runs:

    make ci

It runs the model's unit tests, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the latency check, the
four-state reset simulation, the lane from synthesis to its routed hand-off
views with the floorplan check, and `signoff run --early` on the placed lane
and on the top's synthesised netlist. On a clean clone with 8 cores it took
43 minutes (commit 92d829b, with other runs on the machine). The mutant draws
and their survivors are in [runs/mutants.rst](runs/mutants.rst).

## Open items

- The top's own logic is 47,008 cells (49,867 in all) against a plan of
  14,000, over the 42,000 that the size check allows. The largest lever left
  is the result FIFO depth, a parameter of the frozen lane.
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
- The scan-enable tree leaves 10 to 41 pins over the Liberty slew limit.
- The trunk and H-tree are routed on M4 and M5, not on M7 and M6.
- `make signoff` has not been run end to end from a clean checkout.
