# Well taps of cep_top

source flow/load.tcl

# Cut rows around the banks and place taps and end caps
# The halo keeps rows off the banks' edges, and every row piece left beside a bank is wider than the
# tap step, so no short row goes without a tap.
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $bank_halo \
    -halo_width_y $bank_halo

source flow/save.tcl
