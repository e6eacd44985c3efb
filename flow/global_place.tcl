source flow/common.tcl

open_stage scan_swap
set_layout_dont_use

global_placement -timing_driven -routability_driven -density $place_density

save_stage global_place
