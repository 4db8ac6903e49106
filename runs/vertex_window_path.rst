Vertex window update off the gap subtraction
============================================

The top's whole sign-off run on the routed database (RTL of 74ba5a2) failed
setup at SS in mode ``func`` by 31.4 ps. Of its 202 failing endpoints, 90 are
``window_valid`` bits, all started at a ``waiting_pair`` bit, and three more
from the same start end at ``window_pair_end`` and one at ``vtx_ready``. The
flops carry the distributor's port names because synthesis names a flop by
the net that it drives, but they and the logic between them belong to
``pce_vertex_pipe``. From signoff's path report::

    -0.0314  slack (VIOLATED)
    u_front.u_distributor.waiting_pair[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)  0.5466
    _74089_/Y (XOR2x2_ASAP7_75t_L)                                          1.0080
    _74153_/Y (OR3x1_ASAP7_75t_L)                                           1.1118
    place11581/Y (BUFx6f_ASAP7_75t_L)                                       1.1871
    u_front.u_distributor.window_valid[23]$_SDFFE_PN0P_/D                   1.2922

The path is the subtraction of the window's end from the head pair, then the
test of the difference's upper 26 bits (``gap > 63``), then the fan-out of
that test to all 64 slot pairs. The end compare that decides whether the
pair is ignored ran beside it and was needed again at each slot. This logic
has been there since the vertex pipe was written, and the spine resizing did
not change it.


Change
------

The change is local to ``pce_vertex_pipe`` and keeps every output the same
in every cycle.

- A register ``window_far_end`` is loaded with the window's end plus 64 pairs
  whenever the end is written. A gap of a whole window or more is then
  ``pair >= window_far_end``, and the subtraction is gone. A pair below the
  end is ignored and skips nothing, so that case needs no test.
- The new window bits are formed as if the pair were taken, and the late
  ``ignored`` term only decides at the register whether they are written.
- The check that lets the next beat in (``vtx_ready``) is formed for a held
  and for an accepted head, and ``accept`` picks one at the end.

The second and third items came from measuring the first alone, which moved
the worst ``waiting_pair`` path to ``vtx_ready`` (slack from +73.5 to +25.0
ps in the synthesised netlist).


Timing
------

Both netlists are from ``make DESIGN=pce_top synth NUM_CORES=2``, timed in
``sta`` at SS with the cells' Liberty, ideal clocks, 30 ps of setup
uncertainty and no wires. The synthesised reset net is not yet buffered, so
paths from it were set false in that session. Figures are the worst path of
each group, with the cells between the two flops.

=======================================  ==================  ==================
Paths                                    Before (74ba5a2)    After
=======================================  ==================  ==================
``waiting_pair`` to ``window_valid``     779.2 ps, 22 cells  659.8 ps, 19 cells
``waiting_pair`` to ``window_pair_end``  769.2 ps, 18 cells  561.7 ps, 17 cells
``waiting_pair`` to ``vtx_ready``        830.2 ps, 29 cells  592.9 ps, 19 cells
any flop to ``vtx_ready``                857.0 ps, 27 cells  795.4 ps, 35 cells
any flop to the window clock gate        493.0 ps, 12 cells  538.2 ps, 17 cells
``vtx_data`` to ``vtx_ready``            550.2 ps, 8 cells   648.8 ps, 11 cells
=======================================  ==================  ==================

The last row includes the port's 380 ps input delay, and its slack is 247.5
ps after the change. The synthesised top grew from 47,008 to 47,369 logic
cells (13,301.2 to 13,321.8 um2), of which 26 are the new register's flops.

The top was not placed or routed again with this RTL, so the sign-off
figure of -31.4 ps still stands for the routed database. How much of the
120 ps gained at synthesis survives placement is not measured here.


Checks
------

``signoff run signoff/pce_top.toml --only lock,design,bench,coverage,mutants
-j 2`` on the changed RTL passed all five checks::

    PASS  coverage     3 of 3 items passed, 219 s
    PASS  bench        15 of 15 items passed, 219 s
    PASS  mutants      2 of 2 items passed, 716 s
        note: survivor 92 (control): rtl/pce_vertex_pipe.sv:162: u_front.u_vertex_pipe.next_near_start stuck at 0

==============================  ================  =========
Figure                          Before (74ba5a2)  After
==============================  ================  =========
``triangles_per_cycle``         4.00              4.00
Lines and branches covered      100% and 100%     100% and 100%
Mutants caught, all             27 of 30          27 of 30
Mutants caught, control         20 of 20          19 of 20
Latency, worst                  17 cycles         17 cycles
==============================  ================  =========

``tests/latency/run.sh`` gave::

    peak rate: 1184 triangles measured, latency 15 to 17 cycles, over edges 19 to 317
    one survivor in 20: 59 triangles measured, latency 14 to 17 cycles, over edges 369 to 669
    single triangle: 1 triangles measured, latency 15 to 15 cycles, over edges 745 to 745
    LATENCY PASS

The control survivor is new. Held at 0, ``next_near_start`` can lower
``vtx_ready`` behind a beat whose pair lies within the first window while the
look-ahead still belongs to the other draw, so the port takes the next beat
later. The vertex data and the results are unchanged, and no run of the
bench checks ``vtx_ready`` cycle by cycle in that case. It needs a better
test, which has not been written yet.

Not run with this RTL: placement, routing and the whole sign-off run of the
top, gate-level simulation and equivalence.
