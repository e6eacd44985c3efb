source flow/common.tcl
# Sorts the layout's hold cells by the class of end that they pad. Each hold cell is followed forward through buffers to
# the pins that it feeds and back through buffers to the port or cell that drives it. A register end counts by the tap
# that clocks it. Reads LAYOUT.odb, writes REPORT.
set layout $::env(LAYOUT)
set report $::env(REPORT)
if {![file exists $layout.odb]} {
    error "hold_ends: $layout.odb is missing"
}
read_db $layout.odb
set block [ord::get_db_block]

proc is_buffer {inst} {
    regexp {^(BUFx|HB\dx)} [[$inst getMaster] getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# TAP OF A CLOCK PIN
set tap_of_net [dict create]
proc clock_tap {iterm} {
    global tap_of_net
    set net [$iterm getNet]
    set path {}
    set tap ""
    while {$net ne "NULL"} {
        if {[dict exists $tap_of_net [$net getName]]} {
            set tap [dict get $tap_of_net [$net getName]]
            break
        }
        lappend path [$net getName]
        set driver [net_driver $net]
        if {$driver eq ""} {
            set tap "port"
            break
        }
        set inst [$driver getInst]
        if {[regexp {^clock_tap_(\d+|store)$} [$inst getName]]} {
            set tap [$inst getName]
            break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} {
            set tap "none"
            break
        }
        set net [$input getNet]
    }
    if {$tap eq ""} {
        set tap "none"
    }
    foreach name $path {
        dict set tap_of_net $name $tap
    }
    return $tap
}

# START OF A HOLD CELL
proc hold_start {inst} {
    while {1} {
        set net [[$inst findITerm A] getNet]
        set driver [net_driver $net]
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                return [list port [$bterm getName]]
            }
            return [list none ""]
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            set master [$inst getMaster]
            if {[regexp {^(DFF|SDF)} [$master getName]]} {
                return [list register $inst]
            }
            return [list logic $inst]
        }
    }
}

# ENDS OF A HOLD CELL
proc hold_ends {inst} {
    set ends {}
    set pending [list [[$inst findITerm Y] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_buffer $load]} {
                lappend pending [[$load findITerm Y] getNet]
            } else {
                lappend ends $iterm
            }
        }
    }
    return $ends
}

proc end_class {start end} {
    lassign $start kind source
    set load [$end getInst]
    set pin [[$end getMTerm] getName]
    if {[[$load getMaster] isBlock]} {
        set target [expr {[string match *u_line_store* [$load getName]] ? "line store macro" : "other macro"}]
    } elseif {[regexp {^(DFF|SDF)} [[$load getMaster] getName]]} {
        set target [expr {$pin eq "SI" ? "scan input" : "register data"}]
    } else {
        set target "logic"
    }
    switch $kind {
        port {
            set origin [expr {[string match west_* $source] ? "west input" : "[lindex [split $source {[}] 0] input"}]
            return "$origin to $target"
        }
        register {
            if {$target in {"scan input" "register data"}} {
                set launch [clock_tap [$source findITerm CLK]]
                set capture [clock_tap [$load findITerm CLK]]
                set where [expr {$launch eq $capture ? "within a tap" : "across taps"}]
                return "register to $target, $where"
            }
            return "register to $target"
        }
        default {
            return "$kind to $target"
        }
    }
}

# CLASSES
set counts [dict create]
set cells 0
foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    incr cells
    set start [hold_start $inst]
    set classes {}
    foreach end [hold_ends $inst] {
        lappend classes [end_class $start $end]
    }
    if {[llength $classes] == 0} {
        error "hold_ends: [$inst getName] feeds no pin"
    }
    # A cell that pads several ends counts once, under its first class in name order.
    set class [lindex [lsort $classes] 0]
    dict incr counts $class
}
if {$cells == 0} {
    error "hold_ends: $layout.odb has no hold cells"
}
set handle [open $report w]
puts $handle "hold cells $cells"
foreach class [lsort [dict keys $counts]] {
    puts $handle [format "%-58s %6d" $class [dict get $counts $class]]
}
close $handle
puts "hold_ends: $cells hold cells in [dict size $counts] classes"
