source flow/common.tcl

open_stage pdn

tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $macro_rows_min
global_connect
check_supplies

save_stage taps
