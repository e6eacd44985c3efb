source flow/common.tcl
source flow/corners.tcl

# Repairs the setup, hold and slew misses that the routed database still has, on extracted wires, and routes the
# changed nets again. The finish stage starts from here.
set ::clock_tree_built 1
open_corners route {slow fast}
set_layout_dont_use
set ::estimate_rules $platform/rcx_patterns.rules
estimate_by_extraction_rules $::estimate_rules
file mkdir $build/eco

# scan_en is held low by the functional SDC, which hides its paths into the scan flops from hold repair. They are
# released here, so that the shift mode's scan_en paths are repaired with the rest.
unset_case_analysis [get_ports scan_en]
set ::scan_en_free 1
set extraction_rules $platform/rcx_patterns.rules

# BEFORE
read_routed_parasitics $build/route/$::top.def $build/eco/before.spef
set before [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps at fast" [worst_slack -max] \
    [total_negative_slack -max] [worst_slack -min -scene fast]]
puts "eco before: $before"
report_check_types -max_slew -max_capacitance -violators > $build/eco/limits_before.rpt

# REPAIR
repair_routed $eco_hold_margin $extraction_rules $build/eco/drc_repair.rpt

# HOLD ON SIGN-OFF PARASITICS
# The repair above judges hold on the router's own extraction, which read the macros' write-data pins 7 ps high in
# r18. Ends that miss the routing margin on OpenROAD's extraction, which is what sign-off reads, are padded once more.
write_def $build/eco/repaired.def
read_routed_parasitics $build/eco/repaired.def $build/eco/repaired.spef
puts [format "eco repaired: hold WNS %.1f ps at fast" [worst_slack -min -scene fast]]
global_route -start_incremental
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_hold $hold_margin
set_layout_dont_use
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/eco/drc_hold.rpt

# CHECKS
check_antennas -report_file $build/eco/antenna.rpt
detailed_route -check_only -output_drc $build/eco/drc.rpt
set handle [open $build/eco/drc.rpt]
puts "eco: [regexp -all {violation type:} [read $handle]] router violations"
close $handle

save_stage eco

# AFTER
read_routed_parasitics $build/eco/$::top.def $build/eco/$::top.spef
report_stage_timing eco
puts "eco before: $before"
puts [format "eco after: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps at fast" [worst_slack -max] \
    [total_negative_slack -max] [worst_slack -min -scene fast]]
report_check_types -max_slew -max_capacitance -violators > $build/eco/limits_after.rpt
