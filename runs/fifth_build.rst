Fifth build, from an empty build
================================

One ``make -j 2 signoff NUM_CORES=8`` ran in a fresh clone of daf1217 with
an empty ``build/``, from 18:03 to 21:30 (3 h 27 min). Its flow is that of
017407a: the flavour swaps after the top's global-route repair (87ea3fe)
and the tree guides that give a held net's M7 run the driver's column on
a tie (017407a), neither of which had run from an empty ``build/`` before.

While it ran, the clone was moved forward twice: to 413c57d during the
lane's detailed route and to bb42986 during the top's placement. These
commits restore the lane's queue, credit and register-file assertions,
bind the lane's result outputs at 0.753 ns in its sign-off configuration,
and add the assertion test to the own checks. The assertions' arming flag
lives in their actions, which synthesis drops, so the lane and top
netlists that Yosys writes at 413c57d and at bb42986 are byte-identical to
those of daf1217 (both levels compared with ``cmp``). Both levels'
synthesis ran once more at 413c57d, wrote the same netlists, and no later
stage ran again. The lane's sign-off run in the make ran at 413c57d, with
the 0.753 ns bound and the first form of the assertions' guard; the top's
sign-off run and the own checks ran at bb42986.

The make ended without error::

    SIGNOFF PASS pce_lane: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS pce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    htree_layers: PASS
    ASSERTIONS PASS

Every own check passed: flat timing and the port budgets in both modes at
both corners, the clock checks at both levels, the H-tree layers, cell
shares, the floorplan (15,909 checks), the abstract placed twice, scan
shift (4 and 20 chains), reset (823 cycles), latency and the lane's
assertions. In the clone there is no specification lock beside the
project, so ``lock`` was not applicable there; ``signoff run --release``
with the lock is recorded under `Release bars`_.

