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

These notes describe the layout of the fifth build, one make from an empty
build at daf1217, moved to bb42986 while it ran (the two commits give the
same netlists), on which signoff gives SIGNOFF PASS at both levels, with
the release bars, and every own check of the project passes. The limits
are listed under `Known limits`_.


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
adjacent. The hand-off SDCs, ``build/pce_top/pce_top.sdc`` for mode
``func`` and ``build/pce_top/pce_top_shift.sdc`` for mode ``shift``, are
written by ``write_sdc`` in ``flow/views.tcl`` after the clock tree, each in
a session of its own, with the reference pins resolved. They need neither
``constraints/pce_top.sdc`` nor the helpers of the ``signoff`` command that
it sources.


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
``pce_lane``    0.5%   0.444% VDD, 0.390% VSS     release sign-off, 1bd93fb
``pce_top``     2.5%   1.22% VDD, 1.10% VSS       release sign-off, 1bd93fb
==============  =====  =========================  =========================

In all the engine drops 1.67% on VDD and 1.49% on VSS, within the 3%. These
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
``pce_top.sdc``             constraints of mode ``func``
``pce_top_shift.sdc``       constraints of mode ``shift``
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
0 to 2              3,001       spine
3                   3,000       spine
4 + 4k, 5 + 4k      1,118       lane ``k``
6 + 4k, 7 + 4k      1,117       lane ``k``
==================  ==========  =====================

The lengths are those of the routed layout of the fifth build, read by
``tests/scan/run.sh``, which flushed every chain of the final netlist of both
levels and passed. Clock gates take ``scan_en`` on their test enable, so
every flop shifts.


Port budgets of the lane
------------------------

Every lane input is registered at the lane's edge, and every output leaves a
register there. In mode ``func`` the lane's SDC gives the spine 60% of the
period (566 ps) in each direction, and the lane keeps the 347 ps left after
setup uncertainty. Three groups differ:

- The results pass an empty result FIFO at the spine straight into the
  prefix sum, and the FIFO entries' clock gates take their enables about
  130 ps before the flops' clock. The spine takes 753 ps of them and the
  lane 160 ps, which covers its edge register, output buffer and clock
  spread.
- The lanes' ``scan_in`` and ``scan_out`` pass to the top's ports through
  wire and buffers alone, so their spine side also holds the top port's own
  budget (377 ps in ``func``, 4,000 ps in ``shift``). ``scan_out`` takes
  600 ps in ``func``, and both take 4,400 ps in ``shift``.
- The setup of ``scan_in`` is not timed in the lane in mode ``func``. It
  reaches only the scan input (SI) of scan flops, which capture their data
  input while ``scan_en`` is low, and the lane's SDC stops the session if
  any other endpoint appears in its fanout. The top's SDC makes the same
  exception with the same check, which there ends on the spine's scan
  flops and the lanes' ``scan_in`` pins. Its hold is timed in both modes.

In mode ``shift`` the spine takes 40% of the period on every other port.
Every output holds its value 16 ps beyond the hold uncertainty after the
mean clock arrival, since the spine's clock gates and flops are clocked up
to about 13 ps after the lanes' mean.

Budgets count from the mean clock arrival at the lane's flops, midway
between early and late. In flat timing the derates put a lane's flops
about 30 ps late or early of that mean at SS (29.5 ps in the release 1.1
sign-off run) and 17 ps at FF, where the SDC keeps 21 ps for hold. The
spine's registers move likewise. The lane alone reads an output's reference pin on the
same side as the launch, so it would see none of that spread, and the
lane's SDC adds it to the output delays and to the inputs' hold, which may
change that much before the mean. With these terms the lane's own
sign-off and the flat split below read the same side of a path within a
few ps.

=================================================  =====  ======  ======  ======  ======
Group                                              Dir    Spine   Lane    Spine   Lane
                                                          func    func    shift   shift
=================================================  =====  ======  ======  ======  ======
index to lane (``tri_*`` except ``tri_credit``)    in     566     347     4,000   5,970
vertex write broadcast (``vw_*``)                  in     566     347     4,000   5,970
results (``res_*``)                                out    753     160     4,000   5,970
queue credits (``tri_credit``)                     out    566     347     4,000   5,970
result credits (``res_credit``)                    in     566     347     4,000   5,970
scan enable (``scan_en``)                          in     566     347     4,000   5,970
scan inputs (``scan_in``)                          in     none    none    4,400   5,570
scan outputs (``scan_out``)                        out    600     313     4,400   5,570
reset (``rst_n``)                                  in     566     347     4,000   5,970
=================================================  =====  ======  ======  ======  ======

