Release 1.1 sign-off run
========================

Both levels were built from a fresh clone of 74ecab3 with an empty
``build/`` by one ``make -j 2 signoff NUM_CORES=8``, started at 09:43 UTC.
The clone was not moved during the run. Against the release 1.0 sign-off
run the flow took in four changes:

- The lane's port budgets add the spread of the top's clock to every output
  and to the inputs' hold, and the results are split 729 / 184 ps
  (3beb473).
- The top's tree stage splits a slow spine driver once, with its buffers
  on the way to their loads (df640c3).
- One global-route script serves both levels (3566032).
- The lane's views built from the committed constraints (74ecab3). The
  lane built in this run equals them byte for byte, so its ``rebuilt``
  check passed.

The lane's sign-off in the make gave SIGNOFF PASS (29 checks; ``lock`` is
not applicable in a clone), and the top's SIGNOFF FAIL on one check::

    SIGNOFF PASS pce_lane: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF FAIL pce_top (not signed off): 28 passed; failed: electrical; ...
        fail slew/func/FF: 43 pins over; worst _56358_/B1 0.4126 ns (at most 0.32), ...

In ``make own_checks`` the flat timing and the port budgets failed at SS in
``func``, and every other own check passed::

    fail: setup all paths -4.3 ps
    fail: results (out): setup,spine share -19.6 ps in u_lane2

The run is not signed off, so release 1.1 is not marked. From the working
copy, with ``build/`` linked to this run's build, the lane's
``signoff run --record`` and ``--release`` gave SIGNOFF PASS (29 and 30
checks, with ``lock``), and its figures were committed (1db17e1).


Results
-------

=================================  =======================  ========================
Figure                             Release 1.0 run          This run
=================================  =======================  ========================
Lane setup, SS                     +20.2 ps                 +17.6 ps
Lane hold, SS / FF                 +32.0 / +10.0 ps         +31.7 / +10.0 ps
Lane IR drop, VDD                  0.444%                   0.429%
Top setup, SS                      +4.3 ps                  +4.6 ps
Top hold, SS / FF                  +27.4 / +8.7 ps          +20.2 / +5.2 ps
Top IR drop, VDD                   1.22%                    1.22%
Top slew, FF                       none over 320 ps         43 pins, 412.6 ps worst
Top clock pin slew, TT             50.3 ps                  42.8 ps
Top port skew, SS                  37.7 ps                  27.0 ps (limit 47.2)
Top power, TT                      301.5 mW                 301.3 mW
Top cells after routing            63,556                   63,234
Flat setup, SS / FF (own)          +6.5 / +188.7 ps         -4.3 / +215.6 ps
Flat hold, SS / FF (own)           +24.5 / +8.7 ps          +20.7 / +5.5 ps
Flat hold in shift, SS / FF (own)  +25.2 / +12.3 ps         +31.9 / +9.3 ps
Insertion, SS (own)                466.7 to 538.8 ps        384.2 to 439.6 ps
Insertion, FF (own)                278.5 to 324.4 ps        233.7 to 270.7 ps
Flop skew, SS / FF (own)           72.0 / 45.9 ps           55.3 / 37.0 ps
Tap spread, SS / FF (own)          0.5 / 2.4 ps             2.7 / 1.8 ps
SLVT share, top                    5.42%                    5.54%
Hold buffers, top                  4.90%                    4.64%
=================================  =======================  ========================

Signoff's figures come from the make's own runs, the own checks from
``make own_checks`` in it. Scan shift, the reset and latency checks, the
floorplan check, the H-tree layers (13 nets, 254 shapes), the abstract
placed twice and the clock checks of both levels passed. The worst flat
setup path in ``func`` at SS is ``scan_in[17]`` to the SI pin of
``u_lane3/stage6_verdict[25]``. The lane's SDC makes that setup false in
``func``, because a scan flop takes SI only while ``scan_en`` is high, but
the top's SDC has no such exception. The next path, inside the
distributor, keeps +4.6 ps.


Port budgets at both levels
---------------------------

On the release 1.0 layout the lane's own sign-off read the results at
+20.2 ps against 740 ps, and the flat split read the lane's share at
-7.2 ps. Both readings were taken on ``res_index[90]`` of lane 2 at SS in
``func``. This is the lane alone (signoff's ``timing/func/SS/setup.rpt``)::

    0.2363 ^ res_index[90]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)   launch, late
    0.3853 ^ res_index[90] (out)                                  data 149.0 ps
    1.1755 ^ corner2[18]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)     reference, late
   -0.7400   output external delay                                slack +0.0202

This is the same path flat, with both levels' netlists and parasitics in
one sta session::

    537.9 ^ u_lane2/res_index[90]$_SDFF_PN0_/CLK    late (early 468.3, mid 503.1)
    679.8 v u_lane2/output755/Y (BUFx4, 25.8 fF)    data 141.9 ps
    mean clock arrival at the flops of u_lane2: 499.6 ps (midway)
    lane share 173 - (679.8 - 499.6) = -7.2 ps

