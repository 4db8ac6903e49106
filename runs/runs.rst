Runs
====

Each row is one run of the flow, named by the commit it was made from. WNS,
TNS and hold are at the slow corner (SS, 0.63 V, 100 C) in mode ``func``,
with placement parasitics and ideal clocks, from ``build/LEVEL/reports``,
except routed rows, whose figures are signoff's on extracted parasitics
(the lane of e7647af: sta on the flow's own SPEF). Routed rows give hold
at SS and FF.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS SS / FF (ps)
     - Overflow
     - DRC
     - Placed area (um2)
     - Die (um)
     - Record
   * - ``pce_top``
     - daf1217 from an empty build, moved to bb42986 (same netlists)
     - routed, ECO (nothing to repair), GDS, views, whole sign-off run: PASS, also with the release bars; every own check passes
     - +1.3
     - 0
     - +25.3 / +4.2
     - 0
     - 0 (flow); drc PASS on 173 of 864 windows
     - 9,664 (cells after routing)
     - 233.23 x 356.13
     - `Fifth build, from an empty build <fifth_build.rst>`_; signed off again at eaeac25 (`Assertion arming and sign-off at eaeac25 <assertion_arming.rst>`_)
   * - ``pce_lane``
     - daf1217 from an empty build, moved to bb42986 (same netlists)
     - routed, GDS, views, whole sign-off run: PASS, also with the release bars; equal to the fourth release 1.1 build's lane
     - +1.8
     - 0
     - +29.2 / +6.6
     - 0
     - 0
     - 3,682 (cells after routing)
     - 76.95 x 114.84
     - `Fifth build, from an empty build <fifth_build.rst>`_; signed off again at eaeac25 (`Assertion arming and sign-off at eaeac25 <assertion_arming.rst>`_)
   * - ``pce_top``
     - 87ea3fe from an empty build
     - global route with 589 flavour swaps (figures from its stage report, global-route parasitics, propagated clocks); detailed route killed by the kernel for memory
     - -6.7
     - -8.1
     - +32.9 / +10.7
     - 0
     - not routed
     - not routed
     - 233.23 x 356.13
     - `Release 1.1, fourth sign-off build, from an empty build <release_1_1_fourth_build.rst>`_
   * - ``pce_top``
     - 34da15d from an empty build (release 1.1)
     - routed, ECO (115 flavour swaps), GDS, views, whole sign-off run: PASS, also with the release bars; H-tree layers fail on one M5 jog (own check)
     - +4.0
     - 0
     - +25.6 / +4.9
     - 0
     - 0 (flow); drc PASS on 173 of 864 windows
     - 9,662 (cells after routing)
     - 233.23 x 356.13
     - `Release 1.1, fourth sign-off build, from an empty build <release_1_1_fourth_build.rst>`_
   * - ``pce_lane``
     - 34da15d from an empty build (release 1.1)
     - routed, GDS, views, whole sign-off run: PASS, also with the release bars; equal to the third build's lane
     - +1.8
     - 0
     - +29.2 / +6.6
     - 0
     - 0
     - 3,682 (cells after routing)
     - 76.95 x 114.84
     - `Release 1.1, fourth sign-off build, from an empty build <release_1_1_fourth_build.rst>`_
   * - ``pce_top``
     - 8c4fcdc from an empty build
     - routed, ECO (11 flavour swaps), GDS, views, whole sign-off run: PASS, also with the release bars; H-tree layers fail on two M5 jogs at the root (own check)
     - +12.4
     - 0
     - +31.1 / +8.4
     - 0
     - 0 (flow); drc PASS on 173 of 864 windows
     - 9,658 (cells after routing)
     - 233.23 x 356.13
     - `Release 1.1, third sign-off build, from an empty build <release_1_1_third_build.rst>`_
   * - ``pce_lane``
     - 8c4fcdc from an empty build
     - routed, GDS, views, whole sign-off run: PASS, also with the release bars; equal to the second build's lane
     - +1.8
     - 0
     - +29.2 / +6.6
     - 0
     - 0
     - 3,682 (cells after routing)
     - 76.95 x 114.84
     - `Release 1.1, third sign-off build, from an empty build <release_1_1_third_build.rst>`_
   * - ``pce_top``
     - cae9916, continuing the release 1.1 sign-off run's build from synthesis
     - routed, ECO (11 flavour swaps), GDS, views, whole sign-off run: PASS (``--record``); H-tree layers fail on three M5 jogs (own check)
     - +13.9
     - 0
     - +30.5 / +8.7
     - 0
     - 0 (flow); drc PASS on 173 of 864 windows
     - 9,655 (cells after routing)
     - 233.23 x 356.13
     - `Release 1.1, second sign-off build <release_1_1_second_build.rst>`_
   * - ``pce_lane``
     - cae9916, continuing the release 1.1 sign-off run's build from the floorplan
     - routed, GDS, views, whole sign-off run: PASS (``--record``)
     - +1.8
     - 0
     - +29.2 / +6.6
     - 0
     - 0
     - 3,682 (cells after routing)
     - 76.95 x 114.84
     - `Release 1.1, second sign-off build <release_1_1_second_build.rst>`_
   * - ``pce_top``
     - 74ecab3 from an empty build
     - routed, ECO (flavour swaps, then repair and the whole layout routed again), GDS, views, whole sign-off run: FAIL on slew (one net, 43 pins over 320 ps at FF); flat setup -4.3 ps on a scan input and the spine's results share -19.6 ps (own checks)
     - +4.6
     - 0
     - +20.2 / +5.2
     - 0
     - 0 (flow); drc PASS on 173 of 864 windows
     - 9,594 (cells after routing)
     - 233.23 x 356.13
     - `Release 1.1 sign-off run <release_1_1_signoff.rst>`_
   * - ``pce_lane``
     - 74ecab3 from an empty build
     - routed, GDS, views, whole sign-off run: PASS with the release bars
     - +17.6
     - 0
     - +31.7 / +10.0
     - 0
     - 0
     - 3,679 (cells after routing)
     - 76.95 x 114.84
     - `Release 1.1 sign-off run <release_1_1_signoff.rst>`_
   * - ``pce_top``
     - 4b24ae7 flow, on a copy of the release 1.0 routed database with the hold uncertainty raised to 23 ps
     - ECO repair and reroute branch only, stopped at 100 minutes in the third detailed-route iteration
     - +1.8 (after setup repair, unrouted)
     - 
     - -2.4 at FF (after hold repair, unrouted)
     - 
     - not reached
     - 
     - 233.23 x 356.13
     - `Top ECO repair and reroute with forced hold misses <top_eco_reroute.rst>`_
   * - ``pce_top``
     - 31a4bc6 from an empty build, 6ba49ba from global routing
     - routed, ECO (52 flavour swaps), GDS, views, whole sign-off run: PASS with the release bars; two port-budget shares short (own check)
     - +4.3
     - 0
     - +27.4 / +8.7
     - 0
     - 0 (flow); drc PASS on 173 of 864 windows
     - 9,629 (cells after routing)
     - 233.23 x 356.13
     - `Release sign-off run <release_signoff.rst>`_
   * - ``pce_lane``
     - 31a4bc6 from an empty build
     - routed, GDS, views, whole sign-off run: PASS with the release bars
     - +20.2
     - 0
     - +32.0 / +10.0
     - 0
     - 0
     - 3,670 (cells after routing)
     - 76.95 x 114.84
     - `Release sign-off run <release_signoff.rst>`_
   * - ``pce_top``
     - 52acff2 from an empty build, 4a56458 from the ECO stage; again from an empty build at 4a56458, identical
     - routed, ECO (flavour swaps and one clock driver), GDS, views, whole sign-off run in ``make signoff``: PASS, own checks pass
     - +6.0
     - 0
     - +22.9 / +7.8
     - 0
     - 0 (flow); drc PASS on 173 of 864 windows
     - 9,584 (cells after routing)
     - 233.23 x 356.13
     - `Clean sign-off run <clean_signoff.rst>`_
   * - ``pce_lane``
     - 52acff2 from an empty build
     - routed, GDS, views, whole sign-off run in ``make signoff``: PASS
     - +55.1
     - 0
     - +33.9 / +9.3
     - 0
     - 0
     - 3,669 (cells after routing)
     - 76.95 x 114.84
     - `Clean sign-off run <clean_signoff.rst>`_
   * - ``pce_top``
     - 6946eef to the tree, 369763a from global routing
     - routed, ECO (flavour swaps), GDS, whole sign-off run at 6ac2a27: PASS
     - +2.1
     - 0
     - +16.6 / +5.0
     - 0
     - 0 (flow); drc PASS on 173 of 864 windows
     - 9,580 (cells after routing)
     - 233.23 x 356.13
     - `Top third closure run <top_third_closure.rst>`_
   * - ``pce_lane``
     - 41d7de5 on the layout of 4a456a6
     - whole sign-off run again after the index input change: PASS
     - +55.1
     - 0
     - +33.9 / +9.3
     - 0
     - 0
     - 3,669 (cells after routing)
     - 76.95 x 114.84
     - `Top third closure run <top_third_closure.rst>`_
   * - ``pce_top``
     - ea4a60e
     - routed, ECO (flavour swaps), GDS, whole sign-off run: see record
     - -6.0
     - -6.0
     - +26.3 / +5.7
     - 0
     - see record
     - 9,551 (cells after routing)
     - 233.23 x 356.13
     - `Top second closure run <top_second_closure.rst>`_
   * - ``pce_top``
     - fffcf9d
     - routed, GDS (ECO stage not run), whole sign-off run: FAIL
     - -12.5
     - -66.8
     - +9.7 / met
     - 0
     - see record
     - 9,420 (cells after routing)
     - 233.23 x 356.13
     - `Top closure run <top_closure.rst>`_
   * - ``pce_lane``
     - 4a456a6
     - routed, GDS, whole sign-off run: PASS
     - +55.1
     - 0
     - +33.9 / +9.3
     - 0
     - 0
     - 3,669 (cells after routing)
     - 76.95 x 114.84
     - `Lane closure run <lane_closure.rst>`_
   * - ``pce_top``
     - be7f24c with the vertex pipe change
     - synthesis only
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 13,322 synthesised (50,213 cells)
     - none
     - `Vertex window update off the gap subtraction <vertex_window_path.rst>`_
   * - ``pce_top``
     - d752516
     - routed, GDS, whole sign-off run
     - -31.4
     - -2,159
     - +16.9 / -1.3
     - 0
     - 309 (M4.W.3, in a lane)
     - 10,035 (cells after routing)
     - 233.23 x 356.13
     - `Top routed to GDS <top_routed.rst>`_
   * - ``pce_lane``
     - b937ebd
     - routed, GDS, whole sign-off run
     - +58.3
     - 0
     - +26.6 / +8.7
     - 0
     - 0
     - utilization 64.0%
     - 76.95 x 114.84
     - `Lane rebuilt with routed hand-off views <lane_rebuilt.rst>`_
   * - ``pce_lane``
     - e7647af
     - routed, GDS, whole sign-off run
     - +58.4
     - 0
     - +16.0 / +2.4
     - 0
     - 0
     - utilization 63.5%
     - 76.95 x 114.84
     - `Lane's first whole sign-off run <lane_first_signoff.rst>`_
   * - ``pce_lane``
     - c4a0d96
     - routed, GDS
     - +54.7
     - 0
     - +14.7 / +5.5
     - 0
     - 0
     - utilization 63.5%
     - 76.95 x 114.84
     - `Lane routed to GDS <lane_routed.rst>`_
   * - ``pce_lane``
     - e72a2eb
     - detailed placement
     - +65.1
     - 0
     - +28.2 / -8.9
     - not routed
     - not routed
     - 4,864 (cells, taps, six register files)
     - 76.95 x 114.84
     - `First placement of both levels <first_placement.rst>`_
   * - ``pce_top``
     - e72a2eb
     - detailed placement
     - -9.4
     - -16.8
     - +23.5 / -14.5
     - not routed
     - not routed
     - 51,448 (cells, taps, four RAMs, four lanes)
     - 233.23 x 356.13
     - `First placement of both levels <first_placement.rst>`_
   * - ``pce_top``
     - 74ba5a2
     - synthesis only
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 13,301 synthesised (49,867 cells)
     - none
     - `Spine storage and muxes resized <spine_size.rst>`_
   * - ``pce_lane``
     - af0d234
     - synthesis only
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 3,934 to 4,348 synthesised (depth 8 to 12)
     - none
     - `Lane queue depth <queue_depth.rst>`_

Analyses of a finished layout, with no run of the flow, are recorded apart:
`Clock coupling and tap spread <clock_crosstalk.rst>`_ (the clean sign-off
run's layout).
