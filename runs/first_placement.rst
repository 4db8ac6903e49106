First placement of both levels
==============================

Both levels were built with ``make DESIGN=pce_top report NUM_CORES=8`` from
commit e72a2eb, which first builds the lane through detailed placement and
its timing and abstract views, then the top on those views. Timing is at SS
with placement parasitics, ideal clocks, scan flops swapped in, clock gates,
5% derates (10% on the typical-only macros) and 30 ps of setup uncertainty.

=======================  ==============  ==================
Figure                   ``pce_lane``    ``pce_top``
=======================  ==============  ==================
Synthesised cells        20,693          62,731
Placed cells (no taps)   22,002          68,733
Flops                    4,470           12,045
Die (um)                 76.95 x 114.84  233.23 x 356.13
Starting utilization     0.520           0.618
Placed utilization       0.578           0.639
SLVT share               0%              1.2%
Setup WNS func (ps)      +65.1           -9.4
Setup TNS func (ps)      0               -16.8
Setup WNS shift (ps)     +5,780          +5,559
Hold WNS SS / FF (ps)    +28.2 / -8.9    +23.5 / -14.5
Placement run time       74 s            779 s
=======================  ==============  ==================

Both levels are within the 5% of the period (47 ps) that a placed design
may miss by before the clock tree. The lane's worst path runs from the edge
vectors into the first stage of the Booth multiplier
(``u_edge_vectors.y1_y0`` to ``u_mul_right.partial_sum``). The top's worst
path is the prefix sum's running survivor count::

    Startpoint: u_back.group_count[0]$_SDFFE_PN0P_
    Endpoint: u_back.u_prefix_sum.prior_kept[31]$_SDFFE_PN0P_
      894.1   data arrival time
      913.0   clock edge less uncertainty

Hold misses at FF are on the register files' data inputs in the lane and on
short spine paths at the top. They are left to hold repair after the clock
tree, which has not been built yet.

The top is four times the plan's 14,000 cells, so the sign-off ``size``
check will fail until the spine shrinks (listed in ``signoff/pending``).
Every flop carries the synchronous reset that the plan requires, and with
the kit's QN-only flops that costs about two cells a flop. The four result
FIFOs hold 4,752 flops and the lanes' dispatch queues 2,156. The residency
range checks take about 9,300 cells.

.. image:: pce_lane_placed.png
   :width: 45%

.. image:: pce_top_placed.png
   :width: 45%

Not run: clock tree synthesis, hold repair, routing, parasitic extraction
and every sign-off check but lock, design, bench, mutants and the early
constraint checks.
