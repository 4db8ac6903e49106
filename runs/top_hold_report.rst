Top routed hold: flow report against sign-off
=============================================

On the routed top of commit d752516, sign-off read hold -1.3 ps at FF on
one path, where the flow's final report had read +2.5 ps::

    hold/func/FF fail -0.001264 ns (at least 0), vtx_data[115] to
    u_front.u_distributor.waiting_pair[5]$_DFF_P_/D; 1 of 26024 endpoints miss

Both sessions read the same parasitics. The flow's ``14_final.spef`` and
sign-off's ``FF.spef`` differ only in the ``*DATE`` line, so the via
resistances, the corner's libraries and the lane's fast view were not the
cause. The difference lies in the input delay. The SDC's port budgets
count from the register nearest the mean clock arrival (``at_mean_arrival``),
and that register depends on the corners loaded and on the parasitics
present when the SDC is read. Sign-off reads the SPEF, then the SDC with one
corner loaded, then the SPEF again. The flow's final stage read the SDC
with both corners and no parasitics, and extracted afterwards.

The path was timed in openroad on ``14_final.odb`` with that SPEF in four
sessions:

==========================================  ===========================================  ==============  ==========  ==========
Session                                     Reference clock pin                          Reference, FF   This path   Worst, FF
==========================================  ===========================================  ==============  ==========  ==========
SS and FF, SDC before the SPEF (old flow)   ``g_result[3]...g_entry[3].value[0]``        258.0 ps        +5.8 ps     +2.5 ps
SS and FF, SPEF, SDC, SPEF                  ``g_queue[3]...g_slot[1].data[97]``          251.1 ps        -1.1 ps     -1.1 ps
FF alone, SPEF, SDC, SPEF                   ``g_result[3]...g_entry[5].value[60]``       250.9 ps        -1.3 ps     -1.3 ps
sign-off                                    ``g_result[3]...g_entry[5].value[60]``       250.9 ps        -1.3 ps     -1.3 ps
==========================================  ===========================================  ==============  ==========  ==========

The old flow referred the vertex inputs to a register 7 ps later at FF, so
the launch of every input path moved 7 ps later and hold looked better by
that much. Reading the SDC after the SPEF removes most of the gap, and one
corner a session removes the rest.

Fix
---

``flow/final.tcl`` now only writes the database, netlist, DEF and SPEF. The
routed figures come from ``flow/routed_report.tcl``, one session a corner
(``make`` targets ``reports/14_final_slow.txt`` and ``14_final_fast.txt``),
in sign-off's order. ``stage_report`` reports the corners that are loaded.
On the same database:

=====================  ===================  ==================  =========
Figure                 Old final report     Per-corner report   Sign-off
=====================  ===================  ==================  =========
setup SS, worst        -31.4 ps             -31.4 ps            -31.4 ps
setup SS, total        -2,658.8 ps          -2,160.3 ps         -2,160 ps
hold SS                +16.9 ps             +16.4 ps            +16.4 ps
setup FF               +168.4 ps            +177.0 ps           +177.0 ps
hold FF                +2.5 ps              -1.3 ps             -1.3 ps
=====================  ===================  ==================  =========

The repair stages (tree, global route) still time both corners in one
session with the SDC read before their parasitics, so their input
references can differ from sign-off's by a few picoseconds. The hold margin
of 10 ps was left as it was, since a new route of the top was not run to
test a larger one. Mode shift was not timed by the new report.
