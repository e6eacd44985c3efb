source flow/common.tcl
source flow/corners.tcl

# Run once for each corner (CORNER = slow, typical or fast) and mode (MODE = a mode of the SDC) on the final layout and
# its extracted parasitics. Skew and insertion delay are judged in the flow's own mode, slew in every mode.
set corner $::env(CORNER)
if {![info exists ::env(MODE)] || $::env(MODE) eq ""} {
    error "clock_tree: no mode given"
}
set mode $::env(MODE)
set layout $::env(LAYOUT)
set report $::env(REPORT)
foreach file [list $layout.odb $layout.spef] {
    if {![file exists $file]} {
        error "clock_tree: $file is missing"
    }
}

# The SDC takes its mode from the flow's setting, and stops on a mode that it does not know.
set skew_mode $flow_mode
set flow_mode $mode
set ::clock_tree_built 1
read_corner_libraries [list $corner]
read_db $layout.odb
read_constraints
read_spef $layout.spef

# Derates widen early and late alike and are no property of the tree, so they are taken off here.
unset_timing_derate

set handle [open $report w]
set faults {}
foreach line [list "corner $corner" "mode $mode"] {
    puts $handle $line
    puts "clock_tree: $line"
}

# SINKS
# Register and macro clock pins of clk; clock gates drive branches of the tree and are no sinks.
if {$mode eq $skew_mode} {
    set early {}
    set late {}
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
        [format "sinks %d" [llength $late]] \
        [format "insertion_delay_ps %.1f (limit %.1f)" $insertion $clock_latency_limit] \
        [format "shortest_latency_ps %.1f" $shortest] \
        [format "mean_latency_ps %.1f" $mean] \
        [format "skew_ps %.1f (limit %.1f)" $skew $clock_skew_limit]]
    foreach line $lines {
        puts $handle $line
        puts "clock_tree: $line"
    }
    if {$skew > $clock_skew_limit || $insertion > $clock_latency_limit} {
        lappend faults "FAIL at $corner, skew or insertion delay over its limit"
    }
}

# TREE PINS
# The walk goes from the clock's port through buffers, inverters, clock gates and any other combinational cell, and
# stops at register and macro clock pins. It takes the clock input and the outputs of each cell that it passes.
proc clock_tree_pins {clock} {
    set pins {}
    set seen [dict create]
    if {[llength [get_clocks -quiet $clock]] == 0} {
        error "clock_tree: the constraints have no clock $clock"
    }
    set nets {}
    foreach source [get_property [get_clocks $clock] sources] {
        lappend nets [get_nets -of_objects $source]
    }
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -of_objects $net -filter "direction==input"] {
                set name [get_full_name $pin]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                lappend pins $pin
                set instance [get_cells -of_objects $pin]
                set cell [get_property $instance liberty_cell]
                set clock_input [get_property [get_property $pin liberty_port] is_clock]
                if {$clock_input && ![get_property $cell is_clock_gate]} continue
                if {!$clock_input && ([get_property $cell is_sequential] || [get_property $cell is_memory])} {
                    error "clock_tree: $clock reaches $name, which is not a clock pin"
                }
                foreach output [get_pins -of_objects $instance -filter "direction==output"] {
                    set name [get_full_name $output]
                    if {[dict exists $seen $name]} continue
                    dict set seen $name 1
                    lappend pins $output
                    lappend next [get_nets -of_objects $output]
                }
            }
        }
        set nets $next
    }
    return $pins
}

# SLEW
set slews {}
foreach clock {clk jtag_tck} {
    set pins [clock_tree_pins $clock]
    if {[llength $pins] == 0} {
        error "clock_tree: no pins found on the $clock tree"
    }
    set worst {0.0 {} {}}
    foreach pin $pins {
        set name [get_full_name $pin]
        foreach edge {rise fall} {
            set slew [get_property $pin slew_max_$edge]
            if {$slew eq "" || ![string is double $slew] || $slew <= 0.0} {
                error "clock_tree: no $edge slew at $name on the $clock tree"
            }
            lappend slews [list $slew $name $edge $clock]
            if {$slew > [lindex $worst 0]} {
                set worst [list $slew $name $edge]
            }
        }
    }
    set period [get_property [get_clocks $clock] period]
    puts "clock_tree: [format "%s period_ps %.0f pins %d worst_slew_ps %.1f at %s %s (limit %.1f)" $clock $period \
        [llength $pins] {*}$worst $clock_slew_limit]"
}

# Every pin and edge goes to the report, worst first, with those over the limit marked. The log lists the worst ten.
set slews [lsort -real -decreasing -index 0 $slews]
set over_pins [dict create]
foreach entry $slews {
    lassign $entry slew name edge clock
    set line [format "slew %-10s %-70s %-4s %8.1f" $clock $name $edge $slew]
    if {$slew > $clock_slew_limit} {
        dict set over_pins $name 1
        append line " over"
    }
    puts $handle $line
}
set over [dict size $over_pins]
foreach entry [lrange $slews 0 9] {
    lassign $entry slew name edge clock
    puts "clock_tree: [format "slew %.1f ps %s at %s on %s" $slew $edge $name $clock]"
}
set line [format "slew_over_limit %d (limit %.1f)" $over $clock_slew_limit]
puts $handle $line
puts "clock_tree: $line"
if {$over > 0} {
    lappend faults "FAIL at $corner in $mode, clock slew over its limit at $over pins"
}
close $handle

if {[llength $faults] > 0} {
    foreach fault $faults {
        puts "clock_tree: $fault"
    }
    error "clock_tree: [join $faults {; }]"
}
puts "clock_tree: PASS at $corner in $mode"