Budgets are in ps. ``scan_en`` is held by case analysis in both modes, so it
has no timed path. ``make port_budgets`` (``scripts/port_budgets.tcl``)
times both levels' routed netlists and parasitics flat, one sta session a
mode and corner. For each group of each lane it takes the worst path to every
endpoint through the group's pins and splits it at the lane's port buffer.
The spine's share of an input runs from the lane's mean clock arrival to the
data at that buffer, and so does the lane's share of an output. The other
side keeps the rest of the flat slack, and the lane's side carries the clock
uncertainty and, for outputs, the 16 ps of hold. An input's hold share of
the spine counts from the spread before the mean at which the lane lets it
change. The table gives the worst
share of each side, which may come from different paths, and ``false``
where the lane does not time the group's setup. ``make port_budgets``
writes it and fails where a share is negative.

The worst shares in the fifth build, in ps, negative where a
side overruns its budget:

.. include:: tables/port_budgets.rst

Every share is positive at both corners in both modes. The results keep
+44.2 ps on the spine's side and +6.0 ps on the lane's at SS in mode
``func``, with a flat slack of +61.7 ps, and the scan outputs +17.4 ps on
the spine's side. The lane's own sign-off reads the results' side 4.2 ps
stricter than the flat split.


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
root        the root buffer, with the spine's and the H-tree's buffers
            and the delay buffers above it, stacked on the die's centre
            line from 1.5 um above the middle of the lowest and highest
            lane ``clk`` pins, clear of the bar's row
spine       a root buffer feeding the tree builder's tree of the spine's
            flops (``BUFx4``, ``BUFx8``, ``BUFx12``, one every 30 um,
            clusters of at most 12 sinks in 30 um), drivers over 45 ps
            upsized, or split once into two halves whose buffers stand
            where the driver's wire equals their own reach, and a
            ``BUFx2`` in front of the highest tree cell whose whole
            subtree is early
H-tree      a root buffer feeding a bar east and west to a branch buffer
            at each pair's pin edge, both fixed in the row nearest the
            root, and a tap buffer beside each lane's ``clk`` pin,
            outside the lane's halo
latency     ``BUFx12f`` delay buffers at the root on the spine branch or
            the H-tree, until the middle of the arrival range of the
            lanes' flops at SS is at or after the spine's flops', by less
            than one buffer
==========  ===========================================================

The plan routes the trunk and H-tree on M7 and the reserved M6 tracks. The
trunk and branch buffers stand clear of the M7 supply straps, and in global
routing only the trunk and H-tree nets are held to M6 and M7. After the
repairs' incremental routes, a held net whose guides leave M6 and M7 away
from its pins, or that changes M7 columns between its pins' rows, is given
a pin stack, an M6 hop and one M7 column, the driver's column on a tie. In
the fifth build every shape of the 14 tree nets lies on M6 or M7 except
the via stacks at their pins (``scripts/htree_layers.tcl``, 254 shapes),
and the bar, ``clknet_clk_delay_3``, runs on one M6 track, fed by an M7
drop in the spine's column from its driver above. From global routing on,
the held nets keep double spacing on M6 and M7, since a result net on the
next M7 track of one branch clocked two lanes 11 ps late in the clean
sign-off run (see the run record "Clock coupling and tap spread"). The tap
column gives the mean arrival at the loads of a lane's
``clk`` pin, and for the spine the arrival at the output of its branch
buffer ``clk_spine``. The measured
arrivals at each tap and the insertion at the flops, from ``make
clock_check clock_table`` on the final layout, are:

.. include:: tables/clock_table.rst

Tap spread at SS and FF: 3.8 and 2.5 ps (limit 15). Flop skew across both
levels: 48.4 and 30.1 ps (limit 100). Largest insertion: 451.8 ps at SS
(limit 600). The figures are from the fifth build. The spine's own tree
sets the skew and the insertion. In that build its trim step added 22
``BUFx2`` and the latency match four delay buffers on the H-tree.


Known limits
------------

- Release 1.0 is not signed off. Both levels give SIGNOFF PASS with the
  release bars on its layout, but the lane's share of the results is 7.2 ps
  short and the spine's hold share of the index inputs 0.3 ps short. The
  first release 1.1 sign-off run failed signoff on one spine net's slew.
  Release 1.1's fourth build signs off at both levels with the release
  bars, but its H-tree's bar has one M5 jog. The fifth build, whose
  layout these notes describe, passes every check.
- The trunk and H-tree have double spacing on M6 and M7 but no shield. A
  bound from scaled coupling capacitance (``make clock_crosstalk``) gives
  the worst setup path -12.0 ps at SS and the worst hold path +0.7 ps at FF
  on the fifth build.
- The Liberty views have no supply pins, and the LEF declares no symmetry.
- The staging RAMs and the lanes' register files have typical views only,
  so every figure that rests on them is an estimate, timed with a 10%
  derate.
- The current abstract, with the bump ports, was read back and placed
  twice in a scratch block by ``scripts/place_twice.tcl`` (pins, edges,
  M9 bump ports, overlap). No GPU-level routing, timing or DRC has been
  run with it.
- In the top's sign-off run of the fifth build the drc deck ran on 173 of
  the die's 864 windows. The antenna check is not applicable at the
  top.
