# CLOCK WINDOW TRIM
# Sourced by the ECO stage after flow/clock_taps.tcl, whose driver_of and load_slew it uses.

# Sizes that the trim may give a tree cell, weakest first: the tree's buffers in the two Vt that the tree holds, and the
# register clock gates. A cell keeps its Vt and kind.
set clock_trim_families [list \
    {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
    {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
        BUFx24_ASAP7_75t_SL} \
    {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L} \
    {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}]
# The window is read on the stage's late arrivals at SS, with the SDC's 5% late derate. The own check reads the
# latest late arrival against the earliest early one without derates, and the earliest register's early arrival lay
# 20.6 ps before its late one in r30e; 25 ps here is 23.8 ps without derates, which leaves the check 2.6 ps inside 47 ps.
set clock_trim_aim 25.0
set clock_trim_steps 60

# WINDOW TRIM
# The builder places some clock gates a buffer level deeper than others under one tap: in r30e the registers behind
# u_sequencer.g_queue[25].u_entry_gate arrived 31 ps after the earliest of the same tap, at SS without derates. The
# trim aims every register clock pin of clk at a band of width aim round the window's centre, and sizes the cells on
# the clock paths of the pins outside it, one cell a step at a time: each step tries every such cell one size up and
# one size down within its family and the slew aim at its loads, and keeps the one that most reduces the pins' summed
# distance outside the band. It stops when the window is within the aim, when no step reduces that distance, or after
# max_steps, and returns the window before and after and the cells sized.
proc clock_sink_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins -clock clk] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend pins $pin
    }
    return $pins
}

proc clock_arrivals {pins} {
    lmap pin $pins {get_property $pin arrival_max_rise}
}

proc band_excess {arrivals low high} {
    set excess 0.0
    foreach arrival $arrivals {
        if {$arrival > $high} {
            set excess [expr {$excess + $arrival - $high}]
        } elseif {$arrival < $low} {
            set excess [expr {$excess + $low - $arrival}]
        }
    }
    return $excess
}

# Tree cells on the clock path of a register pin, nearest first, up to the first cell that is dont_touch (a tap, its
# delay buffers, the trunk).
proc clock_path_cells {pin} {
    set block [ord::get_db_block]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set net [[$inst findITerm [get_property [get_property $pin liberty_port] name]] getNet]
    set cells {}
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "" || [$driver isDoNotTouch]} break
        set master_name [[$driver getMaster] getName]
        if {[string match ICG* $master_name]} {
            lappend cells $driver
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^BUFx} $master_name]} {
            lappend cells $driver
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return $cells
}

# The next size of a master in its family (sizes ordered weakest first), step +1 or -1, or "" past either end.
proc next_size {master_name families step} {
    foreach family $families {
        set index [lsearch -exact $family $master_name]
        if {$index < 0} continue
        set next [expr {$index + $step}]
        if {$next < 0 || $next >= [llength $family]} {
            return ""
        }
        return [lindex $family $next]
    }
    return ""
}

proc trim_clock_window {families aim slew_aim max_steps} {
    set pins [clock_sink_pins]
    set arrivals [clock_arrivals $pins]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set start [expr {$high - $low}]
    set middle [expr {($low + $high) / 2.0}]
    set band_low [expr {$middle - $aim / 2.0}]
    set band_high [expr {$middle + $aim / 2.0}]
    set excess [band_excess $arrivals $band_low $band_high]
    set window $start
    set steps 0
    set sized {}
    while {$steps < $max_steps && $window > $aim} {
        set cells [dict create]
        foreach pin $pins arrival $arrivals {
            if {$arrival >= $band_low && $arrival <= $band_high} continue
            foreach cell [clock_path_cells $pin] {
                dict set cells [$cell getName] $cell
            }
        }
        set best ""
        set best_excess [expr {$excess - 0.05}]
        foreach cell [dict values $cells] {
            set old [$cell getMaster]
            foreach step {1 -1} {
                set size [next_size [$old getName] $families $step]
                if {$size eq ""} continue
                $cell swapMaster [[ord::get_db] findMaster $size]
                set output [expr {[string match ICG* $size] ? "GCLK" : "Y"}]
                if {[load_slew [[$cell findITerm $output] getNet]] <= $slew_aim} {
                    set trial [band_excess [clock_arrivals $pins] $band_low $band_high]
                    if {$trial < $best_excess} {
                        set best [list $cell $size]
                        set best_excess $trial
                    }
                }
                $cell swapMaster $old
            }
        }
        if {$best eq ""} break
        lassign $best cell size
        set was [[$cell getMaster] getName]
        $cell swapMaster [[ord::get_db] findMaster $size]
        set arrivals [clock_arrivals $pins]
        set excess $best_excess
        set window [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        puts [format "clock window trim: %s %s to %s, %.1f ps outside the band, window %.1f ps" [$cell getName] \
            $was $size $excess $window]
        lappend sized [$cell getName]
        incr steps
    }
    list $start $window [lsort -unique $sized]
}
