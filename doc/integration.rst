Pignut-PCE integration notes
============================

Pignut-PCE is delivered as one hard macro, ``pce_top``, a die of 233.226 x
356.13 um in ASAP7 that holds the spine, the staging strip and four
placements of the hardened lane ``pce_lane``. The GPU carries two engines,
one for each geometry front end, so the macro is placed twice. Each copy has
its own ports, clock pin, reset and bump points, and the two share nothing
inside the engine. What is seen at the ports, the reset behaviour and the
order of transfers are given in the Pignut-PCE interface specification,
sections "Ports of pce_top", "Reset" and "Where requests meet", and are not
repeated here.

The design is not signed off. The open items are listed under `Known
limits`_.


Placement
---------

The engine uses every routing layer from M1 to M7 for its own signals and
clock, and M8 and M9 for its supply, over the whole die. The GPU therefore
routes nothing over a placed copy. Signal pins lie on the south and north
edges of the die, above the spine, on M5 and M7.

=========================  =====  ===========================================
Pins                       Edge   Position, from the die's west edge
=========================  =====  ===========================================
``idx_*``                  south  81 to 115 um
``clk``                    south  116.6 um
``vtx_*``                  south  118 to 144 um
``rst_n``, ``scan_*``      south  144 to 152 um
``axi_*``                  north  81 to 149 um, above the staging strip's
                                  central column
``done_*``                 north  149 to 152 um
=========================  =====  ===========================================

The abstract declares no symmetry, so each copy is placed as written (R0,
north). The index and vertex sources should sit south of the engine and the
L2 fabric port north of it, since the port budgets below assume a short
channel on the vertex side and a long one on the index side.


Clock and reset
---------------

``clk`` is the only clock. It runs at 1.06 GHz (943 ps) in mode ``func`` and
at 100 MHz (10 ns) in mode ``shift``. It enters at the south pin and climbs a
trunk to the root at the centre of the spine, so the engine's insertion delay
is part of its timing views. The GPU's clock tree should reach the two
copies' ``clk`` pins with the skew that its own budget allows, and the port
budgets below count from the mean clock arrival at the engine's registers.

``rst_n`` is active low and synchronous to ``clk``. The GPU must hold it low
for at least 8 cycles and assert it together with the reset of the AXI
fabric port and of the index and vertex sources of the same copy, as the
interface specification requires in section "Reset". The two copies may be
reset apart. Inside, ``rst_n`` is registered once for the spine and once
more for the lanes.


Timing constraints
------------------

``constraints/pce_top.sdc`` is the engine's SDC for both modes, chosen by the
variable ``SIGNOFF_MODE`` (``func`` or ``shift``). It is in ps and fF. In both
modes it sets setup uncertainty 30 ps and hold uncertainty 8 ps, 5% derates
early and late on cells and nets, 10% on the staging RAMs, whose model is
typical only, and a clock-path slew limit of 60 ps. ``scan_en`` is held by
case analysis, at 0 in ``func`` and at 1 in ``shift``.

Every port is registered at the boundary. The SDC assumes the following of
the GPU side at each port, counted from the mean clock arrival at the
engine's registers (``at_mean_arrival``), with minimum input and output
delays of 0, a ``BUFx4_ASAP7_75t_L`` driving each input and 10 fF on each
output.

=========================  ======================  =====================
Ports                      ``func``, in and out    ``shift``, in and out
=========================  ======================  =====================
``idx_*``                  510 ps                  4,000 ps
``vtx_*``                  380 ps                  4,000 ps
``axi_*``                  470 ps                  4,000 ps
all other ports            377 ps (40%)            4,000 ps (40%)
=========================  ======================  =====================

The other ports are ``rst_n``, ``scan_*`` and ``done_*``. Every pin, the
lanes' inputs included, is held to a slew of 320 ps, the cells' own limit,
since the lanes' Liberty views give their inputs none.

