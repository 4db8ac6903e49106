Top routed to GDS
=================

The top was taken from synthesis to GDS on the rebuilt lane's views with
``make DESIGN=pce_top NUM_CORES=8 final views`` on the scripts of commit
d752516 (RTL of 74ba5a2), then given a whole ``signoff run -j 6
signoff/pce_top.toml --record`` and the project's own checks. Stage times
are at 8 threads.

========================  ====================================================
Stage                     Result
========================  ====================================================
7 placement               18 min; WNS +0.2 ps at SS with ideal clocks
9 scan chains             4 spine chains of 2,995, 2,994, 2,994 and 2,994 flops
10 clock tree             11 min; spine tree, trunk of 2 buffers, root, H-tree
                          with 4 delay buffers; tap spread 0.6 ps, lane lead
                          +1.5 ps at SS and -3.8 ps at FF (placement wires)
11 global route           23 min; overflow 0, 16% of resources used; setup
                          -42.2 ps at SS
12 detailed route         93 min, 30.9 GB; 24,750 violations after the first
                          pass, then 4,831, 3,435 and 0 in the fourth
14 final                  setup -31.4 ps at SS, hold +16.9 / +2.5 ps at SS / FF
========================  ====================================================

The die is 233.23 x 356.13 um (83,058 um2) with a core of 228.91 x 351.81
um; standard cells take 10,035 um2 after routing, of which hold buffers
9.3%.

Sign-off
--------

The verdict was SIGNOFF FAIL: 20 checks pass (placement, design, crossings,
equiv, lvs, parasitics, corners, bench, coverage, exceptions, constrained,
sdc, power, macros, routing, gatesim, mutants, rtl, goals, lock), size and
levels are open (the lane's run is OPEN), and seven fail::

    FAIL  structure   19 constant outputs not listed (axi_awaddr[5:0], ...)
    FAIL  grid        30 supply pins on no net: clk_trunk_0/VDD, ...
    ERROR ir          the current of clk_trunk_0, ... cannot be counted
    FAIL  drc         rule/M4.W.3: 309 markers, first at (9.11, 45.79)
    FAIL  slack       setup/func/SS -0.031389 ns, 202 of 26024 endpoints;
                      hold/func/FF and hold/shift/FF -0.001264 ns, one path
    FAIL  clocks      slew/func/TT 62.951 ps at 9 of 11977 pins
    FAIL  electrical  slew 10 to 41 pins over 0.32 ns, worst 0.3763 ns

The constant outputs are the AXI address channel's fixed fields, which the
specification fixes; they are now listed under ``[[allow]]`` with that
reason, after this run; ``signoff run --only structure`` on the same
layout then passed (7 of 7 items). The drc markers lie
inside ``u_lane2`` at a register file, where the lane's new M5 straps meet
its M4 supply bars. The lane's own run drew 36 of its 96 windows and met
none of them. Every other miss stands in ``signoff/pending``. The run took
33 minutes at ``-j 6``, drc most of it, and wrote the top's figures to
``runs/signoff.csv``.

Own checks
----------

Flat timing (``scripts/flat_timing.tcl``, sta with both final netlists, the
top's SPEF and each lane copy's SPEF by ``read_spef -path``):

==========  ==========  =====================  =====================
Mode        Corner      Setup, worst / across  Hold, worst / across
==========  ==========  =====================  =====================
func        SS          -31.4 / -22.3 ps       +16.9 / +78.9 ps
func        FF          +172.7 / +351.1 ps     +2.3 / +27.0 ps
shift       SS          +5,425 / +9,071 ps     +23.8 / +84.3 ps
shift       FF          +5,603 / +9,441 ps     +6.0 / +27.0 ps
==========  ==========  =====================  =====================

"Across" is the worse of the spine-to-lane and lane-to-spine paths. Hold
inside the lanes reads +8.7 ps at FF, as in the lane alone. Setup fails in
mode func at SS, inside the spine and on lane-to-spine paths.

Clock tree (``scripts/clock_check.tcl``, the same flat setup), arrival
midway between early and late, in ps:

=========  ======  ======  ======  ======  ======  ======
branch     corner     tap   flops     min    mean     max
=========  ======  ======  ======  ======  ======  ======
u_lane0    slow     245.3    4470   438.1   448.1   459.3
u_lane1    slow     239.2    4470   431.9   441.9   453.1
u_lane2    slow     237.8    4470   430.6   440.6   451.8
u_lane3    slow     239.2    4470   432.0   441.9   453.2
spine      slow         -   11977   372.3   427.4   468.1
u_lane0    fast     158.4    4470   271.5   279.6   291.5
u_lane1    fast     153.2    4470   266.2   274.2   286.2
u_lane2    fast     152.4    4470   265.5   273.6   285.5
u_lane3    fast     153.7    4470   266.8   274.8   286.8
spine      fast         -   11977   235.8   269.0   296.7
=========  ======  ======  ======  ======  ======  ======

Insertion is at most 468 ps at SS and 297 ps at FF (limit 600), skew across
both levels 95.8 ps at SS and 60.9 ps at FF (limit 100), and the taps spread
by 7.5 and 6.0 ps (limit 15): all pass. The clock-path slew check fails:
87 of 39,020 clock-tree pins are over the SDC's 60 ps at SS (worst 97.5 ps,
at the inputs of leaf buffers on spine branches with up to 26 leaves) and 35
at FF.

``scripts/cell_shares.tcl``: SLVT 3.16% of cells, hold buffers 9.31% of
standard-cell area, both pass. ``tests/scan/run.sh pce_top``: all 20 chains
shift (97,623 bits), after the SLVT clock gate got a model.

Causes and what is left
-----------------------

- **Setup.** The worst paths run inside the distributor (``waiting_pair`` to
  ``window_valid``), which the spine resizing lengthened, and from the lanes'
  result ports into the spine. The spine tree's 11 levels cost about 20 ps of
  OCV on paths that share little of it.
- **Clock slew.** The tree builder left branch nets of up to 26 leaf buffers
  on one BUFx12. A tree built with fewer leaves a branch, or the leaf
  drivers upsized on the routed database, is the next step.
- **Supply pins of the tree's own buffers.** The trunk, root, H-tree and
  delay buffers were made dont_touch before global_connect, so their supply
  pins stayed on no net; signoff's grid check failed on them and its IR
  check could not run. The tree script now connects them first; this run
  predates that change.
- **H-tree layers.** The trunk and H-tree nets were left to the router,
  which took them on M4 and M5 (M1 to M3 at the pins), not on M7 and the
  reserved M6 tracks of the plan. Nothing in the flow yet holds a net to a
  layer range.
- **Slew on the scan-enable tree.** Repair ran with ``scan_en`` free, and a
  few scan-enable nets end above the Liberty limit.

.. image:: pce_top_routed.png
   :width: 45%
