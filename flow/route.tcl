source flow/common.tcl
source flow/corners.tcl

set ::clock_tree_built 1
open_corners cts {slow fast}
set_layout_dont_use
set ::estimate_rules $platform/rcx_patterns.rules
estimate_by_extraction_rules $::estimate_rules
file mkdir $build/route

# scan_en is held low by the functional SDC, which hides its paths into the scan flops from hold repair. They are
# released here, so that the shift mode's scan_en paths are repaired with the rest.
unset_case_analysis [get_ports scan_en]
set ::scan_en_free 1

# CLOCK TRUNK ROUTES
# The line store's buses crowd its area on every layer, and the trunk nets that cross it were routed round it: in r18
# the root net's path to its east load ran north to the die's edge and back. Trunk nets are routed first, on M5 to
# M7, within a little more than their spanning length.
# A macro clock pin's own net is routed first too, on M4 to M7: one that reached a pin between two macro columns from
# the far side was routed 138 um for a 20 um span, at 130 ps of slew.
set held 0
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    set layers M5-M7
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] isBlock] &&
            [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_clock]} {
            set layers M4-M7
        }
    }
    if {$layers ne "M4-M7" && ($rule eq "NULL" || [$rule getName] ne "clock_trunk")} continue
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend points [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    if {[llength $points] < 2} continue
    set span [spanning_length $points]
    route_first [$net getName] $layers [expr {max(1.1 * $span, $span + 10.0)}]
    incr held
}
puts "$held clock trunk nets routed first"

# GLOBAL ROUTE
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -congestion_report_file $build/route/congestion.rpt
# The constraints were read before any wires, so the port budgets' reference register is chosen again on the routes.
estimate_parasitics -global_routing
read_constraints

# CLOCK TREE ON GLOBAL ROUTES
# The tree was balanced on placement estimates. Branches that cross the macros come out later on their global routes,
# so the tree is evened out again before the data paths are repaired.
estimate_parasitics -global_routing
balance_clock_tree $clock_max_skew
estimate_parasitics -global_routing
puts [format "global route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps at fast" [worst_slack -max] \
    [total_negative_slack -max] [worst_slack -min -scene fast]]

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup
# Hold repair may take the kit's delay cells, which the layout bars elsewhere, since one of them does the work of
# several buffers on the scan paths.
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_hold $hold_margin
set_layout_dont_use
detailed_placement
global_route -end_incremental
save_step route global
write_guides $build/route/steps/global.guide
estimate_parasitics -global_routing
puts [format "repaired: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps at fast" [worst_slack -max] \
    [total_negative_slack -max] [worst_slack -min -scene fast]]

# ANTENNAS
# The kit states no antenna rules, so the check finds nothing, and it runs to show that.
check_antennas -report_file $build/route/antenna_global.rpt

# DETAILED ROUTE
detailed_route -output_drc $build/route/drc.rpt

# CLOCK TREE ON ROUTED WIRES
# The tree was balanced on estimates, and the gated branches come out late once extracted. It is evened out again
# before the data paths are repaired on extracted wires.
set extraction_rules $platform/rcx_patterns.rules
save_step route detailed
balance_routed_clock_tree $clock_max_skew $extraction_rules $build/route/drc_clock.rpt
save_step route balance

# REPAIR ON EXTRACTED WIRES
repair_routed $hold_margin $extraction_rules $build/route/drc_repair.rpt
check_antennas -report_file $build/route/antenna.rpt
detailed_route -check_only -output_drc $build/route/drc_final.rpt
set handle [open $build/route/drc_final.rpt]
puts "route: [regexp -all {violation type:} [read $handle]] router violations"
close $handle

save_stage route

# REPORTS
read_routed_parasitics $build/route/$::top.def $build/route/$::top.spef
report_stage_timing route
puts [format "route: hold WNS %.1f ps at fast" [worst_slack -min -scene fast]]
