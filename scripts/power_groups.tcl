source flow/common.tcl
source flow/corners.tcl

set layout $::env(LAYOUT)
set vcd $::env(POWER_VCD)
set scope $::env(POWER_SCOPE)
set report $::env(REPORT)
set corner typical
foreach file [list $layout.odb $layout.spef $vcd] {
    if {![file exists $file]} {
        error "power_groups: $file is missing"
    }
}

# DESIGN
set ::clock_tree_built 1
read_corner_libraries [list $corner]
read_db $layout.odb
read_constraints
read_spef $layout.spef
read_vcd -scope $scope $vcd
set block [ord::get_db_block]
set scene [lindex [sta::scenes] 0]

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set pins_total 0
set pins_from_vcd 0
foreach line [split [string trim $annotation] \n] {
    if {![regexp {^\s*(\S+)\s+(\d+)$} $line -> origin count]} {
        error "power_groups: activity annotation line not understood: $line"
    }
    incr pins_total $count
    if {$origin eq "vcd"} {
        set pins_from_vcd $count
    }
}
if {$pins_total == 0 || $pins_from_vcd < 0.95 * $pins_total} {
    error "power_groups: the workload gives activity to $pins_from_vcd of $pins_total pins"
}

# Transitions in a clock period, from the timer's activity of a pin
set clock_density [lindex [get_property [get_ports clk] activity] 0]
if {![string is double -strict $clock_density] || $clock_density <= 0} {
    error "power_groups: clk has no activity"
}
proc toggles_per_cycle {pin} {
    set activity [get_property $pin activity]
    expr {2.0 * [lindex $activity 0] / $::clock_density}
}

# CLOCK NETWORK
# Walk each clock from its port through buffers and gates, keeping each cell's depth from the port and, for a sink,
# the gates on its way.
set clock_cell [dict create]
set clock_gated [dict create]
set sink_gates [dict create]
proc walk_clock {net depth gates} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master isBlock]} {
            dict set ::sink_gates $name $gates
            continue
        }
        set master_name [$master getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match ICG* $master_name]} {
            if {$pin ne "CLK"} continue
            set next_gates [concat $gates [list $name]]
        } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
            set next_gates $gates
        } else {
            dict set ::sink_gates $name $gates
            continue
        }
        dict set ::clock_cell $name $depth
        dict set ::clock_gated $name [expr {[llength $gates] > 0}]
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                walk_clock [$out getNet] [expr {$depth + 1}] $next_gates
            }
        }
    }
}
foreach port {clk jtag_tck} {
    walk_clock [[$block findBTerm $port] getNet] 1 {}
}

proc clock_part {name master_name} {
    if {[string match ICG* $master_name]} { return "clock gates" }
    if {$name eq "clock_trunk_root"} { return "trunk root" }
    if {[regexp {^clock_arm_\w+_repeater$} $name]} { return "trunk arm repeaters" }
    if {[regexp {^clock_arm_\w+$} $name]} { return "trunk arms" }
    if {[regexp {^clock_tap_\w+_delay\d+$} $name]} { return "tap delay buffers" }
    if {[regexp {^clock_tap_\w+_split\d+$} $name]} { return "tap split buffers" }
    if {[regexp {^clock_tap_\w+$} $name]} { return "taps" }
    if {[string match clkbuf_leaf_* $name]} { return "leaf buffers" }
    if {[string match clkbuf_* $name]} { return "tree buffers" }
    if {[string match *_pin $name]} { return "macro pin buffers" }
    return "other clock buffers"
}

# UNITS
proc unit_of {name} {
    if {[regexp {^spare_\d+_} $name]} {
        return "spares"
    }
    if {[regexp {^(u_[a-z]+(_[a-z]+)*?)(\.|_g_|_u_|_\d|$)} $name -> unit]} {
        foreach known {u_west u_merger u_line_store u_sequencer u_engine u_ghash u_packer u_key_unit u_test} {
            if {$unit eq $known || [string match ${known}_* $name] || [string match ${known}.* $name]} {
                return $known
            }
        }
    }
    return "top and repair"
}

# INSTANCES
set totals [dict create]
proc add {table key watts} {
    global totals
    lassign $watts internal switching leakage total
    if {![dict exists $totals $table $key]} {
        dict set totals $table $key {0 0.0 0.0 0.0 0.0}
    }
    lassign [dict get $totals $table $key] count a b c d
    dict set totals $table $key [list [incr count] [expr {$a + $internal}] [expr {$b + $switching}] \
        [expr {$c + $leakage}] [expr {$d + $total}]]
}

