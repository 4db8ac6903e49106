Top third closure run
=====================

The top was rebuilt from synthesis on the lane of the lane closure run,
with ``make DESIGN=pce_top scan NUM_CORES=8`` and ``make DESIGN=pce_top
final views NUM_CORES=8``. Synthesis, placement and the clock tree ran at
commit 6946eef. Global routing and every later stage ran at commit 369763a.
Between the two, commit 41d7de5 withdrew an assertion from the RTL, which
changes no logic but changes the netlist that Yosys writes, so ``make`` at
369763a or later synthesises a netlist with other gate names and a
different mapping (50,446 cells instead of 50,581). The sign-off runs below
ran at commit 6ac2a27 on this layout, and their ``rtl`` check proves the
layout's netlist equal to that commit's RTL.

The run carries three changes:

- The index input register's clock gate opens on ``idx_ready`` (a
  register) instead of ``idx_valid & idx_ready``. In the second closure run
  the port's input delay, a buffer and an AO21 reached the gate's enable,
  whose clock arrives 217 ps before the spine's reference flop, and setup
  missed by 6.0 ps. The reason, from that run's sign-off report::

      Startpoint: idx_valid (input port clocked by clk)
      Endpoint: u_front.u_idx_input.u_beat_gate.u_icg
                (rising clock gating-check end-point clocked by clk)
                                    0.5100    0.9778 v input external delay
           1   22.8410    0.0662    0.0496    1.0275 v idx_valid (in)
           3    4.0320    0.0180    0.0359    1.0634 v input312/Y (BUFx6f_ASAP7_75t_SL)
           1   15.8744    0.0766    0.0442    1.1076 v _78843_/Y (AO21x2_ASAP7_75t_SL)
                          0.0876    0.0158    1.1234 v u_front.u_idx_input.u_beat_gate.u_icg/ENA
                    0.0349    0.0068    1.1936 ^ u_front.u_idx_input.u_beat_gate.u_icg/CLK
                                             -0.0060   slack (VIOLATED)

  A held beat leaves on every cycle with ``idx_ready`` high, so the
  register is free whenever the gate opens, and a cycle without
  ``idx_valid`` loads a payload that ``beat_valid`` marks empty. With the
  held-beat ready term replaced by the empty one, 11 of the 15 bench runs
  fail on the scoreboard's line and record checks. An assertion of the
  same rule in the RTL fired at time 0 in the lane's gate-level runs from
  all ones, before the bench's reset, and was withdrawn (41d7de5). Bench,
  coverage, mutants (top 28 of 30 and 20 of 20), latency (15 to 17 cycles)
  and reset were run again on the new RTL and pass.
- After the repairs' incremental routes, the guides of a trunk or H-tree
  net that leave M6 and M7 away from its pins are replaced by a pin stack,
  an M6 hop and one M7 column (``flow/tree_guides.tcl``). In this run no
  net needed it: the check found 0 guides off M6 and M7 on the new global
  route, where the last run's had 10 on the west branch.
- The spine tree's clock nets route without the tree builder's
  double-spacing rule. (This record first said that the trunk and H-tree
  keep the rule. They never had one: the tree script creates their nets
  without a rule, and none of the 13 carries one in the tree stage's
  database, so they run at minimum spacing beside signal wires.) The first
  global route of this run, with the rule, held overflow around the result
  FIFOs' entry clocks, and after every 50 passes the router dropped the
  rule from one more net (13 GRT-0273 warnings in 42 minutes, not
  converged). It was stopped and started again from the tree stage with
  the change, and its first route then ended after 2 passes.


Stages
------

========================  ====================================================
Stage                     Result
========================  ====================================================
7 placement               21 min (the function checks ran beside it)
10 clock tree             31 min; setup repaired to +0.1 ps (607 endpoints
                          at the start, -97.5 ps), 4,187 hold buffers
11 global route           24 min; overflow 0; setup -9.0 ps at SS after
                          repair to a 20 ps margin, hold +7.8 ps at FF
