Lane queue depth from the first synthesis
=========================================

The triangle queue depth is the lane's sizing parameter (4 to 16). The lane
was synthesised with ``flow/synth.tcl`` at several depths, on the lane RTL as
committed in "Cull lane RTL, queue depth set to 12 from the first synthesis",
and the depth nearest the plan's 21,000 cells a lane was taken.

=====  ================  =============
Depth  Cells (Yosys)     Logic cells
=====  ================  =============
4      15,734            not recorded
8      18,552            18,233
11     19,990            19,638
12     20,693            20,374
16     23,012            not recorded
=====  ================  =============

Depth 12 gives 20,693 cells, 307 under the plan, and depth 13 would be
about 700 cells over it. Depth 12 also covers the queue's credit loop of 8
cycles (interface specification, section "Ports of pce_lane"), so the lane
keeps one triangle a cycle: the testbench's workload run measures 4.00
triangles a cycle over four lanes. The counts at depths 4 and 16 were taken with an
earlier version of the synthesis script, and the logic-cell split was not
kept for them.
