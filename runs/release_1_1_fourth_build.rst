Release 1.1, fourth sign-off build, from an empty build
=======================================================

One ``make -j 2 signoff NUM_CORES=8`` ran in a fresh clone of 34da15d with
an empty ``build/``, from 03:51 to 07:23 (3 h 31 min). Against the third
build the flow took in two changes in the top's tree stage (34da15d):

- the root stack (the spine branch, root, H-tree and delay buffers) stands
  from 1.5 um above the taps' middle, at least three rows clear of the
  branch buffers' row, so that the trunk no longer lands on M6 beside the
  bar's track;
- the latency match adds delay buffers until the lanes' middle is at or
  after the spine's, by less than one buffer, where it stopped within half
  a buffer before.

Beside it ran a scratch copy's tree stage and global route, and a second
build from an empty ``build/`` at 87ea3fe, whose top detailed route the
kernel killed for memory (see `Flavour swaps after global routing`_).

Both sign-off runs passed, and one own check failed::

    SIGNOFF PASS pce_lane: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS pce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    fail: 3 of 256 shapes of the trunk and H-tree lie off M6 and M7 away from a pin
    htree_layers: FAIL

So make ended in an error. In the clone there is no specification lock
beside the project, so ``lock`` was not applicable there; ``signoff run
--release`` with the lock is recorded under `Release bars`_. Every other
own check passed: flat timing and the port budgets in both modes at both
corners, the clock checks at both levels, cell shares, the floorplan, the
abstract placed twice, scan shift (4 and 20 chains), reset (823 cycles)
and latency.

The signoff figures lay within the record's 2% of ``runs/signoff.csv``, as
recorded on the third build, and the record check passed at both levels.
The record was not renewed from this build.

=================================  =======================  ========================
Figure                             Third build              This build
=================================  =======================  ========================
Lane setup, SS                     +1.8 ps                  +1.8 ps
Lane hold, SS / FF                 +29.2 / +6.6 ps          +29.2 / +6.6 ps
Lane IR drop, VDD                  0.452%                   0.452%
Top setup, SS                      +12.4 ps                 +4.0 ps
Top hold, SS / FF                  +31.1 / +8.4 ps          +25.6 / +4.9 ps
Top IR drop, VDD                   1.22%                    1.22%
Top clock pin slew, TT             47.0 ps                  46.8 ps
Top port skew, SS                  20.4 ps                  19.4 ps (limit 47.2)
Top power, TT                      301.8 mW                 301.8 mW
Top cells after routing            63,753                   63,825
Top SLVT share                     5.57%                    6.37%
Top hold buffers                   4.47%                    4.54%
Flat setup, SS / FF (own)          +12.4 / +199.5 ps        +4.0 / +194.2 ps
Flat hold, SS / FF (own)           +31.1 / +8.4 ps          +25.6 / +4.9 ps
Flat hold in shift, SS / FF (own)  +33.3 / +9.1 ps          +27.6 / +4.9 ps
Insertion, SS (own)                400.6 to 448.7 ps        404.3 to 455.9 ps
Insertion, FF (own)                242.9 to 272.8 ps        246.0 to 285.0 ps
Flop skew, SS / FF (own)           48.1 / 29.9 ps           51.6 / 39.0 ps
Tap spread, SS / FF (own)          2.8 / 1.8 ps             3.3 / 4.3 ps
Results, SS, func: spine / lane    +6.8 / +5.7 ps           +11.6 / +5.7 ps
=================================  =======================  ========================

Signoff's figures come from ``build/signoff/NAME/report.json`` of the
make; the own checks' from ``make own_checks`` in it, and the results'
port-budget shares from ``make port_budget_table`` on it.


Spine clock tree
----------------

The spine's tree came out as in the third build: 28 split buffers on 14
drivers, latest flop 477.6 ps at SS before trimming (476.5 before), 22
trim buffers. The latency match::

    cts: spine 435.2 to 480.1 ps, taps 230.7 ps (spread 0.5), lane middle -7.6 ps later than the spine's at SS
    cts: spine 435.2 to 480.1 ps, taps 246.9 ps (spread 0.5), lane middle 8.7 ps later than the spine's at SS

With the root stack moved, three buffers left the lanes 7.6 ps early. The
rule before, within half a buffer (8.1 ps), stopped there; on a scratch
tree stage it did, and the top's setup after global-route repair was
then -14.1 ps at ``idx_ready``. The new rule took a fourth buffer, as the
third build did. The global-route repair, which starts from the same
tree, stopped at -14.1 ps all the same (RSZ-0062, 125 endpoints still
failing), where it had reached +8.9 ps on the third build's tree: the two
trees differ by the root stack's 2.4 um and 1 to 2 ps at the flops, and
the repair's search went another way. After routing the ECO stage took
its swap branch, 115 cells, from -10.7 ps (22 endpoints) to +4.0 ps at SS.


H-tree layers
-------------

The two M5 jogs at the root are gone: the trunk now lands on M6 at the
root buffer, 3 um above the bar. One jog is left, at the east end of the
bar::

    clknet_clk_delay_3  wire  M6  116.892  130.000  151.184  130.000  ok
    clknet_clk_delay_3  wire  M7  151.184  122.384  151.184  130.000  ok
    clknet_clk_delay_3  wire  M6  148.956  122.384  151.164  122.384  ok
    clknet_clk_delay_3  wire  M5  148.956  122.192  148.956  122.384  OUTSIDE
    clknet_clk_delay_3  wire  M6   81.276  122.192  148.956  122.192  ok

