source flow/common.tcl

open_stage scan_stitch
set_layout_dont_use

# REPAIR
# scan_en reaches every scan flop, so repair_design gives it its own buffer tree here.
estimate_parasitics -placement
repair_design
repair_timing -setup
global_connect

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

# REPORTS
estimate_parasitics -placement
file mkdir $build/detail_place
check_constraints $build/detail_place/check_setup.rpt
report_stage_timing detail_place
report_design_area
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage detail_place
