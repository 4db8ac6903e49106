Release 1.1, second sign-off build
==================================

The build of the release 1.1 sign-off run was copied and made again at
cae9916 with ``NUM_CORES=8``. Make redid every stage whose inputs had
changed by content. That was every stage of the lane from the floorplan,
since its SDC changed, and every stage of the top from synthesis, since its
settings changed. The lane's synthesis was kept, because its inputs were
the same. ``signoff run --record`` on each level, the figures committed
(bd9f379, e84cace), and one ``make -j 2 signoff NUM_CORES=8`` at e84cace
followed in the same build. This is not a make from an empty ``build/``,
which takes about five hours. It has not been run at these commits.

Against the first release 1.1 run the flow took in four changes:

- The top's SDC makes the setup of ``scan_in`` false in ``func``, with the
  same fanout check as the lane's (412352d).
- The lane's results are split 753 / 160 ps, and the top clock's spread at
  SS is 30 ps, both from the first run's flat figures (5efe17c).
- The top's placement repair has a fanout limit of 32 (a8663ec).
- The top's sign-off configuration lists ``scan_in`` into the lanes as a
  static crossing (c03ac3d).


Results
-------

``make -j 2 signoff NUM_CORES=8`` at e84cace (8c87fa6 landed during it and
changed only documents and the own checks' pending rows) redid the lane's
stages up to the scan chains, since an own-check run in between had placed
the lane at 6 threads, and kept every later stage of both levels, whose
inputs were equal by content. Both sign-off runs passed, and one own check
failed::

    SIGNOFF PASS pce_lane: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS pce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    fail: 9 of 266 shapes of the trunk and H-tree lie off M6 and M7 away from a pin
    htree_layers: FAIL

So make ended in an error. ``signoff run --release`` then gave SIGNOFF PASS
at both levels (30 checks each, ``lock`` included) on the same databases,
from the working copy with ``build/`` linked to this build. Every other own
check passed: flat timing and the port budgets in both modes at both
corners, the clock checks at both levels, cell shares, the floorplan (15,909
checks), the abstract placed twice, scan shift (4 and 20 chains), reset and
latency.

=================================  =======================  ========================
Figure                             First release 1.1 run    This build
=================================  =======================  ========================
Lane setup, SS                     +17.6 ps                 +1.8 ps
Lane hold, SS / FF                 +31.7 / +10.0 ps         +29.2 / +6.6 ps
Lane IR drop, VDD / VSS            0.429 / 0.390%           0.452 / 0.390%
Top setup, SS                      +4.6 ps                  +13.9 ps
Top hold, SS / FF                  +20.2 / +5.2 ps          +30.5 / +8.7 ps
Top IR drop, VDD / VSS             1.22 / 1.10%             1.22 / 1.10%
Top slew, FF                       43 pins, 412.6 ps worst  none over 320 ps
Top clock pin slew, TT             42.8 ps                  47.4 ps
Top port skew, SS                  27.0 ps                  20.8 ps (limit 47.2)
Top power, TT                      301.3 mW                 301.8 mW
Top cells after routing            63,234                   63,756
Flat setup, SS / FF (own)          -4.3 / +215.6 ps         +13.9 / +196.7 ps
Flat hold, SS / FF (own)           +20.7 / +5.5 ps          +30.5 / +9.5 ps
Flat hold in shift, SS / FF (own)  +31.9 / +9.3 ps          +32.7 / +9.5 ps
Insertion, SS (own)                384.2 to 439.6 ps        400.3 to 448.2 ps
Insertion, FF (own)                233.7 to 270.7 ps        242.9 to 273.7 ps
Flop skew, SS / FF (own)           55.3 / 37.0 ps           47.9 / 30.8 ps
Tap spread, SS / FF (own)          2.7 / 1.8 ps             4.4 / 2.7 ps
Worst tree pin slew, SS (own)      52.5 ps                  52.6 ps
=================================  =======================  ========================

Signoff's figures come from the two ``--record`` runs. The own checks come
from ``make own_checks`` in this build.


Slew on one spine net
---------------------

In the first run one placement buffer (``place11561``, ``BUFx24``) drove 84
``AO221`` pins within 28 x 21 um. The router strung them as a chain, and the
far loads reached 412.6 ps at FF against 320 ps. The net was made by the
placement stage's repair, and nothing in the flow limited a net's
fanout, because neither Liberty nor the SDC sets one. In that placement 323
nets had more than 32 loads, and after global routing 178 nets still had
more than 40 pins.

The top's placement repair now sets a fanout limit of 32 before its
``repair_design`` (the flow's own limit, not an SDC constraint). It found
520 such nets and put 731 buffers on them, and the timing repair that
follows ended at -10.6 ps (-46.2 ps in the first run). After
routing no pin exceeds the slew limit at either corner. The ECO stage then
took its swap branch for one setup endpoint::

    eco pce_top: 11 cells swapped from L to SL on the routed wires of 12_route.odb, no reroute
    func   slow         -5.5       -5.5      1      30.5      0      0      0        0   (before)
    func   slow         13.9        0.0      0      30.5      0      0      0        0   (after)

The reroute branch of the ECO stage did not run, so its defects stay as
the run record "Top ECO repair and reroute with forced hold misses" lists
them.


Port budgets
------------

Flat timing of the first run's layout gave the results' lane side 155 ps
and the spine side 749 ps at SS in ``func``, with 9 ps of the 913 ps left.
The split is now 753 / 160 ps, the remainder shared equally. Half the
early-to-late range at the lanes' flops was 29.5 ps at SS and 17.0 ps at
FF on that layout (mean arrivals from 382.9 to 441.8 ps at SS). The SDC
takes 30 ps at SS and keeps 21 ps at FF, where the spread sets only hold.
In this build the lanes' mean clock arrival is 424.1 to 428.5 ps at SS.

The lane's own sign-off reads setup +1.8 ps, on its outputs, and the flat
split gives the lane's share of the results +5.6 ps, so the two readings
lie 3.8 ps apart (11 ps in the first run). Every share is positive at both
corners in both modes:

==========================  ======  ======  ======
Results, ps                 Spine   Lane    Flat
                            share   share   slack
==========================  ======  ======  ======
setup, func, SS             +22.6   +5.6    +38.6
hold, func, SS              +28.6   +24.8   +55.0
hold, func, FF              +26.5   +3.8    +32.6
hold, shift, FF             +55.2   +7.4    +65.0
==========================  ======  ======  ======

The whole table is in the integration notes, section "Port budgets of the
lane".


Flat scan input
---------------

The first run's worst flat setup path, ``scan_in[17]`` to a lane flop's SI
pin at -4.3 ps, is false in ``func`` in the lane's SDC. The top's SDC now
makes the same exception, after walking the fanout of every ``scan_in``
port through buffers. The walk ends on 4 SI pins of the spine's chains and
16 ``scan_in`` pins of the lanes, and it stopped the session when the
lanes' branch was taken out. Signoff's crossing search then reads
``scan_in`` as an asynchronous input, and its 16 crossings into the lanes
are listed as static with that reason. Flat setup in ``func`` at SS is now
+13.9 ps, the same path as signoff's worst.


Spine clock tree
----------------

=====================================  ===============  ===============
Figure, SS unless named                First run        This build
=====================================  ===============  ===============
split buffers (most in series)         26 (1)           28 (1)
latest flop before trimming            468.6 ps         476.5 ps
trim buffers                           13               22
H-tree delay buffers                   3                4
setup at the start of the tree's       -115.1 ps        -162.1 ps
repair
setup at the start of global-route     -76.9 ps         -112.0 ps
repair
setup after routing, after the ECO     +3.4, +4.6 ps    -5.5, +13.9 ps
insertion, routed (own)                384.2 to 439.6   400.3 to 448.2
flop skew, SS / FF (own)               55.3 / 37.0 ps   47.9 / 30.8 ps
tap spread, SS / FF (own)              2.7 / 1.8 ps     4.4 / 2.7 ps
=====================================  ===============  ===============

The tree's repair started lower, at a result FIFO gate's enable
(``g_result[0].u_result_fifo.g_entry[6].u_gate.u_icg/ENA``), where the
first run's began on a distributor flop. Why it started lower was not
traced; the repairs closed it.

The fourth H-tree delay buffer's net, ``clknet_clk_delay_3``, was routed
on three M6 tracks joined by three short M5 jogs (0.13 to 0.32 um, with
their vias) between x = 104.9 and 117.3 um, in the spine. ``make
htree_layers`` counts 9 of 266 shapes off M6 and M7 away from a pin and
fails::

    clknet_clk_delay_3  wire  M5  108.876  122.256  108.876  122.512  OUTSIDE
    fail: 9 of 266 shapes of the trunk and H-tree lie off M6 and M7 away from a pin

Its global-route guides lie on M6 and M7 but for the pin stacks at its three
pins, so the jogs come from the detailed router. The M6 run changes track
three times between the delay buffer beside the trunk and the two branch
buffers, and the router stepped down to M5 for each change. Why it did not
step on M7 was not read, and no cure was tried: the net's route would have
to be drawn on one M6 track, or given M7 guides for the steps, and checked
in a detailed route of the top. This is open.


Tap spread
----------

On the first run's layout the spread was traced tap by tap, at the tree
stage on placement estimates and routed on the SPEF, at the same point
that ``scripts/clock_check.tcl`` reads. The two H-tree branches route
alike, 124.9 um of M7 with the same three via stacks each and 1.85 kOhm,
but they extract at 17.2 fF (east) and 15.1 fF (west). Two M5 result nets
run under the east branch for about 109 um, and one result net runs on the
nearest allowed M7 track beside the west branch. The branch buffer, the
branch wire and the tap buffer's input slew put lanes 0 and 1 about
2.4 ps behind lanes 2 and 3. The estimate gives both branches 21.6 fF, so
the tree stage cannot see it. Scaling the east branch to the west's
capacitance left 0.8 ps. Removing 11 neighbouring nets' wires moved the
imbalance to the other side (2.4 ps), since supply straps and the other
wiring still differ by 2 to 3 fF. Only a grounded shield on both sides
would match the two branches, and the flow has no step for it. The double
spacing already limits one full-length neighbour to about 5 to 6 fF, about
6 ps a side, inside the 15 ps limit. In this build the spread is 4.4 ps at
SS.


Crosstalk bound
---------------

``make clock_crosstalk`` scales every coupling capacitance of the clock
nets by 0 or 2 where the aggressor's switching window overlaps the clock
edge at the victim, and times the worst paths again. On this build::

    SS      worst setup              +13.9         -6.3
    SS      worst hold               +30.5        +14.8
    FF      worst hold                +9.5         +2.3
    fail: SS setup bound -6.3 ps, u_front.u_distributor.u_assembly.index_size32$_SDFFE_PN0P_/QN -> u_front.u_distributor.g_queue[1].u_queue.g_slot[0].data[6]$_DFF_P_/D

The setup bound (-6.9 ps in the first run) and the hold bound at FF
(+0.0 ps before) stay on distributor and result FIFO paths. The bound is
not fixed, since the spine tree's upper levels have no shield and their
double spacing is all the flow gives them; it stays open.


Not run or open
---------------

- A make from an empty ``build/`` at these commits.
- ``make htree_layers`` fails on the M5 jogs above.
- The ECO stage's reroute branch, whose defects are listed in its own run
  record.
- Mode ``shift`` and the TT corner in the tap-spread trace.


Stage times
-----------

At 8 threads: lane floorplan to views 31 min; top placement 14 min, tree
16, global route 29, detailed route 56 (29.9 GB), ECO 7 (2.6 GB), final 4,
abstract 13. The top's ``--record`` run took 29 min, the
lane's 14 min. Beside them ran a placement trial of the top at 4 threads,
CI on a clone of bd9f379 (14 min) and the tap-spread trace.
