source flow/load.tcl
open_stage 4_pins.odb

# the rows under the macro halos are cut first, so that every row segment
# beside a macro ends in a tap and no cell lies in a halo.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

save_stage 5_taps.odb
