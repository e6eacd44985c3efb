source flow/common.tcl
source flow/corners.tcl

# Run on a saved database of the layout (LAYOUT, without .odb) with the wires of its stage (WIRES = placement,
# global_routing, routed or spef). Writes REPORT, read by scripts/clock_stages.py.
set layout $::env(LAYOUT)
set wires $::env(WIRES)
set report $::env(REPORT)
set needed [list $layout.odb]
if {$wires eq "global_routing"} {
    lappend needed $layout.guide
} elseif {$wires eq "spef"} {
    lappend needed $layout.spef
} elseif {$wires ni {placement routed}} {
    error "clock_stage: unknown wires '$wires'"
}
foreach file $needed {
    if {![file exists $file]} {
        error "clock_stage: $file is missing"
    }
}

set ::clock_tree_built 1
read_corner_libraries {slow}
read_db $layout.odb
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TREE
# Nets from each clock port through buffers, inverters and clock gates, with their level counted from the port.
set tree_cells [dict create]
set tree_nets {}
foreach port {clk jtag_tck} {
    set pending [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net level
        set pending [lrange $pending 1 end]
        lappend tree_nets [list $port $net $level]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {![regexp {^(BUFx|INVx|CKINVDCx|HB\dx|ICG)} $master_name]} continue
            if {[string match ICG* $master_name] && [[$iterm getMTerm] getName] ne "CLK"} continue
            dict set tree_cells [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$level + 1}]]
                }
            }
        }
    }
}
if {[llength $tree_nets] < 2} {
    error "clock_stage: no clock tree in $layout.odb"
}


# WIRES
proc apply_wires {kind} {
    global layout
    switch $kind {
        placement {
            estimate_by_extraction_rules $::platform/rcx_patterns.rules
            estimate_parasitics -placement
        }
        global_routing {
            estimate_by_extraction_rules $::platform/rcx_patterns.rules
            estimate_parasitics -global_routing
        }
        routed {
            extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
        }
        spef {
            read_spef $layout.spef
        }
    }
    # Derates widen early and late alike and are no property of the tree.
    unset_timing_derate
}

# Arrival and slew at every pin of the tree, late and rising, at SS.
proc pin_figures {tag handle} {
    global tree_nets
    foreach entry $tree_nets {
        lassign $entry port net level
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set pin [get_pins $name]
            set arrival [get_property $pin arrival_max_rise]
            set slew [get_property $pin slew_max_rise]
            if {$arrival eq "" || ![string is double $arrival]} {
                error "clock_stage: no arrival at $name"
            }
            puts $handle [format "%s %s %s %.2f %.2f" $tag $name [$net getName] $arrival $slew]
        }
    }
}

set handle [open $report w]
puts $handle "stage $::env(STAGE) wires $wires"
foreach name [lsort [dict keys $tree_cells]] {
    set inst [dict get $tree_cells $name]
    lassign [$inst getLocation] x y
    puts $handle [format "cell %s %s %.3f %.3f" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}]]
}

set net_names {}
foreach entry $tree_nets {
    lassign $entry port net level
    set points {}
    set driver -
    set loads 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set box_length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
    puts $handle [format "net %s %s %d %s %d %s %.2f %.2f" [$net getName] $port $level $driver $loads $rule_name \
        $box_length [spanning_length $points]]
    lappend net_names [$net getName]
}

# Routed lengths by layer.
if {$wires eq "global_routing"} {
    read_guides $layout.guide
}
if {$wires ne "placement"} {
    set lengths $::env(REPORT).lengths
    if {$wires eq "global_routing"} {
        report_wire_length -net $net_names -global_route -verbose -file $lengths
    } else {
        report_wire_length -net $net_names -detailed_route -verbose -file $lengths
    }
    set length_handle [open $lengths]
    foreach line [split [read $length_handle] \n] {
        if {$line ne ""} {
            puts $handle "length $line"
        }
    }
    close $length_handle
}

# Estimates first on a routed layout, so that each net's estimated and extracted delays stand side by side.
if {$wires in {routed spef}} {
    apply_wires placement
    pin_figures estimate $handle
}
apply_wires $wires
pin_figures pin $handle
puts $handle "end"
close $handle
puts "clock_stage: [llength $tree_nets] tree nets, [dict size $tree_cells] tree cells written to $report"
