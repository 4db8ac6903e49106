set design pce_top

# synthesis
set clock_period 943
set blackboxes {pce_lane}
set macro_masters {fakeram7_64x256}
set blocks {pce_lane}

# floorplan
# the die is built around two stacks of two lanes, with the spine between
# them and the staging strip across the north
set spine_width 75.0
set lane_channel 10.0
set core_margin 2.16

# macros
set macro_halo 2.0
set staging_gap 4.0

# pins
set pin_pitch {M5 0.096 M7 0.128}
set pin_depth 0.5

# taps
set tap_distance 25

# power grid
set rail_width 0.018

# routing
set min_routing_layer M2
set max_routing_layer M7
# the trunk and H-tree nets are held to M6 and M7 (flow/clock_layers.tcl);
# every other clock net takes the signal layers. The tap nets end on the
# lanes' M4 clk pins, so the router gives them the signal layers as leaf
# nets. The pattern is the one scripts/clock_shapes.tcl reads the tree by.
set min_clock_layer M6
set held_clock_nets {^clknet_clk_(trunk_\d+|root|htree.*|tap_.*|delay_\d+)$}

# placement
set place_density 0.55

# fanout limit of the placement's electrical repair
# the flow's own limit, not the SDC's. One placement buffer drove 84 AO221
# pins in a 28 x 21 um cluster, and routed as a chain the net reached 413 ps
# of slew at FF against 320 ps, where its global route had read well inside
# the limit. With 32 loads a net spans about a third of such a cluster.
set max_fanout 32

# setup repair
# the whole failing tail is repaired. The last run repaired only the worst
# tenth, which the scan-enable endpoints filled while repair ran with
# scan_en free.
set repair_tns 100

# repair after global routing
# setup is repaired to a margin of 20 ps. A repair to 0 ps (+24 ps at its
# end) read -7.8 ps after legalisation and the incremental route, and
# -12.5 ps routed.
set groute_setup_margin 20

# flavour swaps after the setup repair of global routing, at most this many
# rounds. On a scratch copy of the tree that now stacks the root clear of
# the H-tree bar, the repair stopped at -14.1 ps at idx_ready (RSZ-0062,
# 125 endpoints failing), with eight L cells still on that path; it closed
# at +8.9 ps on the third release 1.1 build's tree. Swapping the cells of
# the paths within 5 ps to SL, as the ECO stage does on routed wires, gave
# +0.7 ps in four rounds on the same database (109 cells), so the misses
# are left to swaps before routing rather than to the ECO stage alone. The
# lane's repair ends its global route with no failing endpoint and takes
# none.
set groute_flavour_swaps 10

# slew is repaired to 65% of the limit. At 80%, six placement buffers' nets
# still came out of detailed routing at 0.346 to 0.350 ns against 0.32,
# because routed wires carry up to a third more capacitance than the global
# routes.
set groute_slew_margin 35

# hold repair margin, ps
# 10 ps left the input vtx_data[114] 0.9 ps short of hold in the flat
# timing at SS after routing.
set hold_margin 15

# scan
# the spine stitches its own four chains on scan_in[3:0]; the other ports
# pass to the lanes' chains.
set scan_chains 4
