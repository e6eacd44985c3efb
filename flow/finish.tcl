source flow/common.tcl
source flow/corners.tcl

# FINISH_FROM names the stage to start from: route, or eco after a repair.
set ::clock_tree_built 1
open_corners $::env(FINISH_FROM) {slow fast}
set block [ord::get_db_block]
file mkdir $build/finish

# FILL
# Plain fillers only, since decap cells placed after routing can break spacing to the wires. Each flavour's gaps take
# its own fillers.
set fill_cells {}
foreach vt {L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# ROUTING CHECKS
set wiring_faults [count_wiring_faults]
detailed_route -check_only -output_drc $build/finish/drc.rpt
set handle [open $build/finish/drc.rpt]
set violations [regexp -all {violation type:} [read $handle]]
close $handle
set antennas [check_antennas -report_file $build/finish/antenna.rpt]
puts "finish: $wiring_faults wiring faults, $violations router violations, $antennas antenna violations"

# FINAL DATABASE
save_stage finish
write_verilog -remove_cells [concat $fill_cells $tap_master] $build/finish/ide_bridge.v

# GDS
# The kit has no layout for the fakeram macros, so they stay empty cells of the right name and size in the GDS, and
# the macros' LEF views stand for them.
set cell_gds {}
foreach vt {L SL} {
    lappend cell_gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
write_layout_gds $platform/KLayout/asap7.lyt $cell_gds {^fake(ram|regfile)} $build/finish/ide_bridge.gds

# TIMING
read_routed_parasitics $build/finish/$::top.def $build/finish/$::top.spef
report_stage_timing finish
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    > $build/finish/hold.rpt
set handle [open $build/finish/timing.txt a]
puts $handle [format "hold_wns_ps %.1f" [expr {min([worst_slack -min -scene fast], 0.0)}]]
puts $handle [format "hold_tns_ps %.1f" [total_negative_slack -min]]
puts $handle "router_violations $violations"
close $handle
puts [format "finish: hold WNS %.1f ps at fast" [worst_slack -min -scene fast]]
