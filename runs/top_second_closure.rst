Top second closure run
======================

The top was rebuilt from its floorplan on the lane's segmented abstract,
with ``make DESIGN=pce_top route NUM_CORES=8`` and then ``make
DESIGN=pce_top final views NUM_CORES=8`` at commit ea4a60e. The run carries
the fixes of the run record "Top IR drop" and these changes to the
flow:

- The trunk and branch buffers of the H-tree are placed clear of the M7
  supply straps (west branch at x 81.4 um instead of 79.2).
- In global routing only the trunk and H-tree nets keep M6 and M7; the
  spine tree's own nets take the signal layers.
- The SDC sets the cells' own 320 ps slew limit on every pin. The lanes'
  views give their inputs none, so a scan input had reached lane 1 over
  200 um of unbuffered wire at 376 ps.
- Repair after global routing to a setup margin of 20 ps and to 65% of the
  slew limit, and hold repair to 15 ps.
- The ECO stage swaps cells from L to SL on the routed wires, without a
  reroute (``flow/eco.tcl``).

A first build at commit 491c216 gave the scan inputs 20% of the period in
mode ``func``. Sign-off's sdc check holds every input to at least 40%, so
that build was stopped at detailed routing and the budget withdrawn. A
first pass of the final stages saved the ECO's layout after an extraction,
which drops the router's patches: sign-off then found 7 M2 shapes missing
from the GDS and thousands of spacing markers in the routing check. The
ECO now reads the route stage's SPEF instead, and the stages after the
route were run again.


Stages
------

========================  ====================================================
Stage                     Result
========================  ====================================================
7 placement               16 min
10 clock tree             16 min; setup -26.5 ps (TNS -27.6 ps) after repair,
                          hold buffers 4.0% of cell area
11 global route           57 min; overflow 0; setup -13.5 ps at SS, hold
                          +7.3 ps at FF
12 detailed route         103 min, 31.3 GB; 23,774 violations after the first
                          pass, 0 at the end
12 ECO                    8 min; 43 cells and one clock gate swapped to SL,
                          setup -19.6 ps (2 endpoints) to -9.1 ps (1), no
                          reroute
14 final                  setup -6.0 ps at SS, hold +26.3 / +5.7 ps (SS / FF)
========================  ====================================================

The ECO stage's record (``reports/12_eco.txt``)::

    eco pce_top: 43 cells swapped from L to SL on the routed wires of 12_route.odb, no reroute
    violations remain after the eco: setup only, left to the record
    failing endpoints at the slow corner
          -9.1 ps  idx_valid -> u_front.u_idx_input.u_beat_gate.u_icg/ENA


Results
-------

==================================  ====================  ====================
Figure                              fffcf9d               ea4a60e
==================================  ====================  ====================
Setup WNS, SS, func                 -12.5 ps, 16 ends     -6.0 ps, 1 end
Hold, SS / FF                       +9.7 / +0.1 ps        +26.3 / +5.7 ps
Slew over 0.32 ns                   6 pins                none
IR drop VDD / VSS                   4.30 / 4.45%          1.22 / 1.65%
IR drop with the lane's             4.71 / 4.84%          1.63 / 2.04%
Flat setup, SS / FF, func (own)     -27.8 / passes        +2.7 / +154.0 ps
Flat hold, SS / FF, func (own)      -0.9 / -0.2 ps        +12.2 / +5.7 ps
Insertion, SS / FF (own)            495 / 302 ps          469 / 286 ps
Skew both levels, SS / FF (own)     55.6 / 34.5 ps        64.6 / 42.1 ps
Tap spread, SS / FF (own)           8.8 / 7.4 ps          5.1 / 5.1 ps
Worst clock-tree pin slew, SS       53.8 ps               52.4 ps
H-tree shapes off M6 and M7 (own)   20 of 257             10 of 249
SLVT share, top (own)               3.47%                 4.01%
Hold buffers, top (own)             3.35%                 4.20%
Cells after routing                 61,469                62,710
Power, TT, workload                 301.3 mW              302 mW
==================================  ====================  ====================

The one setup miss is the enable of the clock gate of the index input
register, fed from the port ``idx_valid`` through the port buffer and one
AO21. The port's budget is 510 ps from the mean clock arrival, and the gate
sits near the root of its branch, so its clock arrives about 100 ps before
the flops'. Repair at global route could not close it (-13.5 ps), and the
flavour swaps of the path and of the gate took it to -6.0 ps. The fix is a
registered enable in the RTL, or a later branch for the gate.

The trunk runs on M7 now. The west branch still runs on M5 at x 78.6 and
81.3 um between the bar and the taps, although its buffers stand clear of
the straps; why the router left M7 there was not found.

Port budgets (``make port_budgets``): the flat slack through every lane port
group is positive; the spine's share overruns the results' 700 ps by 43.3
ps and the scan inputs' 566 ps by 51.6 ps at SS, since the spine side of a
scan input also holds the top port's own 377 ps.


Sign-off run
------------

``signoff run -j 8 signoff/pce_top.toml --record`` on this layout, with the
slew and IR rows taken out of ``signoff/pending`` beforehand::

    PASS  electrical   13 of 13 items passed, 179 s
    OPEN  slack        35 of 36 items passed, 182 s
            fail setup/func/SS: -0.00596 ns (at least 0), idx_valid to u_front.u_idx_input.u_beat_gate.u_icg/ENA; 1 of 26076 endpoints miss
    PASS  lvs          7 of 7 items passed, 294 s
    PASS  ir           2 of 2 items passed, 726 s
    PASS  clocks       10 of 10 items passed, 794 s
    PASS  routing      6 of 6 items passed, 988 s
    PASS  mutants      2 of 2 items passed, 1415 s
    PASS  drc          3 of 3 items passed, 1540 s
    SIGNOFF OPEN pce_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

The IR check read 1.22% on VDD and 1.65% on VSS, with 301.6 mW at TT. The
drc deck ran on 173 of the die's 864 windows. Mutant survivors are 5 and
22, as before.

Own checks (``make own_checks``): cell shares, flat timing in all four
sessions, the clock check at both levels, scan shift (20 chains of the top,
4 of the lane), reset and latency pass; the H-tree layer check fails on 10
of 249 shapes, all on the west branch.

The first pass of the final stages (ECO layout saved after extraction) had
the same timing and IR figures and failed lvs (7 M2 shapes missing from the
GDS) and routing (corner-spacing and end-of-line markers); it was stopped
before drc.


Not checked
-----------

The top's LEF and Liberty were rebuilt (``make DESIGN=pce_top views``) but
not read further. ``make signoff`` was not run from a clean checkout.
