Top ECO repair and reroute with forced hold misses
==================================================

The ECO stage (``flow/eco.tcl`` at 4b24ae7) was run once at the top on copies
of the release sign-off run's ``12_route.odb`` and ``12_route.spef``, with the
lane views of the same run, on 4 threads. A copy of ``constraints/pce_top.sdc``
raised the hold uncertainty from 8 to 23 ps, so that the stage had to take its
repair-and-reroute branch. The value was read from the routed hold slack of
that database at FF with the uncertainty of 8 ps:

=========  ==============  ==============  ==============  ==============
Mode       Under 13 ps     Under 14 ps     Under 15 ps     Under 20 ps
=========  ==============  ==============  ==============  ==============
func       36              52              161             8,219
shift      0               1               16              591
=========  ==============  ==============  ==============  ==============

At 23 ps the stage read 161 hold misses in func and 16 in shift::

    mode   corner  setup_wns  setup_tns  count  hold_wns  count   slew    cap  clkslew
    func   slow         -7.9       -7.9      1      12.4      0      0      0        0
    func   fast        192.3        0.0      0      -6.3    161      0      0        0
    shift  slow       5466.9        0.0      0      15.7      0      0      0        0
    shift  fast       5682.0        0.0      0      -1.3     16      0      0        0

Result
------

The run was stopped at its limit of 100 minutes, in the third iteration of
the detailed route. No ``12_eco.odb``, routed figures or DRC report were
written.

==================================  ==========================================
Item                                Figure
==================================  ==========================================
Setup repair                        2 cells resized, -7.9 to +1.8 ps
Hold repair                         1,392 buffers counted by the repair,
                                    2,336 cells added (69,558 to 71,894),
                                    -6.3 to -2.4 ps, RSZ-0064, RSZ-0060
Legalisation                        2,337 cells, 8.4 um at most,
                                    check_placement clean
Nets rerouted                       every signal net (67,777 in the router)
Global route                        not timed, start of stage to detailed
                                    route about 9 minutes in all
Pin access, track assignment        5:50, 0:39
Iteration 0, 1, 2                   28:28, 31:38, 20:53 (24,317, 4,625,
                                    3,474 violations)
Iteration 3 at the stop             30%, 2,430 violations
Peak memory                         30,078 MB (router), 29,950 MB (samples)
DRC after, setup and hold after     not reached
DRT-1231                            not raised
==================================  ==========================================

The release route of the same layout on 8 threads took 19:04, 21:11 and 11:38
for the same iterations (23,483, 4,460 and 3,799 violations) and reached no
violation after 7:26 more, so this route took 1.5 to 1.8 times as long
per iteration. The whole stage would have needed an estimated two hours on
4 threads. Peak memory is the router's own report and a 30 s sample of the process
group.

Cause
-----

The branch caught RSZ-0060 as designed and went on to the reroute, but the
layout it rerouted already failed. The hold repair ran to its 5 ps margin in
one pass and found 8,219 endpoints under it, so the 2% cap ran out across
the margin before the 161 misses were closed, and two endpoints were left
at -2.4 ps. One of its buffers also broke setup. An HB4xp67 on the QN output
of ``u_back.u_prefix_sum.prior_read[0]``, which starts the carry chain into
``read_value[29:31]`` of every AXI summary, took 75.6 ps of delay on that
path::

    2    2.1   51.8   75.6  647.9 ^ hold23260/Y (HB4xp67_ASAP7_75t_L)
    ...
                             -26.4   slack (VIOLATED)

The stage judges the layout only after the reroute, so about 100 minutes of
routing would have gone into a layout with these figures (read again without
the reroute, on routed parasitics for the unchanged nets)::

    mode   corner  setup_wns  setup_tns  count  hold_wns  count   slew    cap  clkslew
    func   slow        -26.4     -256.3     12      12.4      0      0      0        0
    func   fast        192.3        0.0      0      -2.4      2      0      0        0
    shift  slow       5468.3        0.0      0      15.7      0      0      0        0
    shift  fast       5682.0        0.0      0       1.6      0      0      0        0

Fix
---

A change to the branch, kept out of the flow until it has been rerouted
once, was tried in three places. Hold is repaired to 0 ps
first and to the margin after, and the second pass gets what is left of the
2% cap once the cells of the first are counted. Setup is repaired again
after the hold repair, with the hold buffers kept. The layout is then judged on both modes and corners before any wire is removed,
and the stage stops with its record if anything still fails. Run up to the
reroute on the same input, the pass to 0 ps closed all 161 misses with 155
buffers, the pass to 5 ps stopped at the cap with 1,239 more at +1.5 ps,
and the second setup repair recovered the 12 endpoints with one threshold
swap:

==================  ===============  ===============
After repair        Stage as is      Changed
==================  ===============  ===============
Setup SS func       -26.4 ps (12)    +1.5 ps
Hold FF func        -2.4 ps (2)      +1.5 ps
Hold FF shift       +1.6 ps          +1.5 ps
Reroute             started          would start
==================  ===============  ===============

The judgement is the stage's own ``failing`` test. On the figures of the
unchanged repair above it returns 1, and on the changed one it returns 0.

Not checked
-----------

The changed branch was not rerouted at the top, so its routed figures, DRC
count and run time are unknown. Its hold of +1.5 ps is below the 5 ps margin,
and the lane's routed wires took about 4 ps of hold from its repair, so the
routed judgement may still find hold misses. The global route time was not
measured. The change is not in ``flow/eco.tcl``, whose swap branch built
release 1.1. The cap of ``repair_timing`` counts insertions and not cells, so
2% let in 2,336 cells (3.4%) at the top, and about 2,180 with the change.
