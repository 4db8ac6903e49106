Lane scan order and hold buffers
================================

In the lane of commit b937ebd, hold buffers took 9.93% of cell area
(``scripts/cell_shares.tcl``), against the specification's limit of under
10%::

    hold buffers: 3844 cells, 390.7 um2, 9.93% of standard-cell area, limit under 10%
    hold buffer cells: 3789 HB4xp67_ASAP7_75t_L, 55 BUFx2_ASAP7_75t_L

Cause
-----

Each hold buffer of that routed database was traced, in sta on its netlist
and SPEF, forward to the pins that it delays and back to the driver of its
chain. A buffer fed from an input port is on a port path, one that reaches
a register-file pin is on a register-file input, one that reaches a scan
input (SI) is on a scan link, and the rest are on flop data paths. The
last two columns count the buffers whose endpoints would still meet hold at
SS and FF without them, with the delay of the buffer taken off the routed
slack. These exist only because of the repair margin of 15 ps.

=====================  =======  ========  ===========  ==================
Class                  Buffers  um2       Cell area    Margin only (um2)
=====================  =======  ========  ===========  ==================
Port paths             226      23.1      0.59%        161 (16.4)
Scan links             3,372    343.9     8.74%        3,153 (321.5)
Register-file inputs   60       4.9       0.12%        60 (4.9)
Flop data paths        186      18.9      0.48%        32 (3.2)
Total                  3,844    390.7     9.93%        3,406 (346.0)
=====================  =======  ========  ===========  ==================

The scan links carry nine tenths of the buffers. The chains are stitched
by location at placement, before the clock tree exists, so 3,716 of the
4,470 links joined flops on different leaves of the tree. After the tree
was built and before hold repair, the flow read these links at a median
hold slack of 4 ps (-25 to +45 ps), and the 754 links on one clock net at
a median of 18 ps (14.9 ps at least). Against the margin of 15 ps, 3,329
of the first and one of the second fell short. A link between leaves pays
the skew between them and the on-chip variation of both leaf buffers.

Lowering the margin does not reach the cause. With 8 ps, the tree step
still found 3,358 endpoints short and inserted 3,238 buffers (that run was
stopped after the tree step).

Fix
---

``flow/scan_order.tcl`` runs in the tree step, once the register files
hang on the tree and before timing repair. It reorders each chain so that
the flops of one clock net follow each other in their stitched order, and
keeps each chain's flops, length and first and last flop, which the chain
table of the stitching step and the scan-shift test rely on. The repair
margin stays at 15 ps. Its report (``build/pce_lane/reports/scan_order.txt``)::

    chain flops clock_nets across_before across_after wire_before_um wire_after_um
    0 1118 189 932 188 1978 5344
    1 1118 210 866 209 1967 4364
    2 1117 195 925 194 1911 4920
    3 1117 179 989 178 2046 5588

Links between clock nets fell from 3,712 to 769. The chains' own wire grew
from 7.9 to 20.2 mm, since a leaf's flops are spread over more than one
column of the stitching order.

Result
------

The lane was rebuilt with ``make DESIGN=pce_lane final views NUM_CORES=3``
on commit 9188ce5 with this change, from stages 1 to 9 of the b937ebd build
(``-o build/pce_lane/9_scan.odb``), so both layouts share one placement and
scan stitching. Detailed routing ended with 0 violations after 6 iterations
(3,534 s at three threads). ``scripts/cell_shares.tcl``::

    hold buffers: 1223 cells, 123.3 um2, 3.37% of standard-cell area, limit under 10%
    hold buffer cells: 1172 HB4xp67_ASAP7_75t_L, 51 BUFx2_ASAP7_75t_L

=========================  ======================  ======================
Figure                     b937ebd                 This run
=========================  ======================  ======================
Hold buffers               3,844, 9.93%            1,223, 3.37%
Standard cells             26,575, 3,932.8 um2     23,949, 3,664.1 um2
Setup, SS                  +58.3 ps                +55.4 ps
Hold, SS / FF              +26.6 / +8.7 ps         +35.9 / +11.7 ps
Insertion, SS / FF         263 / 158 ps (flow)     264 / 159 ps
Utilization                64.0%                   60.8%
=========================  ======================  ======================

Slack and hold are signoff's in both columns, and the two modes read the
same. ``signoff run signoff/pce_lane.toml --only timing,size,placement -j 3``
passed all ten checks it ran::

    hold/func/FF 0.011704 ns (at least 0), corner0[5]$_SDFF_PN0_/QN to u_position_cache.u_corner0_odd/raddr_in[4]
    hold/func/SS 0.03594 ns (at least 0), u_tri_queue.entry_data[990]$_DFF_P_/QN to u_tri_queue.entry_data[1743]$_DFF_P_/SI

``tests/scan/run.sh pce_lane`` shifted all four reordered chains of the
final netlist (``SCAN PASS: pce_lane, 4 chains, 6010 bits checked in 2620
clocks``).

Not run on this layout: flat timing with the top, power, drc, lvs and the rest of a whole sign-off run, so the record
figures in ``runs/signoff.csv`` still belong to b937ebd. The port paths
(226 buffers) still assume a minimum input delay of 0 at every lane input,
while flat timing read 27.0 ps of hold slack at FF on the spine's paths
into the lanes.
