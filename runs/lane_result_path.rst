Lane result path through the prefix sum
=======================================

Flat timing of the routed top (flow of commit d752516; slow corner, mode ``func``,
extracted parasitics) failed on the path from the lanes' result registers to
the survivor bus::

    setup, lanes to spine: worst slack -22.3 ps (13 s)
         -22.3  u_lane0/res_valid$_SDFF_PN0_/QN -> u_back.group_index[51]$_DFF_P_/D
                arrival 1286.4, required 1264.1, capture clock 371.9, clock skew 127.1

The result leaves the lane pin at 598.5 ps and reaches ``group_index[51]`` at
1286.4 ps, so the spine spends 688 ps on it over 22 cell levels and a buffer
of fanout 31. A session of ``scripts/timing_session.tcl`` on the same database,
timing every path through the lanes' ``res_*`` pins, also found 29 clock gate
enables of the result FIFO entries failing, worst -26.5 ps at
``g_result[0].u_result_fifo.g_entry[10].u_gate.u_icg/ENA``. These gating
checks do not appear in the lanes-to-spine group of the flat timing report.


Cause and fix
-------------

The prefix sum rotated the heads by ``turn``, ran the take chain, counted the
survivors ahead of each head, compared the count with each slot and rotated
the selects back by ``turn`` before they fanned out to the 96 bits of each
slot. The enables of the FIFO entries and the FIFO count wait on ``pop``,
which came out of the same chain, and the count added or subtracted only after
``pop`` was known.

The prefix sum now takes and ranks the heads for each of the four values of
``turn`` in parallel, straight from the lane-ordered heads, and the registered
``turn`` picks one set of selects and pops at the end. ``space`` is no longer
part of the selects, because ``group_index`` is only loaded through the clock
gate that ``space`` enables. The group counts are formed in lane order, which
gives the same sums. The result FIFO forms its next count for both values of
``pop`` first, so that ``pop`` only picks one of them. No register was added
or moved, so the latency is unchanged.

Old and new modules were compared with Yosys (``equiv_make``,
``equiv_simple -seq 2``, ``equiv_induct -seq 2``), the survivor bus clock gate
written as a load enable on both sides. Every output and register was proved
equal: 626 in the prefix sum and 1,381 in the result FIFO. A version whose take
chain ignored tokens failed this comparison with 388 unproven outputs and
registers. The comparison script is not part of the repository.


Results
-------

Synthesis (``make DESIGN=pce_top synth``) before and after the change, timed
with OpenSTA on ``1_synth.v`` against the SS Liberty of the flow, the lane's
slow view and ``constraints/pce_top.sdc`` in mode ``func``, with ideal clocks
and no wires. Each row is the worst path through the lanes' ``res_*`` pins to
the named endpoints.

==============================  ===============  ===============
Endpoint                        Before (ps)      After (ps)
==============================  ===============  ===============
``group_index``, arrival        749.5            555.2
``group_index``, spine part     679.8            471.8
``group_index``, cells          24               15
FIFO ``count``                  732.7            607.8
FIFO write pointer              708.0            586.3
FIFO entry gate ``ENA``         684.3            559.4
FIFO read select                632.1            562.8
prefix sum group counts         646.2            624.0
==============================  ===============  ===============

Of the 15 cells on the new ``group_index`` path, 4 are buffers. The worst
slack through the lane pins rises from 154.7 to 273.2 ps and now ends on the
group counts. The spine grows from 47,008 to 47,433 logic cells.

``signoff run signoff/pce_top.toml --only lock,design,bench,coverage,mutants``
passed every check. The bench prints ``FIGURE triangles_per_cycle 4.00`` as
before, coverage is 100% of lines and branches, and 27 of 30 and 20 of 20
mutants are caught, with the same three survivors as before.
``tests/latency/run.sh`` passes with a worst latency of 17 cycles, as before,
and ``tests/reset/run.sh`` passes.

The flow was not run past synthesis with this change, so the routed slack of
these paths has not been measured.
