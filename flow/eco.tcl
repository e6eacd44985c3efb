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
set extraction_rules $platform/rcx_patterns.rules

# BEFORE
extract_parasitics -for_timing -ext_model_file $extraction_rules
set before [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps at fast" [worst_slack -max] \
    [total_negative_slack -max] [worst_slack -min -scene fast]]
puts "eco before: $before"
report_check_types -max_slew -max_capacitance -violators > $build/eco/limits_before.rpt

# REPAIR
repair_routed $eco_hold_margin $extraction_rules $build/eco/drc_repair.rpt
check_antennas -report_file $build/eco/antenna.rpt
detailed_route -check_only -output_drc $build/eco/drc.rpt
set handle [open $build/eco/drc.rpt]
puts "eco: [regexp -all {violation type:} [read $handle]] router violations"
close $handle

# The database is written before the last extraction, which drops the router's patches.
save_stage eco

# AFTER
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_stage_timing eco
puts "eco before: $before"
puts [format "eco after: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps at fast" [worst_slack -max] \
    [total_negative_slack -max] [worst_slack -min -scene fast]]
report_check_types -max_slew -max_capacitance -violators > $build/eco/limits_after.rpt
