Clock coupling and tap spread
=============================

This record reads the layout of the clean sign-off run (commit 4a56458): the
top's final database, its SPEF and the lane's. The tap spread there was
11.4 ps at SS and 7.9 ps at FF, against 0.4 ps at the tree stage, with
lanes 0 and 1 clocked about 11 ps after lanes 2 and 3. The trunk and H-tree
carried no spacing rule, and coupling on the clock nets had not been
analysed.


Cause of the tap spread
-----------------------

The arrival from the ``clk`` port to the first buffer in each lane at SS
splits as follows (ps, midway between early and late):

===============================================  ======  ======  ==========
Stage                                            lane 0  lane 2  Difference
                                                 (east)  (west)
===============================================  ======  ======  ==========
port to the last root delay buffer                144.8   144.8        0.0
bar wire to the branch buffer                       3.7     3.7        0.0
branch buffer (load 29.8 against 18.0 fF)          27.6    25.6       +1.9
126 um M7 branch to the tap buffer                 10.9     5.4       +5.5
tap buffer (input slew 52.2 against 31.2 ps)       25.6    22.2       +3.4
tap net to the lane's first buffer                  2.1     2.1        0.0
total                                             214.7   203.8      +10.9
===============================================  ======  ======  ==========

Both branches have the same layers, vias, length and resistance (1,839 ohm).
The east branch carries 25.2 fF, 16.0 fF of it coupling, and 13.3 fF of that
comes from one result net (``u_back.g_result[0].u_result_fifo.res_index[58]``)
on the next M7 track for 110 um. The west branch carries 13.4 fF with 0.6 fF
of coupling. The global router put that net's M7 guide in the branch's gcell
column, and the detailed router took the neighbouring track. The spread was
already there after detailed routing, before the ECO stage, which changed no
tree buffer. With that coupling replaced by a free track's ground
capacitance in a copy of the SPEF, the project's clock check read a spread
of 2.9 ps at SS and 2.0 ps at FF.

The top's global route now gives the 13 trunk and H-tree nets double spacing
on M6 and M7 (``flow/global_route.tcl``, for the held nets of the top's
settings). On the clean run's tree
database it routed with no overflow (M6 4.15%, M7 3.83% used). The release
run is the first routed layout with the rule.


Coupling bound
--------------

OpenSTA has no signal-integrity analysis, and its ``read_spef
-coupling_reduction_factor`` acts only as on (any value but 0) or off here.
The bound was therefore taken from scaled copies of both SPEF files: each
coupling capacitance of the clock nets counted 0 or 2 times (aggressors
switching with or against the clock edge), then only where the aggressor's
switching window, from the earliest arrival of the 0 copy to the latest of
the 2 copy and widened by its transition, overlaps the clock edge at the
victim. Coupling is 44% of the top's clock wire capacitance (3,052 of
6,927 fF) and 51% of the lane's.

=====================================  ==========  ==========  ==========
Case (mode func)                       Tap spread  Setup       Hold
                                       SS / FF     SS          SS / FF
=====================================  ==========  ==========  ==========
nominal, as sign-off reads it          11.4 / 7.9  +6.0        +21.5 / +7.8
clock coupling 0 or 2 where windows    11.4 / 7.9  -12.1       +10.9 / +0.4
overlap, worst pair of each path
=====================================  ==========  ==========  ==========

On the trunk, root, H-tree and taps only 0.14 fF of 18.4 fF can switch
against an edge, since the result net switches between 398 and 679 ps at SS
while the branch rises between 123 and 229 ps. The scripted tree is
therefore safe for delay. The spine's own tree below the root is the
exposure: about 7 to 11 ps a flop at SS, which takes 40 distributor
endpoints to a bound of -12.1 ps at SS, worst ``index_size32`` to
``fresh_reach[29]``. At FF no setup bound comes within 150 ps. Hold keeps
positive bounds, +0.4 ps at FF being the thinnest.

The bound assumes each coupled aggressor switches at the worst instant of
its window, against one edge per path, and is far more pessimistic than a
switching simulation. Not analysed: mode ``shift``, the TT corner, coupling
between top and lane wires across the lane's edge (only 0.1 um of top clock
wire lies over a lane), glitches that the clock puts onto ``res_index[58]``,
and the falling clock edge. The analysis scripts were run outside the
project and are not kept in it.