set registers {}
set logic_w 0.0
foreach cell [get_cells *] {
    set lib_cell [$cell liberty_cell]
    if {$lib_cell eq "NULL"} continue
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$inst getName]
    set master_name [$master getName]
    set watts [sta::instance_power $cell $scene]
    set logic_w [expr {$logic_w + [lindex $watts 3]}]
    set vt [expr {[string match *_SL $master_name] ? "SLVT" : "LVT"}]
    if {[regexp {^spare_\d+_} $name]} {
        set group "spares"
    } elseif {[dict exists $clock_cell $name]} {
        set group "clock: [clock_part $name $master_name]"
        add level "clock level [dict get $clock_cell $name]" $watts
        add gating [expr {[dict get $clock_gated $name] ? "behind a gate" : "free clock"}] $watts
    } elseif {[$master isSequential]} {
        set group "registers"
        set gated [expr {[dict exists $sink_gates $name] && [llength [dict get $sink_gates $name]] > 0}]
        set q [lsearch -inline -regexp [lmap term [$master getMTerms] {$term getName}] {^QN?$}]
        set toggles [toggles_per_cycle [get_pins $name/$q]]
        lappend registers [list $name $gated $toggles [lindex $watts 3]]
        add registers [expr {$gated ? "behind a gate" : "free clock"}] $watts
    } elseif {[string match hold* $name]} {
        set group "hold cells"
    } elseif {[regexp {^(rebuffer|load_slew|split|wire|remap|input|output|max_length)\d+$} $name]} {
        set group "repair buffers"
    } else {
        set group "other logic"
    }
    add group $group $watts
    add unit [unit_of $name] $watts
    add vt "$vt [expr {[regexp {^(BUF|INV|HB)} $master_name] ? {buffers} : {other}}]" $watts
}

# GATE ENABLES
# A gate's share of enabled cycles is its output's toggles against the clock's.
set gate_rows {}
dict for {name depth} $clock_cell {
    set master_name [[[$block findInst $name] getMaster] getName]
    if {![string match ICG* $master_name]} continue
    set enabled [expr {[toggles_per_cycle [get_pins $name/GCLK]] / 2.0}]
    set fanout 0
    dict for {sink gates} $sink_gates {
        if {[lindex $gates end] eq $name} {
            incr fanout
        }
    }
    lappend gate_rows [list $name $enabled $fanout]
}

# REPORT
set handle [open $report w]
proc table {handle title rows} {
    puts $handle $title
    puts $handle [format "%-32s %7s %10s %10s %10s %10s" group cells "internal" "switching" "leakage" "total mW"]
    set sum {0 0.0 0.0 0.0 0.0}
    foreach {key values} $rows {
        lassign $values count internal switching leakage total
        puts $handle [format "%-32s %7d %10.3f %10.3f %10.3f %10.3f" $key $count [expr {$internal * 1e3}] \
            [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
        set sum [lmap a $sum b $values {expr {$a + $b}}]
    }
    lassign $sum count internal switching leakage total
    puts $handle [format "%-32s %7d %10.3f %10.3f %10.3f %10.3f" total $count [expr {$internal * 1e3}] \
        [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
    puts $handle ""
}
puts $handle "Layout $layout, $corner corner, activity from $vcd ($pins_from_vcd of $pins_total pins); standard cells\
    [format %.3f [expr {$logic_w * 1e3}]] mW. A driver's switching power is that of the net it drives."
puts $handle ""
foreach {table title} {group "By cell group" level "Clock network by depth from the port"
        gating "Clock network cells by their input clock" unit "By unit"
        registers "Registers by clock" vt "By threshold and kind"} {
    set rows {}
    foreach key [lsort -dictionary [dict keys [dict get $totals $table]]] {
        lappend rows $key [dict get $totals $table $key]
    }
    table $handle $title $rows
}

# Register groups: name without its bit index, gated or not, bits that change in under 1 cycle of 100, mean data
# toggles per cycle
set bits [dict create]
set gated_count 0
set free_count 0
set quiet_free 0
foreach entry $registers {
    lassign $entry name gated toggles watts
    regsub -all {\\?\[\d+\\?\]} $name {[*]} base
    regsub {\$_\w+$} $base {} base
    if {![dict exists $bits $base]} {
        dict set bits $base [list 0 $gated 0 0.0 0.0]
    }
    lassign [dict get $bits $base] count - quiet sum power
    set is_quiet [expr {$toggles < 0.01}]
    dict set bits $base [list [incr count] $gated [expr {$quiet + $is_quiet}] [expr {$sum + $toggles}] \
        [expr {$power + $watts}]]
    if {$gated} {
        incr gated_count
    } else {
        incr free_count
        incr quiet_free $is_quiet
    }
}
puts $handle [format "Registers: %d, of which %d behind a clock gate (%.1f%%); %d on a free clock, %d of those change\
    in under 1 cycle of 100." [llength $registers] $gated_count [expr {100.0 * $gated_count / max(1, [llength $registers])}] \
    $free_count $quiet_free]
puts $handle ""
puts $handle "Register groups on a free clock, by power"
puts $handle [format "%-64s %6s %6s %12s %10s" register bits quiet "toggles/cyc" "mW"]
set free_groups {}
dict for {base values} $bits {
    lassign $values count gated quiet sum power
    if {!$gated} {
        lappend free_groups [list $base $count $quiet [expr {$sum / $count}] $power]
    }
}
foreach entry [lsort -real -decreasing -index 4 $free_groups] {
    lassign $entry base count quiet toggles power
    puts $handle [format "%-64s %6d %6d %12.4f %10.4f" $base $count $quiet $toggles [expr {$power * 1e3}]]
}
puts $handle ""
puts $handle "Clock gates by registers, with their enabled share of cycles"
puts $handle [format "%-72s %9s %8s" gate registers enabled]
foreach entry [lsort -integer -decreasing -index 2 $gate_rows] {
    lassign $entry name enabled fanout
    puts $handle [format "%-72s %9d %8.3f" $name $fanout $enabled]
}
close $handle
puts "power_groups: wrote $report"
