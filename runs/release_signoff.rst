Release sign-off run
====================

Both levels were built from a fresh clone with an empty ``build/`` by one
``make -j 2 signoff NUM_CORES=8``, from 22:14 to 02:45 UTC. The run took in
three changes against the clean sign-off run (4a56458):

- The lane's port budgets (31a4bc6). The results give the spine 740 ps and
  the lane 173 ps, from 700 and 213. The scan outputs give the spine 600 ps
  in ``func``, and both scan directions 4,400 ps in ``shift``, since their
  spine side holds the top port's own delay. The setup of ``scan_in`` is not
  timed in the lane in ``func``, where scan flops ignore it. Every output
  holds 16 ps beyond the hold uncertainty. The lane's timing views are
  written with ``scan_en`` free, so that its arcs are in the Liberty (they
  had been left out by the ``func`` case analysis).
- Double spacing on M6 and M7 for the held trunk and H-tree nets from global
  routing on (6ba49ba), after the tap spread of the clean sign-off run was
  traced to one coupled signal (run record "Clock coupling and tap
  spread").
- The lane's committed views (1bd93fb) and its recorded figures (b4aa144),
  which can only follow a lane build.

The clone was at 31a4bc6 when the make started. It was moved to 6ba49ba
during the top's tree stage, before its global route, and to 1bd93fb during
its detailed route. No stage before those points reads the files that
changed, and at cb304c9 ``make DESIGN=pce_lane final views`` and ``make
DESIGN=pce_top final views`` (``NUM_CORES=8``) in that build found every
stage's input hash unchanged and redid nothing. The make's last line was an error::

    SIGNOFF FAIL pce_lane (not signed off): 27 passed; failed: rebuilt, record; ...
    SIGNOFF FAIL pce_top (not signed off): 28 passed; failed: levels; ...
    fail: results (out): setup,lane share -7.2 ps in u_lane2
    fail: index to lane (in): hold,spine share -0.3 ps in u_lane0
    make: *** [Makefile:397: signoff] Error 1

The lane's ``rebuilt`` and ``record`` checks compare the committed views
and figures with the new lane, and ``levels`` at the top reads the lane's
verdict. After the views and figures were committed, the lane's whole run
gave SIGNOFF PASS with the release bars (30 checks, with ``lock``), and so
did the top's (see `Release bars`_). The two port-budget misses stand.


Results
-------

=================================  =======================  ========================
Figure                             Clean sign-off run       This run
=================================  =======================  ========================
Lane setup, SS                     +55.1 ps                 +20.2 ps
Lane hold, SS / FF                 +33.9 / +9.3 ps          +32.0 / +10.0 ps
Lane IR drop, VDD / VSS            0.409 / 0.390%           0.444 / 0.390%
Top setup, SS                      +6.0 ps                  +4.3 ps
Top hold, SS / FF                  +22.9 / +7.8 ps          +27.4 / +8.7 ps
Top IR drop, VDD / VSS             1.22 / 1.10%             1.22 / 1.10%
Top clock pin slew, TT             44.3 ps                  50.3 ps
Top port skew, SS                  (not noted)              37.7 ps (limit 47.2)
Top power, TT                      301.3 mW                 301.5 mW
Top cells after routing            63,214                   63,556
Flat setup, SS / FF (own)          +6.0 / +197.5 ps         +6.5 / +188.7 ps
Flat hold, SS / FF (own)           +21.5 / +7.8 ps          +24.5 / +8.7 ps
Insertion, SS (own)                393.5 to 447.6 ps        466.7 to 538.8 ps
Flop skew, SS / FF (own)           54.1 / 32.2 ps           72.0 / 45.9 ps
Tap spread, SS / FF (own)          11.4 / 7.9 ps            0.5 / 2.4 ps
SLVT share, top                    4.65%                    5.42%
Hold buffers, top                  4.59%                    4.90%
=================================  =======================  ========================

Signoff's figures come from the make's own runs; the own checks from
``make own_checks`` in it. Scan shift (4 and 20 chains), the reset and
latency checks, the floorplan check (15,909 checks), the H-tree layers (18
nets, 291 shapes) and the abstract placed twice passed.


Port budgets
------------

Every group keeps both shares positive except two. The results' lane side
is 7.2 ps short of its 173 ps at SS in ``func`` (u_lane2), while the spine
side keeps 15.9 ps and the flat slack is +31.5 ps, so a split of about
730 and 183 ps would hold both. The lane's own sign-off, which times the
same outputs against 740 ps with the lane alone, reads +20.2 ps, and the
difference between the two readings (about 27 ps) has not been traced.
The spine's hold share of the index inputs is -0.3 ps at FF in ``shift``.
Against the clean sign-off run, where the spine side overran the results by
35.9 ps and the scan inputs by 58.0 ps, the largest overrun is now 7.2 ps.


Clock tree
----------

The double spacing holds: the tap spread fell from 11.4 to 0.5 ps at SS.
In the top's SPEF the east branch carries 19.6 fF, 7.9 fF of it coupling
and at most 2.8 fF to one net, against 25.2, 16.0 and 13.3 fF in the clean
sign-off run; the west branch carries 13.8 fF with 1.0 fF of coupling.
signoff's routing check holds nets with a non-default rule to the LEF's
spacing only, so these figures are the only reading of the rule.
The spine's own tree came out worse than in the clean sign-off run. The
tree builder's latest flop was 563.2 ps at SS before trimming (474.7 ps
before), the trim step added 61 ``BUFx2`` (12 before), five of them in
series ahead of one second-level buffer, and the latency match put nine
delay buffers on the H-tree (four before)::

    cts: trim pass 5, latest flop 559.9 ps at SS, 13 tree cells held back
    cts: spine 498.9 to 561.6 ps, taps 310.0 ps (spread 0.4), lane middle -4.9 ps later than the spine's at SS

Insertion rose to 538.8 ps (limit 600) and flop skew to 72.0 ps (limit 100).
The top's setup at the start of global-route repair was -167.1 ps (-104.3
ps before), and repair and the ECO stage's 52 flavour swaps closed it. The
placement that fed the tree differs from the clean run's because the lane's
Liberty changed. Why the builder's tree is 89 ps later has not been read.


Release bars
------------

From the working copy, with ``build/`` linked to this run's build, after
the lane's views and figures were committed::

    signoff run signoff/pce_lane.toml --release     -> SIGNOFF PASS pce_lane: 30 passed
    signoff run signoff/pce_top.toml --record       -> SIGNOFF PASS pce_top: 29 passed (with lock)

The top's figures were then committed (ab24067), and on the same
databases::

    signoff run signoff/pce_top.toml --release      -> SIGNOFF PASS pce_top: 30 passed


Stage times
-----------

At 8 threads, with other runs beside it: lane synthesis to views 29 min; top
placement 23 min, tree 38, global route 26, detailed route 67 (28 GB), ECO
7, abstract 21; the top's sign-off run 37 min beside ``make own_checks``.