=====================================  ===========  ===========
Part (ps)                              Lane alone   Flat
=====================================  ===========  ===========
launch against the reference           +3.8         +38.3
of which the register's mid            +3.4         +3.5
against the mean
of which the early-to-late spread      0            +34.8
register to port buffer                149.0        141.9
lane share of 173 ps                   +20.2        -7.2
=====================================  ===========  ===========

The readings part at the clock. The lane reads the reference pin of an
output on the launch's side (both late for setup, both early for hold), so
the clock's spread cancels out. The flat split counts from the mean, midway
between early and late, and the launching register is half its range late.
That is 34.8 ps at SS here, and 35.1 ps on average over the lanes' flops
(20.5 ps at FF). The data path parts by 7 ps the other way. Flat, the
falling edge at the port is the worst, and the output buffer drives
25.8 fF of the top's wire, against the 10 fF of the port load. The inputs
did not part, because the lane reads an input's reference and its capture
on opposite sides, so it charges its own tree's spread, which comes close
to the flat figure.

The lane's SDC now adds 35 ps at SS and 21 ps at FF to the output delays,
and lets inputs change 21 ps (35 ps at SS) before the mean. The results
split of 729 / 184 ps came from the release 1.0 figures: the lane side
needed 180 ps, the spine side 724 ps. A lane build with these constraints
read +17.6 ps of setup, on ``res_index[91]``, and +10.0 ps of hold in
signoff's timing. In this run the flat split gives:

==========================  ======  ======  ======  ======
Group (func, SS), ps        Spine   Lane    Flat    Lane
                            share   share   slack   alone
==========================  ======  ======  ======  ======
index to lane               336.5   42.9    399.6
vertex write broadcast      154.7   26.7    213.9
results                     -19.6   28.9    17.9    +17.6
scan outputs                28.3    121.8   155.2
==========================  ======  ======  ======  ======

The lane alone read the results at +17.6 ps (its worst setup, on
``res_index[91]``), and its flat share is +28.9 ps, on another lane and
pin. The two readings now lie 11 ps apart, against 27 ps before, and the
lane alone is the stricter one: the top's tree reaches the lanes' flops
88 ps sooner than in release 1.0 (a mean of 412 against 500 ps at SS), so
the flat spread is about 29 ps against the SDC's 35 ps. Every share is
positive except the spine's share of the results, which is 19.6 ps short.
The flat slack through the results fell from +31.5 to +17.9 ps. The spine
side of those paths ends at the enables of the result FIFOs' clock gates,
and the trim step of release 1.0, which held early branches back, had
clocked some of those gates later; the new tree holds back 13 cells
instead of 61. The spine's hold share of the index inputs, -0.3 ps at FF
in ``shift`` before, is +26.4 ps.


Spine clock tree
----------------