12 detailed route         53 min, 29.7 GB; 23,544 violations after the first
                          pass, 0 at the end; setup -0.4 ps at SS, hold
                          +2.6 ps at FF (flow's own report)
12 ECO                    6 min; 37 cells swapped from L to SL, setup -3.7
                          ps (4 endpoints) to +3.3 ps, no reroute
14 final                  setup +2.1 ps at SS, hold +16.6 / +5.0 ps (SS / FF)
========================  ====================================================


Sign-off runs
-------------

The lane's whole run at commit 41d7de5, on its layout of the lane closure
run::

    SIGNOFF PASS pce_lane: 30 passed; not applicable: frozen, antenna, levels, faults

A first lane run at commit 6946eef failed ``gatesim`` on the assertion
above. A first top run stopped at its ``slack`` check, whose only failure
was the pending row of the old setup miss, now met; the row was removed and
the whole run started again::

    PASS  slack        36 of 36 items passed, 325 s
    PASS  clocks       10 of 10 items passed, 1076 s
    PASS  routing      6 of 6 items passed, 1169 s
    PASS  ir           2 of 2 items passed, 1199 s
    PASS  mutants      2 of 2 items passed, 1596 s
    PASS  drc          3 of 3 items passed, 1786 s
            note: the deck ran on 173 of the die's 864 windows; --seed draws others
    PASS  rtl          6 of 6 items passed, 1792 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS pce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Slack at the top: setup +2.1 ps at SS (``axi_bvalid`` into the AXI master's
outstanding count), hold +16.6 / +5.0 ps at SS / FF (``vtx_data`` into the
distributor's ``waiting_pair``). The IR check read 1.22% on VDD and 1.10% on
VSS, 1.63% and 1.49% with the lane's 0.41% and 0.39%. Power is 301.3 mW at
TT on the workload. Clock-pin slew at TT is 51.4 ps at most.


Own checks
----------

``make own_checks`` on this layout: cell shares, flat timing in three of the
four sessions, the clock check at both levels, the placement of two copies
of the abstract, scan shift (20 chains of the top, 4 of the lane), reset and
latency pass. Two fail:

- Flat timing, ``func`` at FF: hold -2.5 ps from ``vtx_data[130]`` to
  ``waiting_pair[20]``, and -0.7 and -0.2 ps from ``idx_data[11]`` and
  ``idx_data[12]`` into the index input register. Sign-off reads +5.0 ps
  on the same path. The port budgets are set from the clock pin nearest the
  mean arrival of every register that the session sees. Flat, the mean
  takes in the lanes' 17,880 registers, which arrive 13 ps (FF) and 26 ps
  (SS) before the spine's, and the pin chosen at FF is
  ``u_back.g_result[0].u_result_fifo.g_entry[3].value[18]$_DFF_P_/CLK``.
  In the flow and in sign-off the lanes are Liberty views, and the mean is
  the spine's alone. The flat reading therefore puts the input ports'
  minimum delay earlier, by 7.5 ps at FF and 15.4 ps at SS on this path
  (flat hold +1.2 ps at SS, sign-off +16.6 ps). The flow repairs hold to
  the second reading. The offset itself comes from the tree: the top's tree
  script matches the middle of the spine's arrival range to the middle of
  the range in the lane's ``clock_insertion.txt``, which counts 4,476 clock
  pins against the lane's 4,470 flops and runs from 205.9 to 273.3 ps at
  SS. Read on the lane alone after this run, its 4,470 flops span 205.9 to
  232.8 ps and the six further pins are the register files' read clocks
  (``rclk``) at 254.2 to 273.3 ps. They raise the lane's middle by 20 ps,
  and the top's tree then clocks the spine that much later than the lanes'
  flops. Matching the flops alone has not been tried.
- H-tree layers: 3 of 249 shapes off M6 and M7, all on ``clknet_clk_trunk_1``,
  an M5 jog of 0.128 um with its two vias at x 116.9 um, y 104.7 um. The
  west branch now runs on M7 from the bar to both taps (see the clock-net
  picture).

================================  =====================  =====================
Figure                            ea4a60e                6946eef / 369763a
================================  =====================  =====================
Setup WNS, SS, func               -6.0 ps, 1 endpoint    +2.1 ps
Hold, SS / FF                     +26.3 / +5.7 ps        +16.6 / +5.0 ps
IR drop VDD / VSS                 1.22 / 1.65%           1.22 / 1.10%
IR drop with the lane's           1.63 / 2.04%           1.63 / 1.49%
Flat setup, SS, func (own)        +2.7 ps                +6.2 ps
Flat hold, SS / FF, func (own)    +12.2 / +5.7 ps        +1.2 / -2.5 ps
Insertion, SS / FF (own)          469 / 286 ps           476 / 290 ps
Skew both levels, SS / FF (own)   64.6 / 42.1 ps         68.7 / 43.4 ps
Tap spread, SS / FF (own)         5.1 / 5.1 ps           4.2 / 2.8 ps
Worst clock-tree pin slew, SS     52.4 ps                57.2 ps
H-tree shapes off M6 and M7       10 of 249              3 of 249
SLVT share, top (own)             4.01%                  5.50%
Hold buffers, top (own)           4.20%                  4.68%
Cells after routing               62,710                 63,269
Power, TT, workload               302 mW                 301.3 mW
Global route / detailed route     57 / 103 min           24 / 53 min
================================  =====================  =====================

Port budgets (``make port_budgets``, the table in the integration notes):
every flat slack through the lane pins is positive. The spine's share of the
results now overruns its 700 ps by 5.0 ps at SS (43.3 ps before), through
the result FIFOs' entry gates, whose enables wait on the empty-FIFO bypass
and whose clock runs about 100 ps ahead of their registers. The scan inputs'
spine share overruns 566 ps by 58.7 ps. It holds the top port's own 377 ps
budget as well, and in the second closure run 36.9 ps of such an overrun
was the offset between that budget's reference pin and the lane's mean
arrival, the rest the route to lane 3; this run's paths were not read. Spine hold shares of the results and credits are
down to -19.8 ps, from capture registers clocked 36 to 43 ps after the
lanes' mean.


Not checked
-----------

``make signoff`` was not run from a clean checkout: the lane's stages were
reused, and the top's stages were run by hand as above. The top's rebuilt
LEF was read only by ``scripts/place_twice.tcl``. The drc deck covered 173
of the top's 864 windows.
