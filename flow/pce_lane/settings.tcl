set design pce_lane

# synthesis
set clock_period 943
set blackboxes {fakeregfile_64x64}
set macro_masters {fakeregfile_64x64}
set blocks {}

# floorplan
set core_utilization 0.52
set aspect_ratio 1.5
set core_margin 1.08

# reserved M6 bands for the top
# a third of the M6 tracks is given up in bands of 50 tracks every 150
# tracks (3.2 um in 9.6 um), so that top clock branches and spine buses can
# cross the lane.
set m6_band_pitch 9.6
set m6_band_width 3.2
set m6_band_offset 6.4

# macros
# two columns of three on the east edge, pins facing west. The channel
# between the columns carries the outer column's pins.
set macro_halo 2.0
set macro_channel 8.0

# pins
set pin_edge west
set pin_span_fraction [expr {1.0 / 3.0}]
set pin_layers {M4 M6}
set pin_pitch {M4 0.144 M6 0.128}
set pin_depth 0.5
set pin_order {vw_* tri_* rst_n scan_* res_*}

# taps
set tap_distance 25

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.16
set m5_strap_offset 1.5
set m6_strap_width 0.288
set macro_m5_width 0.312
set m6_strap_spacing 2.4

# routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# placement
set place_density 0.72
set max_utilization 0.75
set repair_tns 100

# repair after global routing
# slew is repaired to 80% of the limit, since routed wires carried about a
# quarter more capacitance than the global routes.
set groute_setup_margin 0
set groute_slew_margin 20

# hold repair margin, ps
# register-file inputs ended 2.4 ps above hold at FF after routing with
# 10 ps, and flat timing reads hold inside a block a few ps worse.
set hold_margin 15
