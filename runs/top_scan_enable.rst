Top scan-enable tree
====================

The routed top of commit d752516 had 10 to 41 pins over the Liberty slew
limit of 320 ps in sign-off. At SS they were eight placement buffers and
two SE pins, at TT 18 SE pins and at FF 41 SE pins (worst 345.5 ps). The
``scan_en`` net had been left to global placement's repair: 561 buffers
from BUFx2 to BUFx24, 13 nets deep, and setup repair had added ``rebuffer``
cells to it, because repair ran with ``scan_en`` free. A first run of the
new tree with that repair order showed why: in mode ``func`` with the case
analysis lifted, all 12,103 scan_en endpoints missed setup (by up to 238
ps, at an early clock gate), the tree's buffers being dont_touch, and setup
repair ended the tree stage at -79.3 ps instead of -37.9 ps.

``flow/pce_top/scan_enable.tcl`` now rebuilds the tree after the clock tree
(see the plan, section Scan), and setup repair runs with ``scan_en`` low,
both in the tree stage and at global route. Hold repair still has it free.

The tree stage was run from ``9_scan.odb`` of d752516 with the tree and that
repair order, then ``flow/global_route.tcl`` (2 threads, 28 and 13 minutes).
Slew and load were read in openroad on global-route parasitics, one session
a mode and corner:

==============================  =========================  =========================
Figure                          Before (routed)            After (global route)
==============================  =========================  =========================
sinks                           12,106                     12,107
buffers below the port buffer   561                        683 (511 BUFx4f, 1 BUFx6f, 171 BUFx8)
depth below the port buffer     13 nets                    7 nets
worst slew on the tree, SS      320.2 ps (an SE pin)       194.6 ps (root buffer input)
worst slew at a sink, SS / FF   320.2 ps / 345.5 ps        125.0 ps / 76.0 ps
worst load, SS                  39% of the limit           18% of the limit
shift setup from scan_en, SS    +5,387 ps                  +5,204 ps
shift hold from scan_en, SS/FF  +31.7 ps / not read        +308.6 ps / +184.3 ps
==============================  =========================  =========================

The FF figure before is sign-off's. Slew and load were equal in modes
``func`` and ``shift``, since the mode changes only the clock period, the
port budgets and the value on ``scan_en``. No repair or hold buffer was
added to the tree.

The setup figures of the stages changed as well:

===================  ====================  ====================
Stage, SS            d752516               this run
===================  ====================  ====================
tree, setup          -37.9 / -3,381 ps     -10.4 / -32.8 ps
global route, setup  -42.2 / -5,597 ps     -8.8 / -15.4 ps
global route, hold   +15.6 / +9.0 ps       +13.9 / +10.0 ps
===================  ====================  ====================

Open points:

- The root buffer's input reads 194.6 ps, because the port buffer at the
  south edge drives it at the centre of the die over one long wire. A
  trunk buffer halfway would bring it near the others. It is under the
  limit, and this run was not repeated.
- The layout was not detail-routed, so the tree's routed slews and a
  sign-off run of them are still to come.
- The eight placement buffers stay. Each is a BUFx2 driving a vertex write
  bit (``vw_even`` or ``vw_odd``) from the spine to two or three lanes,
  about 125 um north and 75 um across. On placement and global-route
  parasitics they read 240 to 313 ps, just under the limit, so
  repair_design, which works to the limit with no margin, left them. The
  routed wire carries about a quarter more capacitance (50.9 against 40.4
  fF on ``place17493``), which took them to 323 to 376 ps.