The index stream has the longest budget because the front end sits across
the die, and the vertex port the shortest because the viewport stage is
adjacent. The hand-off SDC, ``build/pce_top/pce_top.sdc``, is written by
``write_sdc`` in ``flow/views.tcl`` after the clock tree, for mode ``func``
only, with the reference pins resolved. Mode ``shift`` is given only by
``constraints/pce_top.sdc`` with ``SIGNOFF_MODE=shift``, which sources the
``signoff`` command's SDC helpers, so no view of mode ``shift`` is handed off
yet (see `Known limits`_).


Power
-----

The supplies are ``VDD`` and ``VSS``, both on at all times. Each is a pin of
the abstract on two layers:

=====  ==========  ======  =======  ====================================
Layer  Direction   Width   Pitch    Straps
=====  ==========  ======  =======  ====================================
M9     vertical    1.6 um  21.6 um  11 a net, over the die's height
M8     horizontal  1.6 um  21.6 um  16 of VDD and 17 of VSS, over its
                                    width
=====  ==========  ======  =======  ====================================

The engine is fed from a bump array on M9. Its columns stand over the 11
pairs of M9 straps, 21.6 um apart, and its rows are 17.28 um apart. The
rails alternate along each column and from column to column, so each rail
has 110 bumps, one in every 21.6 x 34.56 um, and no two bumps are closer
than 17.28 um. A bump is taken as a 12 um pad joined to the M9 strap of its
own rail under it. Its feed points, every 0.8 um along that strap over the
pad, are listed in ``signoff/pce_top.bumps.toml``, written by
``scripts/bumps.tcl`` from the power grid, and each point appears in the
abstract as a ``CLASS BUMP`` port of ``VDD`` or ``VSS``, a square of the
strap's width. The GPU's bumps must land on these pads in both copies,
since the engine's static IR figure was computed with its supply applied
there and nowhere else.

The specification allows a static IR drop of 3% on each rail in all. It is
shared between the levels because their drops add: 0.5% inside the lane and
2.5% in the top, over and above the drop outside the engine's bump points.

==============  =====  =========================  =========================
Level           Share  Measured drop              Run
==============  =====  =========================  =========================
``pce_lane``    0.5%   0.409% VDD, 0.390% VSS     lane closure, 4a456a6
``pce_top``     2.5%   1.22% VDD, 1.65% VSS       top second closure, ea4a60e
==============  =====  =========================  =========================

In all the engine drops 1.63% on VDD and 2.04% on VSS, within the 3%. These
figures are estimates, because the top's rests on the lane's abstract and
both rest on the typical-only models of the register files and staging
RAMs.

Power on the testbench's sustained workload, at TT, is given in the
implementation plan, section "Power by level".


Views
-----

``make DESIGN=pce_top final views`` writes the engine's hand-off views into
``build/pce_top/``. Each timing view is written in a session that holds its
corner alone, from the SDC without the input driver and without derates,
which the GPU applies to the whole model. Each LEF and Liberty view begins
with a comment line naming its generator.

==========================  ===============================================
File                        Contents
==========================  ===============================================
``pce_top_final.gds``       layout, with the lanes' GDS merged in
``pce_top.lef``             abstract: pins, obstructions on M1 to M9, supply
                            pins on M8 and M9 with the bump ports
``pce_top_slow.lib``        timing model at SS (0.63 V, 100 C)
``pce_top_typical.lib``     timing model at TT
``pce_top_fast.lib``        timing model at FF
``14_final.v``              final netlist, lanes as instances of
                            ``pce_lane``
``pce_top.spef``            parasitics of the top, one set for every corner
``pce_top.sdc``             constraints of mode ``func`` only
==========================  ===============================================

A flat netlist needs the lane's views too, which ``make DESIGN=pce_lane
final views`` writes into ``build/pce_lane/`` under the same names. Copies of
the lane's LEF and Liberty are committed in ``views/pce_lane/`` (``make
lane_views``), so that CI can check the top's constraints without routing
the lane. The lane's whole sign-off run holds them equal to the views built
from its routed database.