The lane came out equal to the fourth release 1.1 build's, figure for
figure. The top repeats the build that was continued at 017407a from
global routing (see the fourth build's record): 589 flavour swaps at
global route, setup -6.7 ps (total -8.1 ps) in the stage's report, and
+1.3 ps after detailed routing, so the ECO stage had nothing to repair.

=================================  =======================  ========================
Figure                             Fourth release 1.1       This build
                                   build (34da15d)
=================================  =======================  ========================
Lane setup, SS                     +1.8 ps                  +1.8 ps
Lane hold, SS / FF                 +29.2 / +6.6 ps          +29.2 / +6.6 ps
Lane IR drop, VDD                  0.452%                   0.452%
Top setup, SS                      +4.0 ps                  +1.3 ps
Top hold, SS / FF                  +25.6 / +4.9 ps          +25.3 / +4.2 ps
Top IR drop, VDD / VSS             1.22 / 1.10%             1.22 / 1.10%
Top clock pin slew, TT             46.8 ps                  44.7 ps
Top port skew, SS                  19.4 ps                  19.3 ps (limit 47.2)
Top power, TT                      301.8 mW                 301.8 mW
Top cells after routing            63,825                   63,857
Top SLVT share                     6.37%                    7.11%
Top hold buffers                   4.54%                    4.56%
Flat setup, SS / FF (own)          +4.0 / +194.2 ps         +0.9 / +187.9 ps
Flat hold, SS / FF (own)           +25.6 / +4.9 ps          +25.3 / +4.2 ps
Flat hold in shift, SS / FF (own)  +27.6 / +4.9 ps          +33.1 / +4.2 ps
Insertion, SS (own)                404.3 to 455.9 ps        403.4 to 451.8 ps
Insertion, FF (own)                246.0 to 285.0 ps        245.5 to 275.6 ps
Flop skew, SS / FF (own)           51.6 / 39.0 ps           48.4 / 30.1 ps
Tap spread, SS / FF (own)          3.3 / 4.3 ps             3.8 / 2.5 ps
H-tree shapes off M6 and M7 (own)  3 of 256                 0 of 254
Results, SS, func: spine / lane    +11.6 / +5.7 ps          +44.2 / +6.0 ps
=================================  =======================  ========================

Signoff's figures come from ``build/signoff/NAME/report.json`` of the
make, the own checks' from ``make own_checks`` in it, and the results'
port-budget shares from ``make port_budget_table`` on it. The flat setup
figure (+0.9 ps) lies 0.4 ps under signoff's, as flat timing reads both
levels' netlists and parasitics where signoff reads the lanes' Liberty
views.


Lane assertions
---------------

``tests/assertions/run.sh`` builds a lane harness, 13 lanes at queue
depths 4 to 16 behind a spine model that keeps the credit rules, and the
top testbench, and runs both from random start (Verilator, random
initial values, fixed seeds). It then breaks each rule once and requires
exactly that assertion::

    violate_credit_8: caught (0.1 s): pce_lane: result credit returned beyond 12
    violate_full_4: caught (0.1 s): pce_tri_queue: push into a full queue
    violate_full_16: caught (0.1 s): pce_tri_queue: push into a full queue
    violate_collision_8: caught (0.1 s): pce_position_cache: read and write of word 5 at one edge, corner 0
    violate_pop_8: caught (0.0 s): pce_tri_queue: pop from an empty queue
    ASSERTIONS PASS

A pop from an empty queue cannot be caused from the lane's ports, so that
run forces the queue's pop for one cycle. On daf1217's RTL the four other
violation runs end without an error and the test fails. A first guard
armed the checks after one edge with the module's reset low. A random
start can leave the lane's reset register low for an edge while the
spine's reset registers, still random, pass a high ``rst_n`` and a random
``res_credit`` on, and with that guard the harness's run with a random
``rst_n`` (seed 2) and the top testbench's ``reset`` run on seeds 5 and 8
failed::

    bench_reset_seed5: FAIL (0.0 s): [2000] %Error: pce_lane.sv:391: Assertion failed in pce_tb.dut.u_lane1: pce_lane: result credit returned beyond 12

The checks are now armed once ``rst_n`` has been low for 8 edges in a row,
the shortest reset, and every run passes. A flag kept in an ordinary
register, even unused, changed the lane's synthesised netlist by 110 to
204 cells through ABC's mapping, which would have meant a new layout; the
flag in the assertions' actions left both netlists byte-identical. The
four-state reset simulation elaborates the RTL with Yosys, which drops
that action, so it now reads the RTL without assertions.


Release bars
------------

``signoff run --release`` on this build's databases, from a working copy
at bb42986 beside the project's lock, with ``build/`` linked to the build,
both levels side by side (lane 4 threads, top 8), 21:36 to 22:07::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pce_lane: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's run is the one at the final RTL and the 0.753 ns bound. The
top's drc deck ran on 173 of the die's 864 windows, the lane's on 36 of
96. The mutant survivors are those of the earlier builds: lane 20 and 106,
top 5 and 22 (mutants run on the RTL without its assertions). The record
file was not renewed: every figure lay within its 2%.


Crosstalk bound
---------------

``make clock_crosstalk`` on this build, from a working copy at bb42986
with ``build/`` linked to it (6 min)::

    SS      tap spread                 3.9          4.6
    SS      worst setup               +0.9        -12.0
    SS      worst hold               +25.3         +5.5
    FF      tap spread                 2.5          2.7
    FF      worst hold                +4.2         +0.7
    fail: SS setup bound -12.0 ps, u_front.u_distributor.g_queue[0].u_queue.read_mask[1]$_SDFFE_PN0P_/QN -> tri_untested[0]$_SDFF_PN0_/D

The bound is 2.3 ps worse than the fourth release 1.1 build's (-9.7 ps on
``idx_ready``), on a dispatch path from the distributor's queue into
lane 0's ``tri_untested`` register, and stays open.


Not run or open
---------------

- The crosstalk bound (see above) stays open.
- The lane's sign-off run in the make ran at 413c57d, before the
  assertions' guard took eight reset edges. The release runs above ran at
  bb42986.
- The ECO stage's reroute branch, whose defects are listed in its own run
  record.
- The top's setup margin is +1.3 ps at SS, on the ``idx_ready`` path.


Stage times
-----------

At 8 threads: lane synthesis to views 32 min (detailed route 22 min); top
synthesis to placement 19 min, tree 19, global route 25, detailed route 55
(30.0 GB), ECO, fill and final 7 (the ECO found nothing to repair), views,
abstract and bump points 20; the lane's sign-off run 18:35 to 18:50 beside
the top's flow, the top's sign-off run 21:00 to 21:28 and the own checks
beside it to 21:30.