The bar's driver, the fourth delay buffer, stands at the top of the root
stack, 7.7 um above the bar's row. Its three pins lie in three gcell
columns, and when the guide step gave the net one M7 column it took the
first load's, the east branch buffer's, on a tie of one pin each. So the
route ran from the driver along M6 at y = 130 um to the east branch, down
M7 there, and the bar changed tracks by an M5 jog 2.2 um from the east
branch buffer, outside the pin stack's 1.5 um: 3 of 256 shapes, where the
third build had 6 of 261. The uneven bar also put 3.2 ps between the two
pairs of lanes' taps at SS and 4.2 ps at FF (tap spread 3.3 / 4.3 ps, 2.8
/ 1.8 before).

The fourth cure, 017407a, takes the driver's column on a tie, so that the
drop lands on the bar's own row and the bar runs both ways from it. See
`Fourth cure, on a continued build`_.


Flavour swaps after global routing
----------------------------------

Since the repair's end moved by 23 ps with a 2.4 um change to the root
stack, 87ea3fe swaps the L cells of every setup path within the repair's
20 ps margin to SL after the repair, as the ECO stage does on the routed
wires. On the scratch copy of this tree: 589 cells in 10 rounds, and the
stage's report after hold repair and the incremental route read setup
-6.7 ps (total -8.1 ps) where it read -14.4 ps (total -75.4 ps) without
them. The build from an empty ``build/`` at 87ea3fe reproduced the same
figures at global route, and its top detailed route was killed by the
kernel for memory at 06:59, in its first optimization pass, while this
build's own checks and sign-off ran beside it (``oom-kill``, 29.1 GB
resident). The ECO stage's path swaps call the same procedure; on the
third build's routed database they gave its ECO record line for line (11
cells, -5.4 to +12.4 ps).


Fourth cure, on a continued build
---------------------------------

A copy of the build at 87ea3fe, with its lane and its top up to the tree
stage, was continued at 017407a from global routing with ``make -j 2
signoff NUM_CORES=8`` (stage stamps of the earlier stages equal, so only
the lane's global route, whose result came out equal, and the top from
global routing ran again). It is not a make from an empty ``build/``.
``make htree_layers`` on its final layout::

    htree_layers: 14 nets, 254 shapes, read from build/pce_top/14_final.odb
    htree_layers: PASS

The bar now runs on one M6 track, y = 122.192 um, from x = 81.276 to
151.164 um, fed by an M7 drop in the spine's column from the driver at
y = 130.064 um. After routing, with the flavour swaps at global route,
setup read +1.3 ps and FF hold +4.2 ps on the ECO stage's routed
parasitics, so the ECO stage changed nothing. The make ended without error
(2 h 37 min): SIGNOFF PASS at both levels (top setup +1.3 ps, hold
+4.2 ps at FF, 29 checks, no lock beside the copy) and every own check
passing, the H-tree layers included. Flat setup +0.9 / +187.9 ps and hold
+25.3 / +4.2 ps (SS / FF); insertion 403.4 to 451.8 ps at SS, flop skew
48.4 / 30.1 ps, tap spread 3.8 / 2.5 ps; SLVT share 7.11%, hold buffers
4.56%. Its setup margin is thinner than the release build's, and neither
``--release`` nor the crosstalk bound was run on it. A make from an empty
``build/`` at 017407a or later has not been run.


Release bars
------------

``signoff run --release`` on this build's databases, from a working copy
at 34da15d beside the project's lock, with ``build/`` linked to the
build, each level in a run of its own (lane 4 threads, top 8)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pce_lane: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's drc deck ran on 173 of the die's 864 windows, the lane's on 36
of 96.


Crosstalk bound
---------------

``make clock_crosstalk`` on this build, from a working copy at 34da15d
with ``build/`` linked to it::

    SS      tap spread                 3.4          5.0
    SS      worst setup               +4.0         -9.7
    SS      worst hold               +25.6         +5.6
    FF      tap spread                 4.4          4.8
    FF      worst hold                +4.9         +1.4
    fail: SS setup bound -9.7 ps, u_front.u_distributor.u_assembly.index_size32$_SDFFE_PN0P_/QN -> idx_ready$_SDFF_PP0_/D

The bound is worse than the third build's (-3.4 ps), on the ``idx_ready``
path that the repair left last. It stays open.


Not run or open
---------------

- ``make htree_layers`` fails on the one M5 jog above, so ``make signoff``
  ended in an error.
- The top's setup (+4.0 ps) and FF hold (+4.9 ps) are thinner than in the
  third build, and the crosstalk bound is -9.7 ps.
- The ECO stage's reroute branch, whose defects are listed in its own run
  record.


Stage times
-----------

At 8 threads: lane synthesis to views 28 min; top placement 16 min, tree
18, global route 28, detailed route 53 (30.3 GB), ECO 12, final 4,
views and abstract 22; the top's sign-off run 06:54 to 07:21 and the own
checks beside it to 07:23.
