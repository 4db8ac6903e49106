Lane routed to GDS
==================

The lane was taken from placement to GDS with ``make DESIGN=pce_lane
NUM_CORES=8 final`` on the scripts of commit c4a0d96 (stages 9 to 14), and
signoff was pointed at its final database and GDS. Every figure below comes
from that run, except the drc and lvs verdicts, which were run on the GDS of
an identical run made first in a scratch folder with four threads.

========================  ==============================================
Stage                     Result
========================  ==============================================
9 scan chains             4 chains of 1,118, 1,118, 1,117 and 1,117 flops
10 clock tree             insertion 268 ps at SS and 158 ps at FF, skew
                          57 ps and 36 ps, hold buffers 9.0% of cell area
11 global route           overflow 0, setup +37.1 ps at SS
12 detailed route         0 violations after 6 iterations (6,125, 833,
                          545, 35, 2, 0), 1,472 s at 8 threads, 11.1 GB
13 fill                   28,111 filler and decap cells
14 final                  database, DEF, netlist and GDS
========================  ==============================================

Sign-off checks on the final layout (``signoff run --only placement,
macros, grid, routing, antenna, slack, clocks, electrical, sdc, constrained,
exceptions, structure``, then ``--only drc,lvs``):

============  ======  ====================================================
Check         Result  Figures
============  ======  ====================================================
slack         PASS    setup SS +54.7 ps, TT +184.6 ps, FF +225.7 ps; hold
                      SS +14.7 ps, TT +9.0 ps, FF +5.5 ps; the same in
                      mode shift
clocks        PASS    latency 213 ps at SS, skew 20.6 ps, clock-pin slew
                      20.6 ps at TT (limit 60), port skew 11 ps
routing       PASS    0 violations, opens or shorts, 141,938 um of wire
drc           PASS    36 of 96 windows; 22,112 markers in the 13 rules that
                      stock blocks also break, which are not judged
lvs           PASS    register files taken as black boxes
antenna       N/A     the kit has no antenna rules
others        PASS    placement, macros, grid, electrical, sdc,
                      constrained, exceptions, structure
============  ======  ====================================================

Not run: power, ir, equiv, rtl, gatesim, coverage, crossings and a whole
run with the sign-off verdict.

Weak points, all still open:

- Hold at FF has 5.5 ps of slack, on a scan link (QN to SI). Flat timing
  at the top is expected to read a few picoseconds worse, so this may fail
  there.
- The flow's own post-route report extracts with ``rcx_patterns.rules`` and
  reads setup +161 ps and hold -19.4 ps at FF (at the register-file inputs),
  against signoff's +54.7 and +5.5 ps. The cause is not found, so the flow's
  post-route slack is not relied on.
- Hold buffers take 9.1% of cell area, close to the 10% limit, mostly on scan
  links, because hold was repaired with ``scan_en`` free. Hold repair uses
  the HB4xp67 delay cell (3,415 of them), which the synthesis don't-use list
  otherwise bars.
- The register files' clock pins are not in signoff's clock-pin slew check.
  Each has its own buffer beside the nearest leaf, and its slew reads 62 to
  71 ps as the worst over SS and FF. TT was not measured.
- The twelve clock gates were put on a separate tree by the tree builder.
  Skew still passes.
- Decap cells are placed after routing, as placing them before stopped
  detailed placement (DPL-0002).

.. image:: pce_lane_routed.png
   :width: 45%
