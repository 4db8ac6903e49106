Lane closure run
================

The lane was rebuilt from synthesis at commit 4a456a6 with eight threads
(``make DESIGN=pce_lane final views NUM_CORES=8``) and given a whole
sign-off run (``signoff run signoff/pce_lane.toml -j 4 --record``). It is
the first lane run to end with SIGNOFF PASS::

    PASS  ir           2 of 2 items passed, 575 s
    PASS  drc          3 of 3 items passed, 916 s
    PASS  slack        36 of 36 items passed, 196 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS pce_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record


Changes since the last whole run
--------------------------------

Three causes were fixed, each found in the records of the previous runs.

The register files have 96 nm M4 supply bars and no layout of their own, so
each V4 landing of the macro grid stood alone in the GDS and broke M4.W.3
(even multiple of the minimum width). The top's sign-off run found 309 such
markers in one lane placement, and the lane's own run, which draws 36 of its
96 windows, had missed them. The grid now draws the bars themselves as grid
shapes, so every landing lies inside one bar. The kit's deck on a window at
``u_corner1_odd`` went from 482 markers to none.

The middle row of register files ended 0.3 um short of two VSS straps on M6,
so its M5 straps were fed from two M6 straps in 28 um. Every macro strap is
now carried to the next M6 strap of its net inside the halo.

The scan chains are stitched by location before the tree exists, and 3,372
of the 3,844 hold buffers sat on scan links between flops on different
leaves. Once the tree is built, each chain is reordered so that the flops
of one clock net follow each other (links across nets 3,754 to 781, scan
wire 7.8 to 19.9 mm, ``reports/scan_order.txt``).

The results (``res_valid``, ``res_token``, ``res_keep``, ``res_untested``,
``res_index``) now leave the top 700 ps instead of 566, because an empty
result FIFO at the spine passes them straight into the prefix sum. The
lane meets the tighter output budget. Setup repair also runs with
``scan_en`` held low.


Results
-------

========================  ==================  ==================
Figure                    b937ebd             4a456a6
========================  ==================  ==================
Verdict                   OPEN (ir)           PASS
Setup WNS, SS             +58.3 ps            +55.1 ps
Hold WNS, SS / FF         +26.6 / +8.7 ps     +33.9 / +9.3 ps
IR drop VDD / VSS         0.447 / 0.509%      0.409 / 0.390%
Hold buffers              9.93% of area       3.3% of area
Placed cells              26,575              23,993
Cell area                 3,932.8 um2         3,668.9 um2
Clock latency, SS         213 ps              219 ps
Clock skew                21 ps               27 ps
Clock-pin slew, TT        20.4 ps             21.9 ps
Power, TT, workload       61.5 mW             61.5 mW
Wire length               142,601 um          151,924 um
DRC violations            0 (36 windows)      0 (36 windows)
========================  ==================  ==================

The figures are signoff's, except the hold-buffer share, which is the
flow's routed report (``reports/14_final_slow.txt``). The detailed route
took 24 minutes at eight threads and ended with no violation, and the ECO
stage found nothing to repair and copied the database through.

The drc check still draws 36 of the 96 windows. That the register-file bars
are clean everywhere rests on the kit's deck run on one window at
``u_corner1_odd`` and on a geometry check over the whole GDS, which found no
M4 shape 96 nm tall (2,892 such edges before), and not on this run alone. The power
figure rests on the register files' typical-only models and their planned
2.5 mW each, which signoff's activity puts at about 8.4 mW.
