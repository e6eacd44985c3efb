source flow/common.tcl
source flow/corners.tcl

# The spliced DEF is the ECO's layout, and the database, netlist, GDS and parasitics are written from it.
set ::clock_tree_built 1
set eco $build/metal_eco
read_corner_libraries {slow fast}
read_views
read_def $eco/route/$::top.def
read_constraints
check_supplies
file mkdir $eco/finish

# ROUTING CHECKS
set wiring_faults [count_wiring_faults]
detailed_route -check_only -output_drc $eco/finish/drc.rpt
set handle [open $eco/finish/drc.rpt]
set violations [regexp -all {violation type:} [read $handle]]
close $handle
set antennas [check_antennas -report_file $eco/finish/antenna.rpt]
puts "metal eco: $wiring_faults wiring faults, $violations router violations, $antennas antenna violations"
if {$wiring_faults > 0 || $violations > 0 || $antennas > 0} {
    error "metal eco: the layout has wiring faults, router violations or antenna violations"
}

# FINAL DATABASE
write_db $eco/finish/$::top.odb
file copy -force $eco/route/$::top.def $eco/finish/$::top.def
set physical_cells {}
foreach vt {L SL} {
    lappend physical_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells [concat $physical_cells $tap_master] $eco/finish/$::top.v

# GDS
set cell_gds {}
foreach vt {L SL} {
    lappend cell_gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
write_layout_gds $platform/KLayout/asap7.lyt $cell_gds {^fake(ram|regfile)} $eco/finish/$::top.gds

# TIMING
read_routed_parasitics $eco/finish/$::top.def $eco/finish/$::top.spef
report_stage_timing metal_eco/finish
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $eco/finish/hold.rpt
set handle [open $eco/finish/timing.txt a]
puts $handle [format "hold_wns_ps %.1f" [expr {min([worst_slack -min -scene fast], 0.0)}]]
puts $handle [format "hold_tns_ps %.1f" [total_negative_slack -min]]
puts $handle "router_violations $violations"
close $handle
puts [format "metal eco: hold WNS %.1f ps at fast" [worst_slack -min -scene fast]]
