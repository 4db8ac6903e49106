Top closure run
===============

The top was rebuilt from synthesis on the lane of the lane closure run, with
``make DESIGN=pce_top route NUM_CORES=8`` at commit fffcf9d (tree script,
scan-enable tree, ECO stage and the two RTL timing fixes), then taken to GDS
with ``make DESIGN=pce_top final`` and given a whole ``signoff run -j 8
signoff/pce_top.toml --record`` and ``make own_checks``. The design is not
signed off: setup, slew and IR drop still miss, and the ECO stage was not
run on this layout (see below).


Stages
------

========================  ====================================================
Stage                     Result
========================  ====================================================
7 placement               20 min; the whole failing tail repaired
10 clock tree             27 min; spine tree of clusters of 12 in 30 um, 37
                          trim buffers, scan chains reordered by clock net,
                          scan-enable tree of 689 buffers in 6 levels with a
                          trunk of 3; setup -7.1 ps after repair, 3,044 hold
                          buffers
11 global route           51 min, of which 31 in global routing (50 extra
                          passes to clear the overflow that the M6 and M7
                          clock layers leave); overflow 0; setup -7.8 ps,
                          TNS -16.9 ps at SS
12 detailed route         92 min, 31.1 GB; 24,153 violations after the first
                          pass, then 4,937, 3,858, and 0 at the end
12 ECO                    not run (below)
14 final                  setup -12.5 ps at SS, hold +9.7 / +0.1 ps at SS / FF
========================  ====================================================

The spine's chains now cross clock nets at 1,193 links instead of 9,743,
for 54.9 mm of scan wire instead of 21.4 (``reports/scan_order.txt``).


Results
-------

Figures are signoff's unless marked own (the project's scripts, flat over
both levels with extracted parasitics).

==================================  ====================  ====================
Figure                              d752516               fffcf9d
==================================  ====================  ====================
Setup WNS, SS, func                 -31.4 ps, 202 ends    -12.5 ps, 16 ends
Setup TNS, SS, func                 -2,160 ps             -66.8 ps
Hold WNS, FF                        -1.3 ps               passes
Slew over 0.32 ns                   10 to 41 pins         6 pins (0.350 ns)
Grid                                30 pins on no net     passes
IR drop VDD / VSS                   not run               4.30 / 4.45%
Register clock-pin slew, TT         63.0 ps at 9 pins     passes
Clock-tree pin slew, SS (own)       87 pins over 60 ps    none, worst 53.8 ps
Insertion, SS / FF (own)            468 / 297 ps          495 / 302 ps
Skew both levels, SS / FF (own)     95.8 / 60.9 ps        55.6 / 34.5 ps
Spine's own spread, SS (own)        96 ps                 45.5 ps
Tap spread, SS / FF (own)           7.5 / 6.0 ps          8.8 / 7.4 ps
Flat setup, SS, func (own)          -31.4 ps              -27.8 ps
Flat lanes to spine, SS (own)       -26.5 ps              -9.4 ps
Flat hold, SS / FF, func (own)      +16.9 / passes        -0.9 / -0.2 ps
Hold buffers                        9.31% of area         3.4% of area
Cells after routing                 67,239                61,469
==================================  ====================  ====================

The worst signoff setup path runs from ``index_width[0]`` to
``fresh_reach[142]`` in the distributor. Flat timing finds three more kinds
of miss that signoff, which reads the lanes as Liberty models, does not:
the top's ``scan_in[11]`` reaches the first scan flop of lane 1 through the
lane's pin in mode ``func`` (-27.8 ps at SS), the result FIFOs' entry gates
take their enables from the lanes' ``res_token`` (-9.4 ps), and the input
``vtx_data[114]`` misses hold by 0.9 ps at SS and 0.2 ps at FF.

The IR drop is worst inside ``u_lane2`` (30.1 mV on VDD, 31.2 mV on VSS,
against 2.5% at the top). Added to the lane's own 0.41%, it is 4.71% on VDD
and 4.84% on VSS against the specification's 3%. Where the drop builds up
(bumps, M8 and M7 straps, or the cuts down to the lane's M6 pins) has not
been read.

The trunk and H-tree are held to M6 and M7 by the router's clock layer
range, and ``scripts/htree_layers.tcl`` still fails on the routed top (20
of 257 shapes): the middle of the trunk and most of the west branch run on
M5. The west branch stands at
x = 79.2 to 81.5 um, on the pair of M7 supply straps at 79.49 to 80.90 um,
while the east branch at 151 um lies clear of its straps at 155 um. The
picture ``runs/pce_top_clock_nets.png`` shows the tree by layer.


ECO stage
---------

The routed layout missed setup by 12.5 ps at 16 endpoints. The ECO stage
removes every signal wire and routes again from the guides, because a
reroute that kept the unchanged wires collided with them, so a round costs
as much as the detailed route (92 minutes). It was not run. The layout was
taken to GDS with ``12_eco.odb`` copied from ``12_route.odb`` and make told
to take it as built (``-o build/pce_top/12_eco.odb``), so this GDS is not
what ``make`` alone rebuilds.


Sign-off run
------------

``signoff run`` ended SIGNOFF FAIL with 23 checks passing, among them lvs,
routing, gatesim, bench, mutants (28 of 30, 20 of 20), structure, size and
levels. Setup (above) failed under its pending row. Grid, drc and clocks
failed only because rows in ``signoff/pending`` had nothing left under them
(``fail pending/...: nothing fails under the pending row``): the tree's
supply pins, the M4.W.3 markers (none in the 173 windows that the deck
drew, 309 before) and the clock-pin slew at TT. Those rows and the top's
hold row were removed. Electrical and ir were open. With the new pending
list, ``signoff run --only grid,drc,clocks,slack,ir,electrical`` on the same
layout gave::

    OPEN  electrical   11 of 13 items passed, 138 s
    OPEN  slack        35 of 36 items passed, 139 s
    PASS  grid         7 of 7 items passed, 145 s
    OPEN  ir           0 of 2 items passed, 488 s
    PASS  clocks       10 of 10 items passed, 641 s
    PASS  drc          3 of 3 items passed, 1000 s

so every check that fails is now on the pending list. A whole run was not
repeated.

Own checks (``make own_checks``): cell shares pass at both levels (SLVT
3.47%, hold buffers 3.35% at the top), the clock check passes at both
levels in both modes and corners, all 20 chains of the top and 4 of the
lane shift, the reset and latency checks pass; flat timing fails in mode
``func`` and passes in ``shift``, and the H-tree layer check fails.

Not checked
-----------

The top's LEF and Liberty were rebuilt (``make DESIGN=pce_top views``) but
not read further. The slew misses and the IR drop's build-up were not
analysed.
