source flow/common.tcl

set reports $::env(ECO_REPORTS)
file mkdir $reports

# SCRATCH LAYOUT
# Every net but the changed ones is special wiring in this DEF, so the router keeps those wires as they are and
# routes the changed nets alone. The layout is read from DEF, since the router is known to crash on held nets read
# from a database.
read_views
read_def $::env(ECO_SCRATCH)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# GLOBAL ROUTE
# The held wires are obstructions that take their tracks out of each gcell, and the flow's adjustment derates what
# they leave, since the free tracks between held wires are harder to use than their count says.
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -congestion_report_file $reports/congestion.rpt

# ANTENNAS
check_antennas -report_file $reports/antenna_global.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt
set handle [open $reports/drc.rpt]
set violations [regexp -all {violation type:} [read $handle]]
close $handle
set antennas [check_antennas -report_file $reports/antenna.rpt]
write_def $::env(ECO_ROUTED)
puts "eco route: $violations router violations, $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
    error "the changed nets are not routed clean, see $reports/drc.rpt and $reports/antenna.rpt"
}