The Liberty views carry no supply pins, and the timing models leave out the
paths inside the engine, so the GPU's own timing of a copy covers only its
ports. Flat timing across the engine is done in this project
(``make flat_timing``).


Scan
----

The engine has 20 scan chains, stitched by location in the layout. Chains 0
to 3 are in the spine and chains 4 to 19 in the lanes, four a lane (lane
``k`` holds chains 4 + 4k to 7 + 4k). ``scan_en`` high selects shift, which
runs at up to 100 MHz. Every link inverts, since the kit's scan flop has only
a QN output, so a chain of odd length returns the complement of what was
shifted in.

==================  ==========  =====================
Chains              Flops each  Where
==================  ==========  =====================
0                   2,995       spine
1 to 3              2,994       spine
4 + 4k, 5 + 4k      1,118       lane ``k``
6 + 4k, 7 + 4k      1,117       lane ``k``
==================  ==========  =====================

The lengths are those of the routed layout of commit d752516, read by
``tests/scan/run.sh``, which flushed every chain of the final netlist of both
levels and passed. Clock gates take ``scan_en`` on their test enable, so
every flop shifts.


Port budgets of the lane
------------------------

Every lane input is registered at the lane's edge, and every output leaves a
register there. In mode ``func`` the lane's SDC gives the spine 60% of the
period (566 ps) in each direction, and the lane keeps the 347 ps left after
setup uncertainty. The results are the exception: an empty result FIFO at
the spine passes them straight into the prefix sum, so the spine takes
700 ps of them and the lane 213 ps. In mode ``shift`` the spine
takes 40% of the period. Minimum delays are 0 on both sides.

=================================================  =====  ======  ======  ======  ======
Group                                              Dir    Spine   Lane    Spine   Lane
                                                          func    func    shift   shift
=================================================  =====  ======  ======  ======  ======
index to lane (``tri_*`` except ``tri_credit``)    in     566     347     4,000   5,970
vertex write broadcast (``vw_*``)                  in     566     347     4,000   5,970
results (``res_*``)                                out    700     213     4,000   5,970
queue credits (``tri_credit``)                     out    566     347     4,000   5,970
result credits (``res_credit``)                    in     566     347     4,000   5,970
scan (``scan_en``, ``scan_in``)                    in     566     347     4,000   5,970
scan (``scan_out``)                                out    566     347     4,000   5,970
reset (``rst_n``)                                  in     566     347     4,000   5,970
=================================================  =====  ======  ======  ======  ======

Budgets are in ps. ``make port_budgets`` (``scripts/port_budgets.tcl``)
times both levels' routed netlists and parasitics flat, one sta session a
mode and corner. For each group of each lane it takes the worst path to every
endpoint through the group's pins and splits it at the lane's port buffer.
The spine's share of an input runs from the lane's mean clock arrival to the
data at that buffer, and so does the lane's share of an output. The other
side keeps the rest of the flat slack, and the lane's side carries the clock
uncertainty. The table gives the worst share of each side, which may come
from different paths, in ``build/pce_top/reports/port_budgets.rst``. The
lanes' ``scan_in`` and ``scan_out`` pass to the top's ports through wire and
buffers alone, so their spine side also holds the top port's own budget
(377 ps in ``func``, 4,000 ps in ``shift``).

The worst shares in the top's second closure run (commit ea4a60e), in ps,
negative where a side overruns its budget:

======================  ======  ======  ======  =====  ======  ======  ========  ========  ========  ========  ========  ========
group                   dir     mode    corner  pins   budget  budget  setup     setup     setup     hold      hold      hold
                                                       spine   lane    spine     lane      flat      spine     lane      flat