In the release 1.0 run, the spine tree's latest flop came 89 ps later than
in the clean sign-off run. The flops behind the vertex pipe's gated clock
(``head_clk``) lie in two groups, most of them below y = 20 um and the
rest above y = 100 um. The tree builder does not cluster that net's sinks,
and it ends the net's last two ``BUFx16f`` in the empty band between the
groups, 96 um from their flops (about 60 um in the clean run's placement).
The slew repair then split each driver's loads into two halves, with a
``BUFx8`` at each half's centre. That left the 96 um of wire on the driver,
so the next pass split the same driver again. The result was five
``BUFx8`` in series ahead of 14 flops, the latest of them at 563.2 ps
before trimming. The trim step held the rest of the tree back to those
flops with 61 ``BUFx2``, and the latency match put 8 delay buffers on the
H-tree.

A split buffer now stands on the line from the driver to its half, where
the driver's wire equals the buffer's reach to its farthest load. A driver
is split once, and a buffer that a split added is never split. The
builder's topology of ``head_clk`` is unchanged.

=====================================  ===============  ===============
Figure, SS unless named                Release 1.0 run  This run
=====================================  ===============  ===============
split buffers (most in series)         42 (5)           26 (1)
latest flop before trimming            563.2 ps         468.6 ps
trim buffers                           61               13
H-tree delay buffers                   8                3
spine at the tree stage                498.9 to 561.6   425.4 to 468.0
setup at the start of the tree's       -150.2 ps        -115.1 ps
repair
setup at the start of global-route     -167.1 ps        -76.9 ps
repair
setup after routing, after the ECO     -7.9, +4.3 ps    +3.4, +4.6 ps
insertion, routed (own)                466.7 to 538.8   384.2 to 439.6
flop skew, SS / FF (own)               72.0 / 45.9 ps   55.3 / 37.0 ps
tap spread, SS / FF (own)              0.5 / 2.4 ps     2.7 / 1.8 ps
=====================================  ===============  ===============

The tree stage now logs its latest flop before trimming
(``cts: latest flop ... at 468.6 ps at SS``, a distributor queue flop) and
its splits (``cts: 26 split buffers on 13 drivers``). Insertion is 160 ps
inside its limit and skew 45 ps inside. The tap spread rose from 0.5 to
2.7 ps at SS; it was 0.4 ps at the tree stage and has not been traced
further.


Crosstalk bound
---------------

``make clock_crosstalk`` (``scripts/clock_crosstalk.py``) scales every
coupling capacitance of the clock nets by 0 or 2 where the aggressor's
switching window overlaps the clock edge at the victim, and times the worst
path to every endpoint within 150 ps (setup) or 100 ps (hold) again. It was
seen to fail on a SPEF with a broken coupling line, on a missing SPEF and
on a SPEF with one net's section removed. On this layout:

======  ===========  ===========  ===========
Corner  Figure       Nominal, ps  Bound, ps
======  ===========  ===========  ===========
SS      tap spread   2.8          3.2
SS      setup        -4.3         -6.9
SS      hold         +20.7        +6.5
FF      tap spread   1.8          1.9
FF      hold         +5.5         +0.0
======  ===========  ===========  ===========

The setup bound is on a distributor path (``index_width[0]`` to
``fresh_reach[110]``), and the hold bound at FF on ``vtx_data[128]`` to
``waiting_pair[18]``. On the release 1.0 layout the same check read setup
-4.0 ps and hold +0.7 ps at FF. The bound assumes that each coupled
aggressor switches at the worst instant of its window, and it is not fixed:
neither spacing nor a shield was given to the spine tree's upper levels,
whose double spacing had kept the global route from converging before.


ECO stage
---------

The routed layout met setup and hold in both modes at both corners, but
37 pins at FF and 30 at SS exceeded the 320 ps slew limit. All of them are
loads of one net. ``net11560`` is driven by a placement buffer
(``place11561``, ``BUFx24`` SL) and has 84 loads, ``AO221`` inputs within
a box of 28 x 21 um at the south edge of the staging strip. The detailed router
connected them as a chain on the lower layers, with up to 5.0 kOhm from
the driver to a load, 40.9 fF of wire and 138.6 ps of wire delay at FF::

    84   90.0   13.1   17.9  598.4 v place11561/Y (BUFx24_ASAP7_75t_SL)
               415.3  138.6  737.0 v _58448_/B2 (AO221x1_ASAP7_75t_SL)

The global-route estimate showed no violation there, so the repair at
global routing left the net alone. Flavour swaps do not mend slew, so the
ECO stage took its repair-and-reroute branch, which ran here at the top
for the first time in a full build. In that branch ``repair_design`` found
no estimated parasitics (EST-0027) and worked on wire-load models, so it
did not split the net. The whole layout was then routed again::

    cells added 1, resized 41, rewired 1, removed 0
    reroute: 165 nets changed, 65048 nets unrouted, global route 1.5 s, detailed route 3504.6 s in 1 runs, 0 drc violations
    violations remain after the eco

================  =========================  =========================
Routed, func      Before the ECO             After the reroute
================  =========================  =========================
setup, SS         +3.4 ps                    +4.6 ps
hold, SS / FF     +15.6 / +0.5 ps            +21.2 / +5.4 ps
slew misses       30 (SS), 37 (FF)           30 (SS), 43 (FF)
================  =========================  =========================

The flavour swaps had also moved some of the net's loads to SL, whose input
capacitance is higher, which adds the six misses at FF. The reroute kept
the chain. The run record "Top ECO repair and reroute with forced hold
misses" gives the branch's earlier trial on the release 1.0 layout, and
the changes it needs.

A change to the branch was tried in a scratch copy of this run's routed
database, up to the reroute. While the routed parasitics are loaded, every
net with a pin over the slew limit has its loads halved by location until
each group holds at most 16 pins within 12 um, and each group gets a
``BUFx4f`` at its centre. ``net11560`` went onto 9 buffers, and on
placement estimates its loads then saw 35.0 ps at SS and 19.8 ps at FF,
with no pin over the limit, setup +4.0 ps and hold +5.7 ps at FF. Its
reroute was stopped by the kernel for memory after 27 minutes, beside this
run's sign-off, so the change has no routed figures and is not in the
flow.


Stage times
-----------

At 8 threads: lane synthesis to views 35 min; top placement 20 min, tree
28, global route 35, detailed route 64 (30.2 GB), ECO with the reroute 70
(31.9 GB), fill 0.5, final 3, abstract 17; the top's sign-off run 21 min
beside ``make own_checks``. Beside the make ran CI (13 min), scratch ECO
trials of the top at 4 threads (one a detailed route during the lane's
build, one stopped by the kernel for memory at 14:26) and the crosstalk
check.
