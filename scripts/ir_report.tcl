source flow/common.tcl
source flow/corners.tcl

set layout $::env(LAYOUT)
set out $::env(IR_OUT)
set inputs $::env(IR_INPUTS)
set vcd $::env(IR_VCD)
set simulation_log $::env(IR_SIMULATION_LOG)
set scope $::env(IR_SCOPE)
set scale $::env(IR_SCALE)
set limit_pct $::env(IR_LIMIT_PCT)
set rules_file $platform/rcx_patterns.rules
foreach file [list $layout.odb $layout.spef $inputs $vcd $simulation_log $rules_file] {
    if {![file exists $file]} {
        error "ir: $file is missing"
    }
}
file mkdir $out
file delete -force {*}[glob -nocomplain $out/summary.txt $out/*.errors]

# INPUTS
set corner ""
set macro_mw [dict create]
set sources [dict create]
set handle [open $inputs]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^corner (\w+)$} $line -> corner]} {
    } elseif {[regexp {^macro (\S+) (\S+)$} $line -> master milliwatts] && [string is double -strict $milliwatts]} {
        dict set macro_mw $master $milliwatts
    } elseif {[regexp {^source (\S+) (\S+) (\S+) (\S+)$} $line -> net layer x y] && [string is double -strict $x] \
            && [string is double -strict $y]} {
        dict lappend sources $net [list $layer $x $y]
    } else {
        error "ir: $inputs line $number is not understood: $line"
    }
}
close $handle
if {![dict exists $corner_tags $corner]} {
    error "ir: corner '$corner' is not one of [dict keys $corner_tags]"
}

# WORKLOAD WINDOW
set window_line {^WINDOW cycles (\d+) to (\d+), ([0-9.]+) ns to ([0-9.]+) ns, packets (\d+) to (\d+), errors (\d+)$}
set handle [open $simulation_log]
set windows [regexp -all -inline -line $window_line [read $handle]]
close $handle
if {[llength $windows] != 8} {
    error "ir: $simulation_log has no single WINDOW line"
}
lassign $windows -> first_cycle last_cycle start_ns end_ns first_packet last_packet bench_errors
if {$bench_errors != 0 || $last_cycle <= $first_cycle} {
    error "ir: the workload window of $simulation_log is not clean: [lindex $windows 0]"
}

# DESIGN
set ::clock_tree_built 1
read_corner_libraries [list $corner]
read_db $layout.odb
read_constraints
read_spef $layout.spef
set block [ord::get_db_block]

# The Liberty files of one corner must agree on the supply.
set supply ""
foreach library [get_libs *] {
    set conditions [sta::LibertyLibrary_default_operating_conditions $library]
    if {$conditions eq "NULL"} {
        error "ir: [get_name $library] has no default operating conditions"
    }
    set volts [sta::OperatingConditions_voltage $conditions]
    if {$supply eq ""} {
        set supply $volts
    } elseif {abs($volts - $supply) > 1e-4} {
        error "ir: [get_name $library] is at $volts V, other libraries at $supply V"
    }
}
set supply [expr {round($supply * 1000.0) / 1000.0}]

# RAILS AND SOURCES
# Each source must lie on a wire of its own rail; its size is that wire's width.
set rails {}
set rail_boxes [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    lappend rails $net
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict lappend rail_boxes [$net getName]/[[$box getTechLayer] getName] $box
            }
        }
    }
}
if {[llength $rails] == 0} {
    error "ir: the layout has no supply nets"
}
foreach rail $rails {
    set name [$rail getName]
    if {![dict exists $sources $name]} {
        error "ir: $name has no sources"
    }
    set voltage [expr {[$rail getSigType] eq "POWER" ? $supply : 0.0}]
    set handle [open $out/$name.vsrc w]
    foreach point [dict get $sources $name] {
        lassign $point layer_name x y
        set px [expr {round($x * [$block getDbUnitsPerMicron])}]
        set py [expr {round($y * [$block getDbUnitsPerMicron])}]
        set width ""
        if {[dict exists $rail_boxes $name/$layer_name]} {
            foreach box [dict get $rail_boxes $name/$layer_name] {
                if {[$box xMin] <= $px && $px <= [$box xMax] && [$box yMin] <= $py && $py <= [$box yMax]} {
                    set width [um [expr {min([$box getDX], [$box getDY])}]]
                }
            }
        }
        if {$width eq ""} {
            error "ir: source ($x, $y) of $name is on no $layer_name wire of $name"
        }
        puts $handle [format "%.4f,%.4f,%.4f,%.4f" $x $y $width $voltage]
    }
    close $handle
}

# LAYER RESISTANCE
# The platform's estimates give the layers above the signal layers no resistance, which stops the analysis, so those
# take the extraction rules' value for a wire of minimum width (the first row of the layer's RESOVER 0 table).
set top_signal_level [[[ord::get_db_tech] findLayer [lindex $signal_layers end]] getRoutingLevel]
set handle [open $rules_file]
set rules [split [read $handle] \n]
close $handle
set layer_rc {}
foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level <= $top_signal_level} continue
    set used 0
    foreach rail $rails {
        if {[dict exists $rail_boxes [$rail getName]/[$layer getName]]} {
            set used 1
        }
    }
    if {!$used} continue
    set start [lsearch -exact $rules "Metal $level RESOVER 0"]
    if {$start < 0 || ![regexp {^DIST count \d+ width (\S+)$} [lindex $rules $start+1] -> rule_width] \
            || ![regexp {^(\S+) (\S+) (\S+) (\S+)$} [lindex $rules $start+2] -> - - - resistance] \
            || ![string is double -strict $resistance] || $resistance <= 0} {
        error "ir: $rules_file has no resistance for [$layer getName] (Metal $level)"
    }
    set_layer_rc -layer [$layer getName] -resistance $resistance
    lappend layer_rc [list [$layer getName] $resistance $rule_width [expr {$start + 3}]]
}

# ACTIVITY
read_vcd -scope $scope $vcd
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set pins_total 0
set pins_from_vcd 0
foreach line [split [string trim $annotation] \n] {
    if {![regexp {^\s*(\S+)\s+(\d+)$} $line -> origin count]} {
        error "ir: activity annotation line not understood: $line"
    }
    incr pins_total $count
    if {$origin eq "vcd"} {
        set pins_from_vcd $count
    }
}
# The activity must come from the workload itself: at most 5% of the pins may take the timer's defaults.
if {$pins_total == 0 || $pins_from_vcd < 0.95 * $pins_total} {
    error "ir: the workload gives activity to $pins_from_vcd of $pins_total pins"
}

# POWER
report_power -digits 4 > $out/power_timer.rpt
set groups [dict create]
set handle [open $out/power_timer.rpt]
set group_line {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$}
set layout_line {^(Group\s+Internal\s+Switching\s+Leakage\s+Total|\s+Power\s+Power\s+Power\s+Power \(Watts\)}
append layout_line {|-+|(\s+\S+%)+|)$}
foreach line [split [read $handle] \n] {
    if {[regexp $group_line $line -> group internal switching leakage total]} {
        dict set groups $group [list $internal $switching $leakage $total]
    } elseif {![regexp $layout_line $line]} {
        error "ir: report_power line not understood: $line"
    }
}
close $handle
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
        error "ir: report_power has no $group line"
    }
}

# Macros count at the specification's figures, in place of their Liberty power.
set scene [lindex [sta::scenes] 0]
set macro_count 0
set cell_count 0
set macro_liberty_w 0.0
set macro_spec_w 0.0
set logic_w 0.0
set instance_power [dict create]
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        if {![dict exists $macro_mw [$master getName]]} {
            error "ir: macro $name ([$master getName]) has no power figure"
        }
        set watts [expr {[dict get $macro_mw [$master getName]] * 1e-3}]
        set macro_liberty_w [expr {$macro_liberty_w + [lindex [sta::instance_power $cell $scene] 3]}]
        set macro_spec_w [expr {$macro_spec_w + $watts}]
        incr macro_count
    } elseif {[$cell liberty_cell] ne "NULL"} {
        set watts [lindex [sta::instance_power $cell $scene] 3]
        set logic_w [expr {$logic_w + $watts}]
        incr cell_count
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    } else {
        error "ir: $name ([$master getName]) has no Liberty view"
    }
    dict set instance_power $name [expr {$watts * $scale}]
}
set group_logic_w 0.0
foreach group {Sequential Combinational Clock} {
    set group_logic_w [expr {$group_logic_w + [lindex [dict get $groups $group] 3]}]
}
if {abs($logic_w - $group_logic_w) > 0.005 * $group_logic_w} {
    error [format "ir: instance powers add to %.3f mW, the timer's groups to %.3f mW" [expr {$logic_w * 1e3}] \
        [expr {$group_logic_w * 1e3}]]
}
dict for {name watts} $instance_power {
    set_pdnsim_inst_power -inst $name -power $watts -corner $corner
}

# IR DROP
set results {}
foreach rail $rails {
    set name [$rail getName]
    set is_power [expr {[$rail getSigType] eq "POWER"}]
    set current 0.0
    foreach iterm [$rail getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {[dict exists $instance_power $inst_name]} {
            set current [expr {$current + [dict get $instance_power $inst_name] / $supply}]
        }
    }
    if {$current <= 0.0} {
        error "ir: no current flows in $name"
    }
    set_pdnsim_net_voltage -net $name -voltage [expr {$is_power ? $supply : 0.0}] -corner $corner
    analyze_power_grid -net $name -corner $corner -vsrc $out/$name.vsrc -voltage_file $out/$name.voltage.csv \
        -error_file $out/$name.errors
    if {[file exists $out/$name.errors] && [file size $out/$name.errors] > 0} {
        error "ir: $name is not connected, see $out/$name.errors"
    }

    set handle [open $out/$name.voltage.csv]
    gets $handle header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        error "ir: $out/$name.voltage.csv starts with an unknown header: $header"
    }
    set rows 0
    set worst ""
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        lassign $fields inst_name terminal layer_name x y volts
        if {[llength $fields] != 6 || ![string is double -strict $x] || ![string is double -strict $y] \
                || ![string is double -strict $volts]} {
            error "ir: $out/$name.voltage.csv line not understood: $line"
        }
        set drop [expr {$is_power ? $supply - $volts : $volts}]
        if {$worst eq "" || $drop > [lindex $worst 0]} {
            set worst [list $drop $x $y $layer_name]
        }
        incr rows
    }
    close $handle
    if {$rows == 0} {
        error "ir: $out/$name.voltage.csv holds no terminal"
    }
    lassign $worst drop x y layer_name
    if {$drop <= 0.0} {
        error "ir: $name shows no drop"
    }

    # Nearest cell or macro to the worst terminal
    set px [expr {round($x * [$block getDbUnitsPerMicron])}]
    set py [expr {round($y * [$block getDbUnitsPerMicron])}]
    set nearest ""
    set nearest_distance ""
    foreach inst [$block getInsts] {
        if {![dict exists $instance_power [$inst getName]]} continue
        set box [$inst getBBox]
        set dx [expr {max([$box xMin] - $px, 0, $px - [$box xMax])}]
        set dy [expr {max([$box yMin] - $py, 0, $py - [$box yMax])}]
        set distance [expr {hypot($dx, $dy)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $inst
            set nearest_distance $distance
        }
    }
    lappend results [list $name [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $x $y $layer_name \
        [$nearest getName] [[$nearest getMaster] getName] [expr {$current * 1e3}]]
}

# OUTLINE AND RAILS FOR THE MAPS
set handle [open $out/outline.txt w]
set die [$block getDieArea]
puts $handle [format "die %.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $handle [format "macro %s %.3f %.3f %.3f %.3f" [$inst getName] [um [$box xMin]] [um [$box yMin]] \
            [um [$box xMax]] [um [$box yMax]]]
    }
}
close $handle

set handle [open $out/rails.txt w]
foreach rail $rails result $results {
    lassign $result name drop_mv drop_pct
    puts $handle [format "%s %s %s %s static drop at %sx the workload power, worst %.2f mV (%.2f%% of %s V)" $name \
        [$rail getSigType] $supply $name $scale $drop_mv $drop_pct $supply]
}
close $handle

# REPORT
proc milliwatts {watts} {
    format %.3f [expr {$watts * 1e3}]
}
set seq [lindex [dict get $groups Sequential] 3]
set comb [lindex [dict get $groups Combinational] 3]
set clock [lindex [dict get $groups Clock] 3]
set total_w [expr {$macro_spec_w + $clock + $seq + $comb}]
set window_cycles [expr {$last_cycle - $first_cycle}]
set lines {}
lappend lines "Layout $layout (.odb and .spef) with $cell_count cells and $macro_count macros, $corner corner\
    ([dict get $corner_tags $corner], $supply V)."
lappend lines "Activity: the testbench's workload run on the final netlist, cycles $first_cycle to $last_cycle\
    ($window_cycles cycles, packets $first_packet to $last_packet at the east port); $pins_from_vcd of $pins_total pins\
    annotated from the dump."
lappend lines [format "Macros at the specification's figures (estimate): %d instances, %s mW in place of %s mW\
    of Liberty power." $macro_count [milliwatts $macro_spec_w] [milliwatts $macro_liberty_w]]
lappend lines ""
lappend lines [format "%-14s %12s %12s" "Power group" "1x (mW)" "${scale}x (mW)"]
set rows [list macros $macro_spec_w "clock tree" $clock registers $seq "other logic" $comb total $total_w]
foreach {label watts} $rows {
    lappend lines [format "%-14s %12s %12s" $label [milliwatts $watts] [milliwatts [expr {$watts * $scale}]]]
}
lappend lines ""
foreach entry $layer_rc {
    lassign $entry name resistance rule_width line_number
    lappend lines "$name resistance $resistance per um (width $rule_width um) from $rules_file line $line_number."
}
lappend lines ""
lappend lines [format "%-5s %9s %8s %8s %9s %9s %-6s %s" Rail "mA" "drop mV" "drop %" "x um" "y um" Layer \
    "Nearest instance"]
set verdict PASS
set failures {}
foreach result $results {
    lassign $result name drop_mv drop_pct x y layer_name inst_name master current_ma
    lappend lines [format "%-5s %9.3f %8.2f %8.2f %9.3f %9.3f %-6s %s (%s)" $name $current_ma $drop_mv $drop_pct $x $y \
        $layer_name $inst_name $master]
    if {$drop_pct > $limit_pct} {
        set verdict FAIL
        lappend failures [format "%s drop %.2f%% (%.1f mV) is over the %s%% limit" $name $drop_pct $drop_mv $limit_pct]
    }
}
set handle [open $out/ir.rpt w]
puts $handle [join $lines \n]
close $handle

set summary {}
set parts {}
foreach {label watts} $rows {
    lappend parts [format "%s %s (%s)" $label [milliwatts $watts] [milliwatts [expr {$watts * $scale}]]]
}
lappend summary "ir: layout of $cell_count cells and $macro_count macros, workload window cycles $first_cycle to\
    $last_cycle, $corner corner ([dict get $corner_tags $corner])"
lappend summary "ir: power in mW at 1x (${scale}x): [join $parts {, }]; macros at the specification's figures\
    (estimate)"
foreach result $results {
    lassign $result name drop_mv drop_pct x y layer_name inst_name master
    lappend summary [format "ir: %s drop %.2f mV, %.2f%% of %s V, worst at (%.3f, %.3f) on %s, nearest %s (%s)" $name \
        $drop_mv $drop_pct $supply $x $y $layer_name $inst_name $master]
}
if {$verdict eq "PASS"} {
    lappend summary "ir: PASS, every rail within $limit_pct% at $scale times the workload power"
} else {
    lappend summary "ir: FAIL: [join $failures {, }]"
}
set handle [open $out/summary.txt w]
puts $handle [join $summary \n]
close $handle
puts [join $lines \n]
puts [join $summary \n]
