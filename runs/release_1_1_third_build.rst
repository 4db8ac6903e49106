Release 1.1, third sign-off build, from an empty build
======================================================

One ``make -j 2 signoff NUM_CORES=8`` ran in a fresh clone of 8c4fcdc with
an empty ``build/``, from 21:27 to 01:07 (3 h 40 min), with nothing else
in the clone. Against the second release 1.1 build the flow took in one
change: both H-tree branch buffers stand in one row, in its orientation,
and are fixed before legalization (8c4fcdc). Every other input was equal,
and the lane came out equal to the second build's, figure for figure.

Both sign-off runs passed, and one own check failed::

    SIGNOFF PASS pce_lane: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS pce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    fail: 6 of 261 shapes of the trunk and H-tree lie off M6 and M7 away from a pin
    htree_layers: FAIL

So make ended in an error. In the clone there is no specification lock
beside the project, so ``lock`` was not applicable there. ``signoff run
--release`` on the same databases, from the working copy with ``build/``
linked to this build, is recorded under `Release bars`_. Every other own
check passed: flat timing and the port budgets in both modes at both
corners, the clock checks at both levels, cell shares, the floorplan
(15,909 checks), the abstract placed twice, scan shift (4 and 20 chains),
reset (823 cycles) and latency.

The figures below are from this build. Its signoff figures lay within the
record's 2% of ``runs/signoff.csv`` as recorded on the second build, and
the record check passed at both levels in the make and with the release
bars. ``signoff run --record`` on the top then renewed the top's figures
from this build (SIGNOFF PASS, 29 checks); the lane's figures were equal.

=================================  =======================  ========================
Figure                             Second build             This build
=================================  =======================  ========================
Lane setup, SS                     +1.8 ps                  +1.8 ps
Lane hold, SS / FF                 +29.2 / +6.6 ps          +29.2 / +6.6 ps
Lane IR drop, VDD / VSS            0.452 / 0.390%           0.452 / 0.390%
Top setup, SS                      +13.9 ps                 +12.4 ps
Top hold, SS / FF                  +30.5 / +8.7 ps          +31.1 / +8.4 ps
Top IR drop, VDD / VSS             1.22 / 1.10%             1.22 / 1.10%
Top slew, SS                       none over 320 ps         none over 320 ps (279.6)
Top clock pin slew, TT             47.4 ps                  47.0 ps
Top port skew, SS                  20.8 ps                  20.4 ps (limit 47.2)
Top power, TT                      301.8 mW                 301.8 mW
Top cells after routing            63,756                   63,753
Top SLVT share                     5.66%                    5.57%
Top hold buffers                   4.48%                    4.47%
Flat setup, SS / FF (own)          +13.9 / +196.7 ps        +12.4 / +199.5 ps
Flat hold, SS / FF (own)           +30.5 / +9.5 ps          +31.1 / +8.4 ps
Flat hold in shift, SS / FF (own)  +32.7 / +9.5 ps          +33.3 / +9.1 ps
Insertion, SS (own)                400.3 to 448.2 ps        400.6 to 448.7 ps
Insertion, FF (own)                242.9 to 273.7 ps        242.9 to 272.8 ps
Flop skew, SS / FF (own)           47.9 / 30.8 ps           48.1 / 29.9 ps
Tap spread, SS / FF (own)          4.4 / 2.7 ps             2.8 / 1.8 ps
=================================  =======================  ========================

Signoff's figures come from ``build/signoff/NAME/report.json`` of the
make; the own checks' from ``make own_checks`` in it.


Spine clock tree
----------------

The tree stage gave the same figures as in the second build: 28 split
buffers on 14 drivers, latest flop 476.5 ps at SS before trimming, 22 trim
buffers, four H-tree delay buffers, setup -162.1 ps at the start of the
tree's repair and -112.0 ps at the start of global-route repair. After
routing the ECO stage took its swap branch, 11 cells, from -5.4 to
+12.4 ps at SS (second build: -5.5 to +13.9 ps).


H-tree layers
-------------

