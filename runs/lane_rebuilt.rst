Lane rebuilt with routed hand-off views
=======================================

The lane was rebuilt from synthesis with ``make DESIGN=pce_lane NUM_CORES=8
final views`` on the flow of commit b937ebd, after its first whole sign-off
run (see "Lane's first whole sign-off run"). Its views for the top were
written from this routed database. ``signoff run -j 4 signoff/pce_lane.toml
--record`` then gave SIGNOFF FAIL with 26 checks passing and one failing::

    FAIL  ir   fail drop/VSS: 0.50857 % (at most 0.5), 3.56 mV at
               u_position_cache.u_corner1_odd (71.68, 57.312)

VDD passed. The miss stands in ``signoff/pending``. The record check had no
reference before this run, which wrote ``runs/signoff.csv``. A second whole
run on the same layout, with the miss listed, gave SIGNOFF OPEN: 27 checks
pass, record among them, and ir is open.

========================  ============================  ============================
Figure                    First whole run (e7647af)     This run (b937ebd)
========================  ============================  ============================
Setup, SS                 +58.4 ps                      +58.3 ps
Hold, SS / FF             +16.0 / +2.4 ps               +26.6 / +8.7 ps
Clock latency, skew       213 ps, 21 ps                 213 ps, 21.2 ps
IR drop, VDD / VSS        0.97% / 0.93%                 under 0.5% / 0.509%
gatesim, equiv, rtl       fail (gated register file)    pass
Hold buffers              9.0% of cell area             9.93%
Placed cells              26,233                        26,575
Power (TT, workload)      not read                      61.5 mW, 50.1 of it macros
========================  ============================  ============================

The project's own checks on this lane (``scripts/``, sta on the written
SPEF, one session a mode and corner) all pass: worst setup +58.3 ps at SS,
worst hold +8.7 ps at FF in both modes, insertion 203 to 224 ps at SS and
118 to 138 ps at FF, skew 21.2 ps, worst clock-path slew under the SDC's
60 ps at all 5,955 clock-tree pins, SLVT 0.03% of cells, hold buffers 9.93%
of standard-cell area, utilization 0.640 and core aspect 1.505. The scan
shift simulation passes its four chains (1,118, 1,118, 1,117 and 1,117
flops).

Weak points: the hold-buffer share is 0.07 points under its limit, and hold
at FF has 8.7 ps, most of it on scan links, which flat timing at the top
reads again.

.. image:: pce_lane_routed.png
   :width: 45%
