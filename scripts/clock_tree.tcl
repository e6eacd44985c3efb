source flow/common.tcl
source flow/corners.tcl

# Run once for each corner (CORNER = slow, typical or fast) on the final layout and its extracted parasitics.
set corner $::env(CORNER)
set layout $::env(LAYOUT)
set report $::env(REPORT)
foreach file [list $layout.odb $layout.spef] {
    if {![file exists $file]} {
        error "clock_tree: $file is missing"
    }
}

set ::clock_tree_built 1
read_corner_libraries [list $corner]
read_db $layout.odb
read_constraints
read_spef $layout.spef

# Derates widen early and late alike and are no property of the tree, so they are taken off here.
unset_timing_derate

# SINKS
# Register and macro clock pins of clk; clock gates drive branches of the tree and are no sinks.
set early {}
set late {}
set handle [open $report w]
foreach pin [all_registers -clock_pins -clock clk] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} continue
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {$min eq "" || $max eq "" || ![string is double $min] || ![string is double $max]} {
        error "clock_tree: no clock arrival at [get_full_name $pin]"
    }
    lappend early $min
    lappend late $max
    puts $handle [format "%-60s %8.1f %8.1f" [get_full_name $pin] $min $max]
}
if {[llength $late] == 0} {
    error "clock_tree: clk reaches no register"
}

# FIGURES
set insertion [tcl::mathfunc::max {*}$late]
set shortest [tcl::mathfunc::min {*}$early]
set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $late])}]
set skew [expr {$insertion - $shortest}]
set lines [list \
    [format "corner %s" $corner] \
    [format "sinks %d" [llength $late]] \
    [format "insertion_delay_ps %.1f (limit %.1f)" $insertion $clock_latency_limit] \
    [format "shortest_latency_ps %.1f" $shortest] \
    [format "mean_latency_ps %.1f" $mean] \
    [format "skew_ps %.1f (limit %.1f)" $skew $clock_skew_limit]]
foreach line $lines {
    puts $handle $line
    puts "clock_tree: $line"
}
close $handle

if {$skew > $clock_skew_limit || $insertion > $clock_latency_limit} {
    error "clock_tree: FAIL at $corner, skew or insertion delay over its limit"
}
puts "clock_tree: PASS at $corner"