In the second build the two branch buffers had been created at the root's
height, between two rows. The legalizer put the west one at y = 122.310 um
(MX) and the east one at 122.040 um (R0), so their input pins lay 0.27 um
apart. No M6 track reached both over their pins, and the router joined the
bar's three M6 tracks with three M5 jogs. Now both stand at y = 122.040 um,
R0, and their pins share M6 tracks. The bar runs on one track, y =
122.192 um, from the west branch buffer to the east one, except for two M5
jogs near the root::

    clknet_clk_delay_3  wire  M6  81.276   122.192  115.692  122.192  ok
    clknet_clk_delay_3  wire  M5  115.692  122.192  115.692  122.320  OUTSIDE
    clknet_clk_delay_3  wire  M6  115.692  122.320  116.844  122.320  ok
    clknet_clk_delay_3  wire  M5  116.844  122.192  116.844  122.320  OUTSIDE
    clknet_clk_delay_3  wire  M6  116.844  122.192  151.068  122.192  ok

Between them the bar steps up one track for 1.15 um, where the delay
buffer's M7 run comes down at x = 116.560 um. On the track below, the trunk
lands on M6 at the root buffer's input, y = 122.128 um from x = 115.836 to
116.176 um, with its M5 stack at 115.836 um. The root buffer stands in the
next row up (122.310 um), and the M6 supply strap pair runs from 121.329 to
122.001 um, so the trunk's landing, the bar and the strap share about
0.5 um of height at the root. That is where the router left M6 for the
bar. The count fell from 9 to 6 shapes, and ``make htree_layers`` still
fails.

A further cure was tried on a scratch copy of the placement, not in the
flow: the bar in the row nearest the middle of the next gap between M6
strap pairs below the root (y = 118.800 um), away from every other tree
buffer. Its global-route guides passed the check. Its detailed route
(8 threads) was stopped in its second optimization pass, so whether the
bar routes without jogs there is not known. But the branches grew
3.3 um to the north lanes and shrank as much to the south, the latency
match then stopped at three delay buffers instead of four (lane middle
-7.1 ps from the spine's instead of +7.9 ps), and the top's setup after
global-route repair fell from +8.9 to -13.0 ps (``idx_ready``). A cure that
moves the lanes' balance by a whole delay buffer needs the port budgets
and the repairs read again, so it is not in the flow. The item stays open.


Release bars
------------

``signoff run --release`` on this build's databases, from the working copy
at f6e8b33 (which differs from 8c4fcdc only in the implementation plan)
with ``build/`` linked to the build, each level in a run of its own::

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

``make clock_crosstalk`` on this build, from the working copy with
``build/`` linked to it::

    SS      tap spread                 2.8          3.6
    SS      worst setup              +12.4         -3.4
    SS      worst hold               +31.1        +15.7
    FF      tap spread                 1.8          2.0
    FF      worst hold                +8.4         +0.2
    fail: SS setup bound -3.4 ps, u_front.u_distributor.u_assembly.index_size32$_SDFFE_PN0P_/QN -> u_front.u_distributor.g_queue[1].u_queue.g_slot[0].data[6]$_DFF_P_/D

The setup bound (-6.3 ps in the second build) stays on the same
distributor path, and the hold bound at FF is +0.2 ps (+2.3 ps before).
The spine tree's upper levels have no shield, and their double spacing is
all the flow gives them; the bound stays open.


Not run or open
---------------

- ``make htree_layers`` fails on the two M5 jogs above, so ``make signoff``
  ends in an error and release 1.1 is not marked.
- The latency match stops on a threshold of half a delay buffer (8.1 ps),
  and the tree's geometry crosses it: with three buffers the lanes' middle
  was 8.3 ps early in this build, so a fourth was added, and 7.1 ps early
  in the scratch trial, which stopped there.
- The ECO stage's reroute branch, whose defects are listed in its own run
  record.


Stage times
-----------

At 8 threads: lane synthesis to views 26 min; top placement 15 min, tree
16, global route 31, detailed route 64 (28.6 GB), ECO 8, final 5, abstract
20, the top's sign-off run 25. Beside it ran the scratch trials' tree
stages (8 threads) and global routes (4 threads), and CI on a clone of
f6e8b33 (10.8 min). Afterwards, from the working copy: ``--release`` on
the lane (4 threads) and the top (8), ``make clock_crosstalk`` (6 min) and
the top's ``--record`` (4 threads, 55 min beside the others).