======================  ======  ======  ======  =====  ======  ======  ========  ========  ========  ========  ========  ========
index to lane           in      func    slow      408     566     347     306.1     112.1     461.8      41.1      82.9     126.9
vertex write broadcast  in      func    slow      472     566     347     145.1      73.5     253.2      73.7     103.8     186.4
results                 out     func    slow      400     700     213     -43.3      47.9      29.2     -21.2      49.2      37.8
credits to spine        out     func    slow        4     566     347     481.4     181.6     663.0     -17.7      76.4      60.3
credits to lane         in      func    slow        4     566     347     263.6     119.2     382.8      87.9     100.9     188.8
scan                    in      func    slow       20     566     347     -51.6      42.2      22.9      19.7      79.6     106.2
scan                    out     func    slow       16     566     347      -7.5     149.7     157.2      71.3      72.5     148.5
reset                   in      func    slow        4     566     347     308.0     139.8     448.9     106.9     107.4     214.3
index to lane           in      func    fast      408     566     347     421.0     226.3     675.0      18.2      33.2      55.2
vertex write broadcast  in      func    fast      472     566     347     303.9     203.6     532.3      39.2      44.8      90.5
results                 out     func    fast      400     700     213     260.6     127.4     398.2     -10.3      21.3      15.7
credits to spine        out     func    fast        4     566     347     504.6     258.0     763.1     -12.9      36.2      23.7
credits to lane         in      func    fast        4     566     347     403.7     232.0     635.7      47.6      38.8      86.4
scan                    in      func    fast       20     566     347      36.0     181.4     227.6      12.8      40.3      58.4
scan                    out     func    fast       16     566     347      54.9     240.6     304.4      41.0      33.1      76.3
reset                   in      func    fast        4     566     347     418.7     228.6     648.0      54.7      52.4     107.1
index to lane           in      shift   slow      408    4000    5970    3737.0    5738.1    9518.8      44.2      79.8     126.9
vertex write broadcast  in      shift   slow      472    4000    5970    3576.1    5699.6    9310.2      76.7     100.8     186.4
results                 out     shift   slow      400    4000    5970    3259.7    5823.5    9086.2      39.1      55.7     101.4
credits to spine        out     shift   slow        4    4000    5970    3918.5    5801.5    9720.0     -20.8      79.4      60.3
credits to lane         in      shift   slow        4    4000    5970    3694.5    5745.3    9439.8      91.0      97.8     188.8
scan                    in      shift   slow       20    4000    5970    -236.5    5668.2    5464.1      19.1      83.1     113.0
scan                    out     shift   slow       16    4000    5970    -200.4    5769.7    5584.3      71.9      75.5     152.1
reset                   in      shift   slow        4    4000    5970    3739.0    5765.9    9505.9     110.0     104.3     214.3
index to lane           in      shift   fast      408    4000    5970    3855.2    5849.1    9732.0      18.0      33.3      55.2
vertex write broadcast  in      shift   fast      472    4000    5970    3738.1    5826.4    9589.3      39.0      45.0      90.5
results                 out     shift   fast      400    4000    5970    3560.4    5894.0    9455.2      20.4      23.3      45.7
credits to spine        out     shift   fast        4    4000    5970    3938.5    5881.2    9820.1     -12.8      36.0      23.7
credits to lane         in      shift   fast        4    4000    5970    3837.8    5854.9    9692.7      47.4      39.0      86.4
scan                    in      shift   fast       20    4000    5970    -151.5    5804.2    5663.0      11.8      41.9      63.4
scan                    out     shift   fast       16    4000    5970    -135.3    5863.8    5737.4      42.0      32.9      77.1
reset                   in      shift   fast        4    4000    5970    3852.8    5851.4    9705.0      54.6      52.5     107.1
======================  ======  ======  ======  =====  ======  ======  ========  ========  ========  ========  ========  ========

Every flat slack through the lane pins is positive. The spine side
overruns on the results at SS (-43.3 ps, through the result FIFOs' entry
gates), and on the scan inputs, whose spine side holds the top port's
budget too. The spine's hold shares of the results and credits are
negative at both corners, which the lane's side more than covers.


Clock tree of the top
---------------------

