source flow/common.tcl
source flow/corners.tcl

open_corners detail_place {slow fast}
set_layout_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/cts

# PORT BUFFERS
# Every port gets a buffer of its own between it and the logic, which the later repairs keep. buffer_ports leaves out
# the ports that the functional SDC holds by case analysis, so scan_en and test_mode are released for it and the
# constraints are read again. An input that is still bare after the repairs is buffered by hand further down.
set_opt_config -keep_port_buffers 1
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
read_constraints
detailed_placement

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, while the tree is routed on M5 at 19.
set_wire_rc -clock -layer $clock_wire_layer

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well before the registers. Their clock pins leave the
# net for the build and are hung on the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {![get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_clock]} continue
        lappend macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "[llength $macro_clock_pins] macro clock pins taken off their nets"

# TREES
clock_tree_synthesis -max_skew $clock_max_skew -buf_list $clock_buffers -apply_ndr none

# ROOT
# The builder puts the root at the middle of its sinks. It is moved to the core centre, below the clock pin at the
# north centre, and the legalizer finds it the nearest free site.
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}] [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]]
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        place_inst -name [[$iterm getInst] getName] -location $centre
    }
}

# SMALL TREES
# The builder may leave a clock of a few registers on its port net, with no buffer at all.
foreach port {clk jtag_tck} {
    set net [[$block findBTerm $port] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![regexp {^(BUFx|INVx|CKINVDCx|HB\dx)} [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$sinks > 0} {
        insert_buffer -net [$net getName] -buffer_cell $clock_port_buffer -buffer_name ${port}_port_buffer \
            -net_name ${port}_port_net
        puts "$port drove $sinks sinks without a tree, a buffer now drives them"
    }
}

# REGISTER LEAVES
# Leaf nets are the nets of the tree, upright in polarity, that reach flop clock pins. A walk from a macro's old net
# through the tree's buffers and inverters stops at clock gates, so a macro never lands behind a gate it was not behind.
proc leaf_nets {root_name} {
    set block [ord::get_db_block]
    set leaves {}
    set pending [list [list [$block findNet $root_name] 0]]
    set seen [dict create]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master_name [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUFx|HB\dx)} $master_name] || [regexp {^(INVx|CKINVDCx)} $master_name]} {
                set flip [regexp {^(INVx|CKINVDCx)} $master_name]
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [expr {$inverted ^ $flip}]]
                    }
                }
            } elseif {[regexp {^(DFF|SDF)} $master_name] && !$inverted} {
                dict set leaves [$net getName] $net
            }
        }
    }
    dict values $leaves
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Mean late clock arrival at the flops, which the macros are matched to.
proc mean_flop_arrival {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock clk] {
        if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$sum / $count}
}

# Each macro clock pin gets a buffer of its own beside it, so that its 25 fF slow no leaf's registers. The buffer is
# fed from the net that feeds the nearest leaf buffer, or from a net further up the tree of the same polarity, whichever
# brings the macro's clock nearest to the flops' mean arrival.
set handle [open $build/cts/macro_clocks.rpt w]
estimate_parasitics -placement
set target [mean_flop_arrival]
puts $handle [format "flops' mean clock arrival %.1f ps" $target]
foreach entry $macro_clock_pins {
    lassign $entry iterm old_name
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach net [leaf_nets $old_name] {
        set driver [driver_of $net]
        if {$driver eq ""} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$best eq ""} {
        error "no register leaf behind $old_name for $pin_name"
    }

    set feeds {}
    set driver $best
    set inverted 0
    while {[llength $feeds] < 4 && $driver ne ""} {
        set master_name [[$driver getMaster] getName]
        if {![regexp {^(BUFx|INVx|CKINVDCx)} $master_name]} break
        set net [[$driver getFirstInput] getNet]
        set inverted [expr {$inverted ^ [regexp {^(INVx|CKINVDCx)} $master_name]}]
        if {!$inverted} {
            lappend feeds $net
        }
        set driver [driver_of $net]
    }

    $iterm connect [lindex $feeds 0]
    set name [string map {. _ / _} $pin_name]
    set buffer [insert_buffer -load_pins [get_pins $pin_name] -buffer_cell [[$best getMaster] getName] \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name ${name}_clock -net_name ${name}_clock]
    set input [$buffer getFirstInput]
    set chosen ""
    foreach feed $feeds {
        $input disconnect
        $input connect $feed
        estimate_parasitics -placement
        foreach master_name $macro_clock_buffers {
            $buffer swapMaster [[ord::get_db] findMaster $master_name]
            set pin [get_pins $pin_name]
            if {[get_property $pin slew_max_rise] > $macro_clock_slew} continue
            set gap [expr {abs([get_property $pin arrival_max_rise] - $target)}]
            if {$chosen eq "" || $gap < $chosen_gap} {
                set chosen [list $feed $master_name]
                set chosen_gap $gap
            }
        }
    }
    if {$chosen eq ""} {
        error "no buffer keeps the clock slew at $pin_name within $macro_clock_slew ps"
    }
    lassign $chosen feed master_name
    $input disconnect
    $input connect $feed
    $buffer swapMaster [[ord::get_db] findMaster $master_name]
    puts $handle [format "%s %s fed from %s, %.1f ps from the mean, nearest leaf %s %.1f um away" $pin_name \
        $master_name [$feed getName] $chosen_gap [$best getName] [expr {double($best_distance) / $dbu}]]
}
close $handle

# The added loads are evened out on the tree before the data paths are repaired.
detailed_placement
estimate_parasitics -placement
repair_clock_tree -max_skew $clock_max_skew -no_timing

# REPAIR
# Port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
# scan_en is held low by the functional SDC, which hides its paths into the scan flops from hold repair. They are
# released here, so that the shift mode's scan_en paths are repaired with the rest.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup
# Hold repair may take the kit's delay cells, which the layout bars elsewhere, since one of them does the work of
# several buffers on the scan paths.
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin
set_layout_dont_use

# The repairs take the buffer off jtag_trst_n, whose only loads are asynchronous resets. Such a port gets one by hand,
# under dont_touch so that later repairs keep it.
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUFx|HB\dx)} [[[$iterm getInst] getMaster] getName]]} {
            set name [string map {[ _ ] _} [$bterm getName]]
            set buffer [insert_buffer -net [$net getName] -buffer_cell $clock_port_buffer \
                -buffer_name ${name}_input -net_name ${name}_input]
            set_dont_touch [get_cells [$buffer getName]]
            puts "[$bterm getName] bare after the repairs, buffered by [$buffer getName]"
            break
        }
    }
}
detailed_placement
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
check_constraints $build/cts/check_setup.rpt
report_stage_timing cts
foreach corner {slow fast} {
    report_clock_skew -scenes $corner -clock clk
    report_clock_latency -scenes $corner -clock clk
}
puts [format "cts: hold WNS %.1f ps at fast" [worst_slack -min -scene fast]]

save_stage cts
