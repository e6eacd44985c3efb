# CLOCK TAPS
# The trunk's taps are balanced in the tree stage on estimates, and again in the ECO stage on extracted wires.

# Cell that drives a net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Nets of a tree from its root, each marked when it drives only tree cells (buffers, inverters and clock gates). Without
# through_gates the walk stops at clock gates, so that it keeps to the free clock.
proc tree_nets {root_name {through_gates 1}} {
    set block [ord::get_db_block]
    set nets {}
    set pending [list [$block findNet $root_name]]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set trunk 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master_name [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUFx|INVx|CKINVDCx|ICG)} $master_name]} {
                if {!$through_gates && [string match ICG* $master_name]} continue
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                set trunk 0
            }
        }
        lappend nets [list $net $trunk]
    }
    return $nets
}

# Worst slew among the loads of a net
proc load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
        }
    }
    return $worst
}

# TAP BALANCE
# The builder balances each tap's subtree on its own, and the arms differ in length, so the taps' register windows lie
# apart until they are centred on one aim.
proc tap_registers {tap} {
    set pins {}
    set pending [list [[$tap findITerm Y] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[regexp {^(BUFx|INVx|CKINVDCx|HB\dx|ICG)} $master_name]} {
                if {[string match ICG* $master_name] && [[$iterm getMTerm] getName] ne "CLK"} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[regexp {^(DFF|SDF)} $master_name] || [[$inst getMaster] isBlock]} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

proc tap_window {pins} {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

proc tap_centre {pins} {
    lassign [tap_window $pins] low high
    expr {($low + $high) / 2.0}
}

# Tries each master on a cell and keeps the one that brings the tap's register window centre nearest the aim, within the
# slew limit at the cell's loads.
proc size_to_aim {cell sizes pins aim slew_limit estimate} {
    set best [list [$cell getMaster] [expr {abs([tap_centre $pins] - $aim)}]]
    foreach size $sizes {
        $cell swapMaster [[ord::get_db] findMaster $size]
        {*}$estimate
        if {[load_slew [[$cell findITerm Y] getNet]] > $slew_limit} continue
        set error [expr {abs([tap_centre $pins] - $aim)}]
        if {$error < [lindex $best 1]} {
            set best [list [$cell getMaster] $error]
        }
    }
    $cell swapMaster [lindex $best 0]
    {*}$estimate
}

# Every tap's register window is centred on the latest tap's: a tap that is early by more than the delay step gets a
# delay buffer between its arm and itself, and then each tap and delay buffer is sized.
proc tap_delays {tap} {
    global block
    set delays {}
    set net [[$tap findITerm A] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match [$tap getName]_delay* [$driver getName]]} break
        lappend delays $driver
        set net [[$driver findITerm A] getNet]
    }
    return $delays
}

# Every tap's register window is centred on one aim, the latest tap's centre or the median of the centres. A tap that is
# early by more than the delay step gets delay buffers, up to max_delays, in a chain between its arm and itself; each
# delay buffer and tap is then sized. estimate is the command that brings the wires' parasitics up to date after a
# change, empty where they are extracted.
proc balance_taps {taps tap_sizes delay_sizes slew_aim delay_step max_delays {aim_rule latest}
        {estimate {estimate_parasitics -placement}}} {
    global block
    set registers [dict create]
    foreach tap $taps {
        dict set registers [$tap getName] [tap_registers $tap]
        $tap setDoNotTouch 0
        $tap setPlacementStatus PLACED
        foreach delay [tap_delays $tap] {
            $delay setPlacementStatus PLACED
        }
    }
    {*}$estimate
    set centres [lsort -real [lmap tap $taps {tap_centre [dict get $registers [$tap getName]]}]]
    if {$aim_rule eq "latest"} {
        set aim [lindex $centres end]
    } elseif {$aim_rule eq "median"} {
        set aim [lindex $centres [expr {[llength $centres] / 2}]]
    } else {
        error "balance_taps: aim_rule $aim_rule is neither latest nor median"
    }
    set added 0
    foreach tap $taps {
        set pins [dict get $registers [$tap getName]]
        set chain [tap_delays $tap]
        foreach delay $chain {
            $delay setDoNotTouch 0
            size_to_aim $delay $delay_sizes $pins $aim $slew_aim $estimate
            $delay setDoNotTouch 1
        }
        while {[llength $chain] < $max_delays && [tap_centre $pins] < $aim - $delay_step} {
            set feed_net [[$tap findITerm A] getNet]
            $feed_net setDoNotTouch 0
            set name [$tap getName]_delay[llength $chain]
            set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_sizes 0]] $name]
            set delay_net [odb::dbNet_create $block ${name}_net]
            $delay_net setSigType CLOCK
            [$delay findITerm A] connect $feed_net
            [$tap findITerm A] disconnect
            [$tap findITerm A] connect $delay_net
            [$delay findITerm Y] connect $delay_net
            $delay setLocation {*}[$tap getLocation]
            $delay setPlacementStatus PLACED
            size_to_aim $delay $delay_sizes $pins $aim $slew_aim $estimate
            $delay setDoNotTouch 1
            $delay_net setDoNotTouch 1
            $feed_net setDoNotTouch 1
            lappend chain $delay
            incr added
        }
        size_to_aim $tap $tap_sizes $pins $aim $slew_aim $estimate
        $tap setDoNotTouch 1
    }
    set low 1e9
    set high -1e9
    foreach tap $taps {
        lassign [tap_window [dict get $registers [$tap getName]]] tap_low tap_high
        set low [expr {min($low, $tap_low)}]
        set high [expr {max($high, $tap_high)}]
    }
    return [list $added [expr {$high - $low}]]
}

# The taps and their delay buffers are legalized and then fixed.
proc fix_tap_delays {taps} {
    global block
    detailed_placement
    foreach tap $taps {
        $tap setPlacementStatus FIRM
        foreach delay [tap_delays $tap] {
            $delay setPlacementStatus FIRM
        }
    }
}