The top's tree is built by ``flow/pce_top/cts.tcl``, which finds its objects
by query on every run, so the tree follows the floorplan. It takes the four
lane instances off the clock net by their master, and the staging RAMs by
being blocks. It reads the positions of the lanes' ``clk`` pins and the
die's outline, and places its buffers from them.

==========  ===========================================================
Part        Built from
==========  ===========================================================
trunk       ``BUFx12f`` buffers every 50 um up the spine's centre line,
            from the ``clk`` pin to the root
root        midway between the lowest and highest lane ``clk`` pins, on
            the die's centre line
spine       a root buffer feeding the tree builder's tree of the spine's
            flops (``BUFx4``, ``BUFx8``, ``BUFx12``, one every 30 um,
            clusters of at most 12 sinks in 30 um), drivers over 45 ps
            upsized or split, and a ``BUFx2`` in front of the highest
            tree cell whose whole subtree is early
H-tree      a root buffer feeding a bar east and west to a branch buffer
            at each pair's pin edge, and a tap buffer beside each lane's
            ``clk`` pin, outside the lane's halo
latency     ``BUFx12f`` delay buffers at the root on the spine branch or
            the H-tree, until the middles of the arrival ranges of the
            spine's flops and the lanes' flops at SS are within half a
            buffer
==========  ===========================================================

The plan routes the trunk and H-tree on M7 and the reserved M6 tracks. The
trunk and branch buffers stand clear of the M7 supply straps, and in global
routing only the trunk and H-tree nets are held to M6 and M7. In the layout
of commit ea4a60e the trunk runs on M7, but the west branch still runs on
M5 between the bar and the taps (see `Known limits`_). The measured
arrivals at each tap and the insertion at the flops, from ``make
clock_check clock_table`` on the final layout, are:

=========  ======  ======  ======  ======  ======  ======
branch     corner     tap   flops     min    mean     max
=========  ======  ======  ======  ======  ======  ======
u_lane0    slow     211.6    4470   405.6   418.5   432.4
u_lane1    slow     210.8    4470   404.7   417.7   431.6
u_lane2    slow     215.9    4470   410.0   423.0   436.8
u_lane3    slow     215.1    4470   409.2   422.2   436.1
spine      slow         -   12003   414.9   439.4   469.3
u_lane0    fast     131.7    4470   245.1   255.6   265.3
u_lane1    fast     131.0    4470   244.3   254.8   264.6
u_lane2    fast     136.1    4470   249.5   260.0   269.8
u_lane3    fast     135.5    4470   248.9   259.4   269.1
spine      fast         -   12003   250.1   266.2   286.4
=========  ======  ======  ======  ======  ======  ======

Tap spread at SS and FF: 5.1 and 5.1 ps (limit 15). Flop skew across both
levels: 64.6 and 42.1 ps (limit 100). Largest insertion: 469.3 ps at SS
(limit 600). The figures are from the top's second closure run (commit
ea4a60e).


Known limits
------------

- The engine is not signed off. In the layout of commit ea4a60e setup is
  missed by 6.0 ps at SS in mode ``func`` at one endpoint, the enable of
  the index input register's clock gate, fed from ``idx_valid``.
- The west branch of the H-tree is routed on M5 between the bar and the
  taps, not on M7.
- The Liberty views have no supply pins, and the LEF declares no symmetry.
- The staging RAMs and the lanes' register files have typical views only,
  so every figure that rests on them is an estimate, timed with a 10%
  derate.
- The current abstract, with the bump ports, has not been read back into
  OpenROAD or placed twice, and no GPU-level routing, timing or DRC has
  been run with it.
- In the last whole sign-off run of the top, recorded in "Top second
  closure run" (commit ea4a60e), the drc deck ran on 173 of the die's 864
  windows. The antenna check is not applicable at the top.
- Only mode ``func`` is handed off as an SDC. Mode ``shift`` exists only as
  ``constraints/pce_top.sdc`` with ``SIGNOFF_MODE=shift``, which needs the
  ``signoff`` command's SDC helpers.
